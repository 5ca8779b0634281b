==========
TAPS sweep
==========

--------------
1. Cause
--------------

The plan sets ``TAPS`` after the first lane synthesis to the value whose cell
count comes nearest 24,000. ``make lane-taps`` synthesizes the lane at every
value from 12 to 16 with the project's synthesis script.

--------------
2. Result
--------------

The counts of the final run (commit 18f71e2) are given in the following
table. An earlier run on the RTL before the ring-node input register gave
29,574 to 30,899 cells.

====  ==========  ====================
TAPS  Lane cells  Lane cell area (um2)
====  ==========  ====================
12    30,127      4,072.5
13    30,407      4,113.8
14    30,749      4,165.4
15    30,825      4,182.7
16    30,930      4,210.1
====  ==========  ====================

A tap costs about 200 cells, so the fixed part of the lane (the two pipelined
complex multipliers, the 16-entry rx FIFO and about 4,900 flops in all) sets
the size. Every value lies above 24,000, and 12 is the nearest, so ``TAPS``
is 12. The model, the vectors and the RTL default follow it. The planned
lane size in the specification is corrected to about 30,000 cells. Nothing
was added or removed to approach the count.

--------------
3. Not checked
--------------

The cancellation depth at 12 taps is measured by the model only (about
-50 dB input-referred after convergence in the restore and rescale cases).
