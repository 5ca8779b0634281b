======================
AGAVE-SIC Run Register
======================

---------
1. Runs
---------

Every run that decided something is listed in the following table. WNS and TNS
are setup figures of core_clk at SS (0.63 V, 100 C) with 5 % OCV and the
specification's uncertainty, from the flow's own timing report with ideal
clocks. Hold is not analysed before the clock tree exists. Overflow is the
global-route estimate, and DRC is not run before routing.

==================  ==========  ============  ========  ========  ======  ========  =====  ==========
Run                 Level       Stage         WNS (ps)  TNS (ps)  Hold    Overflow  DRC    Cell area
                                                                                           (um2)
==================  ==========  ============  ========  ========  ======  ========  =====  ==========
lane_place_1        agave_lane  placement     -5.8      -32.3     n/a     not run   n/a    4,028.1
lane_place_2        agave_lane  placement     -6.3      -24.7     n/a     not run   n/a    4,036.9
top_place_1         agave_top   placement     +168.6    0         n/a     0         n/a    2,907.6
top_place_2         agave_top   placement     +187.5    0         n/a     not run   n/a    2,909.2
==================  ==========  ============  ========  ========  ======  ========  =====  ==========

The records are:

- ``taps_sweep.rst``: the TAPS choice from the first lane synthesis,
- ``lane_place.rst``: lane_place_1 and lane_place_2,
- ``top_place.rst``: top_place_1 and top_place_2,
- ``bench.rst``: the testbench, coverage and mutant rounds.

The layout pictures of the placed lane and top are ``agave_lane_place.png``
and ``agave_top_place.png``. Both were written by the flow's picture step
(``flow/lib/picture.tcl``, ``flow/agave_top/picture.tcl``).
