==================
Top clock tree
==================

The top's clock tree stage (``flow/lib/cts.tcl`` with
``flow/agave_top/clock.tcl``) was run several times on the placed top with
lane timing views written from a routed or globally routed lane. Each run
builds the trees, repairs setup at SS and hold at SS and FF with placement
estimates, and reports hold buffers, slack and skew. The runs are listed in the
following table.

==========  ==========================================  ===========  ============  ===========
Run         Change                                      Hold         Setup WNS     Hold WNS
                                                        buffers      (ps)          (ps)
==========  ==========================================  ===========  ============  ===========
top_cts_0   views of a lane without a tree              stopped      -9,772        -10,298
top_cts_1   views of the globally routed lane, tree     6,931,       -0.0          not reached
            balanced to lane registers, SRAM pair       stopped
            behind six buffers from the lane pin        (RSZ-0060)
top_cts_2   top registers balanced to lane pins,        7,830        -0.0          +9.7
            SRAM pair behind one buffer at the lane
            pin
top_cts_3   SRAM pair behind one buffer, one tree       6,210        -0.0          met
            level above the lane pin
top_cts_4   SRAM pair straight on that net              1,071        -109.7        -136.7
top_cts_5   as top_cts_4, clock mux select gate         2,920        -157.1        +9.8
            AO22x2 LVT in place of AO22x1 RVT
top_cts_6   as top_cts_5, buffers every 60 um           6,394        -34.0         +1.5
top_cts_7   as top_cts_5, views of the routed lane      7,372        -218.1        -2.4
top_cts_8   as top_cts_7, clustering left to the        5,582        -0.0          +9.6
            tree builder
top_cts_9   as top_cts_8, own core_clk trunk: root at   5,213        +25.1         +9.4
            the spine centre, two branches, four
            column taps, a subtree under each tap
top_cts_10  designed trunks for core_clk, ref_clk and   4,898        n/a           n/a
            ring_clk, lane pins on the taps, register
            groups on delay lines, views with the
            lane's propagated clocks
top_cts_11  as top_cts_10 in the sign-off run           4,412        +31.3         -591.9
            signoff_1, on the views of lane_route_4
top_cts_12  as top_cts_11, last lane's scan hop cut     4,412        +31.3         +9.9
            in the functional constraints
==========  ==========================================  ===========  ============  ===========

top_cts_0 read lane views written from a lane that had no clock tree. The
tree-less clock port loads the whole clock net, so the views gave the lane's
clock pin 1,459 fF at FF, and the top tree stalled at it. The views are now
written from a lane with its tree, and the make rule for them follows the
database they come from.

In top_cts_1 the SRAM clock pins came out late, not early: six buffers from the
lane pin took longer than the lane's own tree to its SRAM port registers at FF,
so every write-data and address pin missed hold. The hold repair ran out of
its buffer allowance:

.. code-block:: text

   [INFO RSZ-0046] Found 2445 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 6931 hold buffers.
   [ERROR RSZ-0060] Max buffer count reached.

From top_cts_2 on, the top's registers are balanced with the lane clock pins
(``-no_insertion_delay``), so they run ahead of the lane registers by the
lane's own tree. Most paths between the levels run from a lane into the top
(the output bank and the reference FIFO pops), and an early capture holds them
without buffers. Hanging the SRAM pairs one level above the lane pin
(top_cts_4) removed the SRAM write-data hold misses and cut the hold buffers
from 6,210 to 1,071.

The tree itself is the open problem. Its arrival at the top registers spread
from 475 to 1,101 ps at SS in top_cts_7, and lane pins arrived up to 1,141 ps
after the core_clk port:

.. code-block:: text

   Clock core_clk
   1141.09 source latency u_lane_4/core_clk ^
   -444.63 target latency out4_q[21]$_DFF_P_/CLK ^
    674.01 setup skew

The tree builder's H-tree spans the whole die from the south-edge port, with
an average sink wire of 220 to 260 um and leaf clusters legalized far from
their taps. Hold repair then strings buffers on shared reset and pointer nets,
which breaks setup on their other loads (top_cts_5: twelve hold buffers on
``rd_binary[0]``, setup -157 ps). The plan's own trunk (a root at the spine
centre and a balanced trunk to each lane column) was built in top_cts_9
(``build_core_trunk`` in ``flow/agave_top/clock.tcl``). The trunk itself is
balanced: its four taps arrive within 30 ps of each other at FF, and the
subtrees under them have average sink wires of 33 to 113 um against 220 to
260 um before. Setup at the stage rose to +25.1 ps, but the hold buffers fell
only from 5,582 to 5,213. Two causes remain, both in the trees that the tree
builder grows:

.. code-block:: text

   189.6  432.8 ^ clkbuf_2_3_0_core_trunk_tap_0_net/Y (BUFx12f_ASAP7_75t_L)
    21.0  233.9 ^ clkbuf_2_2_0_core_trunk_tap_0_net/Y (BUFx12f_ASAP7_75t_L)

One branch of a tap's subtree is 170 ps slower than its sibling, so scan hops
between the two (413 scan inputs) and functional paths across them (204) miss
hold. The ref_clk tree, still the builder's H-tree over 3,639 sinks, clocks the
``txref_*`` port registers 120 ps after the mean arrival that the port delays
count from. top_cts_9 is the setting in use, at about 11 % of the top's cell
area in hold buffers against the 10 % target.

top_cts_10 is the structure of the changed clocking sections of the
specification. The core_clk, ref_clk and ring_clk trunks are placed by script
(``flow/agave_top/clock.tcl``), every lane clock pin hangs on a trunk tap with
no subtree between them, and each group of top registers is fed from the trunk
root through a line of BUFx4 buffers sized from its arrival at SS against the
lane registers' mean arrival (the lane pin's arrival plus the mean in the
lane's own view). The lane views of this run were written with the lane's
clocks propagated, so every arc carries the lane's insertion delay. An earlier
try with views at the lane pin gave 11,277 hold buffers. The arrivals at SS
with placement estimates were as follows.

=====================  ==============  =================
Group                  Planned offset  Arrival at SS
                       (ps)            (ps)
=====================  ==============  =================
lane core_clk pins     n/a             303.9 to 306.6
lane registers (mean)  0               about 499
SRAM clock pins        -130            -121 to -139
output bank            0               within 7 of plan
launch into lanes      +15             within 7 of plan,
                                       launch_1 +24
lane ring_clk pins     n/a             361.8 to 363.9
=====================  ==============  =================

Hold repair inserted 4,898 buffers on 1,683 endpoints. The largest groups are
the rx sample ports into the lane inputs, which need about 50 ps each, because
rx_clk has no register at the top and the port's minimum input delay counts
from the ideal edge, and the output bank's paths from the lanes. This run was
a clock tree trial in a scratch build and was not routed.

top_cts_11 is the tree of the sign-off run signoff_1 (top_route_5), built by
``make signoff`` from an empty build folder. The delay lines settled after
eight rounds as given in the following table (SS, placement estimates,
offsets against the lane registers' mean arrival of 512.1 ps).

=====================  ==============  ===============  ===========
Group                  Planned offset  Offset reached   Line
                       (ps)            (ps)             buffers
=====================  ==============  ===============  ===========
lane core_clk pins     n/a             304.7 to 307.8   none
                                       (absolute)
SRAM clock pins        -130            -136.3 to        2 to 4
                                       -118.8
output bank            0               -4.9 to -2.5     12
launch into lanes      +15             +23.1 to +26.0   9
other top registers    0               -7.1 to +8.7     6 or 7
ref_clk channels       0               -0.9 to +0.6     none
ring_clk, ring ports   0               +2.0, +5.6       2, 19
lane ring_clk pins     n/a             364.2 to 366.3   none
                                       (absolute)
=====================  ==============  ===============  ===========

The launch lines stopped 8 to 11 ps past their plan, outside the 7 ps
tolerance, because one BUFx4 step is about 10 ps there. The hold repair found
1,405 endpoints and inserted 4,412 buffers. About 840 of them sit on the rx
sample ports into the lane inputs, about 1,030 on scan inputs of top flops,
and the rest are spread over the output ports, the reset pipelines and the
bank. Eight endpoints stayed at -592 ps: the hops from ``u_lane_7/scan_out``
into the first flops of the top's scan segments, which the functional
constraints did not cut once the top's segments moved to the end of the
chains. The constraints now cut them like the lane-to-lane hops. With that
cut, the same stage on the same placement (top_cts_12, a scratch run) found
1,402 endpoints and met hold, with the same number of buffers.

top_cts_13 is the tree of the sign-off run signoff_3 (top_route_7), on that
run's lane (lane_route_6). Its delay lines settled as in top_cts_11, but the
clock tree stage found 1,610 hold endpoints and inserted 8,659 hold buffers,
and the output bank's fence came to 80 % cells. The arrivals of each register
group on the database after the tree were read in a scratch session, with the
flow's clock estimate (M5 resistance) and after a global route, as given in
the following table (SS, mean of each group).

=====================  ==============  ==================  ============
Group                  Registers       Placement, M5 (ps)  Global route
                                                           (ps)
=====================  ==============  ==================  ============
output bank            552             624.7               622.4
launch into lanes      208             656.8               646.1
reference channels     311             637.1               639.7
other top registers    193             720.9               703.4
=====================  ==============  ==================  ============

The estimate agrees with the global route within 17 ps, but the groups sit
from -23 ps (bank) to +58 ps (other top registers) around the mean of the
top's registers, while the flow's own report put every group within 8 ps of
its planned offset against the lane registers. The
cause is in ``flow/agave_top/clock.tcl``: each arrival was taken as the mean
of the pin's ``arrival_max_rise`` and ``arrival_min_rise``, which with SS and
FF loaded are the SS late and the FF early arrival, while the lane reference
added the lane's SS insertion. The arrival is now read at the first loaded
corner alone. The same stage on the same placement (top_cts_14, a scratch
run) then gave:

=====================  ==============  ==============
Figure                 top_cts_13      top_cts_14
=====================  ==============  ==============
lane core_clk pins     304.7 to 307.6  357.3 to 360.3
                       (mixed)         (SS)
hold endpoints         1,610           1,620
hold buffers           8,659           6,609
cells                  30,023          27,939
core_clk setup         +6.5 ps         +38.0 ps
=====================  ==============  ==============

At SS alone the lane pins lie at 358 ps, and the lane registers at 554.6 ps,
so the path from the core_clk port to the lane registers is about 555 ps at
SS with placement estimates.

----------------
16. top_cts_16
----------------

With the line buffers legalized during balancing (top_groute_6 in
``top_route.rst``), the flow's own report showed the lane clock pins of
columns 0 and 1 (lanes 0, 1, 6, 7) at 378 to 397 ps at SS and those of
columns 2 and 3 at 316 to 346 ps (the tree of signoff_6, commit 1dd03eb).
A probe of that tree database put the two branch buffers' outputs 51 ps
apart at SS. The trunk root's net carried ten loads: the two branches and
the heads of the four output bank and four SRAM delay lines, and its
Steiner tree reached the two branches over unequal wires.

In top_cts_16, a scratch run of the tree stage alone on the placement of
top_groute_5, the root drives the two branches only, and the bank and SRAM
groups hang on a centre buffer of their own beside it (branch dev-top,
commit 582c8db, not on main). The flow's report at SS with placement
estimates:

=======================  ==================  ==================
Figure                   signoff_6 tree      top_cts_16
=======================  ==================  ==================
lane core_clk pins       316.3 to 395.2 ps   289.0 to 320.3 ps
lane registers (mean)    551.6 ps            499.9 ps
SRAM group offsets       -134 to -129 ps     -120 to -90 ps
                                             (0 line buffers)
lines still changing     9 in round 8        9 in round 8
=======================  ==================  ==================

The lane pins come 31 ps apart instead of 79, and the path from the port to
the lane registers is 52 ps shorter. The SRAM groups, now one stage from the
clock mux like the lanes' taps minus the branch, can no longer reach their
planned -130 ps (the lines are empty and still late by up to 40 ps); they
would need a feed ahead of the centre buffer. This change was not carried
further or routed; the ring_clk lane pins (409 to 453 ps) show the same
spread and were not changed.

----------------------------------
17. top_cts_17 to top_cts_19
----------------------------------

Scratch runs of the tree, shift hold and global-route stages on the
placement of signoff_6's top (top_route_8), each with the fixes so far.
Figures are the flow's own reports at SS with placement estimates, and the
clock-pin slews a probe read at TT with clock wires estimated on M5, as the
tree stage does. On signoff_6's routed top the same probe read leaf nets 12
to 15 ps under sign-off's routed figures.

- top_cts_17 (slew repair with margin only, ``fences.tcl``): violations at
  the tree stage 111 -> 10 (clock nets on estimates), at global route
  230 -> 19; setup +50.4 ps at global route; 3,313 + 134 hold buffers.
- top_cts_18 (and the trunk centre buffer with the SRAM feed buffer):
  lane core_clk pins 289.8 to 322.7 ps, lane registers at 499.3 ps, SRAM
  groups -104 to -139 ps with empty lines; setup +77.0 ps at global route;
  4,128 + 122 hold buffers, 8.14 % of the top's cell area.
- top_cts_19 (and sink buffers on clock nets wider than 30 um, with the
  builder's leaves at 12 sinks within 20 um): 61 nets split by 123 sink
  buffers; lane core_clk pins 301.8 to 330.7 ps, lane registers at
  510.5 ps; SRAM groups -122 to -139 ps with one or two line buffers; worst
  clock pin at TT 42.2 ps, none over 60 (signoff_6's tree read 223 ps, 122
  pins over, in the same probe). An intermediate run with 40 um and the
  builder's 20 sinks within 30 um read 58.4 ps, and with 30 um 60.9 ps.
  Global route of top_cts_19: setup +102.1 ps, 44 slew violations in the
  estimates (clock nets and scan-enable pins among them), worst clock pin
  42.1 ps at TT, 4,306 hold buffers, 8.11 % of the top's cell area.

The delay lines still change by one buffer in the last rounds (seven lines
in round 7 of top_cts_19), inside the tolerance of the group offsets.
