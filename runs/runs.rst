======================
AGAVE-SIC Run Register
======================

---------
1. Runs
---------

Every run that decided something is listed in the following table. Placement
rows give core_clk setup at SS (0.63 V, 100 C) with 5 % OCV and ideal clocks
from the flow's own report. Routed rows give the sign-off command's worst
setup and hold over both modes and all corners, and clock tree rows the flow's
figures after the stage's repair, with placement estimates (the ten top clock tree runs are tabled in top_cts.rst). Overflow is the
global route's, and DRC is the sign-off deck's.

==================  ==========  ============  ========  ========  ========  ========  =====  ==========
Run                 Level       Stage         WNS (ps)  TNS (ps)  Hold      Overflow  DRC    Cell area
                                                                  (ps)                         (um2)
==================  ==========  ============  ========  ========  ========  ========  =====  ==========
lane_place_1        agave_lane  placement     -5.8      -32.3     n/a       not run   n/a    4,028.1
lane_place_2        agave_lane  placement     -6.3      -24.7     n/a       not run   n/a    4,036.9
arith_place_0       agave_lane  placement     -24.8     -24.8     n/a       not run   n/a    4,417.2
arith_place_1       agave_lane  placement     -35.2     -38.5     n/a       not run   n/a    4,582.0
top_place_1         agave_top   placement     +168.6    0         n/a       0         n/a    2,907.6
top_place_2         agave_top   placement     +187.5    0         n/a       not run   n/a    2,909.2
lane_route_1        agave_lane  GDS           -5,004    -413,620  -137      0         pass   4,695.1
lane_route_2        agave_lane  clock tree    -107.9    n/a       +10.4     not run   n/a    n/a
lane_route_3        agave_lane  GDS           -0.05     -0.05     -21.8     0         pass   4,716.3
top_cts_0 to _9     agave_top   clock tree    n/a       n/a       n/a       n/a       n/a    n/a
top_route_1         agave_top   global route  n/a       n/a       n/a       stopped   n/a    n/a
top_route_2         agave_top   global route  n/a       n/a       n/a       12,701    n/a    n/a
top_route_3         agave_top   global route  -662.8    -69,397   n/a       1,692     n/a    n/a
top_route_4         agave_top   GDS           +51.2     0         -223.7    0         pass   3,844.3
handoff_1           both        hand-off      +51.2     n/a       n/a       n/a       n/a    n/a
lane_eco_1          agave_lane  ECO           +2.7      0         +1.0      n/a       n/a    4,710.9
lane_eco_2          agave_lane  ECO           +2.7      0         +1.0      n/a       pass   4,710.9
lane_route_4        agave_lane  GDS           +2.8      0         -6.4      0         pass   4,710.8
lane_route_5        agave_lane  GDS (ECO)     +0.2      0         +4.8      0         pass   4,712.1
lane_eco_3          agave_lane  ECO repair    n/a       n/a       n/a       n/a       n/a    n/a
rtl_names_1         agave_lane  power grid    n/a       n/a       n/a       n/a       n/a    n/a
rtl_names_2         agave_lane  placement     -28.3     -42.6     n/a       not run   n/a    4,433.9
top_cts_10 to _12   agave_top   clock tree    +31.3     0         +9.9      n/a       n/a    n/a
top_groute_1        agave_top   global route  n/a       n/a       n/a       615       n/a    n/a
top_groute_2, _3    agave_top   global route  -4.7      -21.4     n/a       0         n/a    n/a
lane_route_6        agave_lane  GDS (ECO)     -1.9      -2.4      +5.4      0         pass   4,694.7
lane_route_7        agave_lane  ECO stopped   n/a       n/a       n/a       0         n/a    n/a
lane_eco_4          agave_lane  ECO repair    n/a       n/a       n/a       n/a       n/a    n/a
lane_route_8        agave_lane  GDS (ECO)     -35.7     -47.6     +1.6      0         pass   4,691.5
lane_eco_5          agave_lane  ECO (flow)    +1.09     0         +1.64     n/a       n/a    n/a
lane_route_9        agave_lane  GDS (ECO)     +1.09     0         +1.64     0         pass   4,691.2
top_route_8         agave_top   ECO route     +29.8     n/a       -62.0     0         n/a    3,697.8
top_cts_13          agave_top   clock tree    +6.5      0         +9.4      n/a       n/a    4,084.1
top_cts_14          agave_top   clock tree    +38.0     0         n/a       n/a       n/a    3,931.2
top_route_7         agave_top   global route  -278.8    -1,495.7  n/a       2,223     n/a    4,088.4
top_groute_4        agave_top   global route  -5.5      -5.5      n/a       1,366     n/a    n/a
top_cts_15          agave_top   global route  +32.1     0         n/a       1,300     n/a    n/a
top_groute_5        agave_top   global route  -59.4     -59.4     n/a       0         n/a    3,735.5
top_groute_6        agave_top   global route  +34.7     0         -18.7     0         n/a    3,709.9
top_route_8_pre     agave_top   GDS (no ECO)  +29.8     0         -62.0     0         n/a    3,700.6
top_cts_17          agave_top   global route  +50.4     0         n/a       0         n/a    3,749.0
top_cts_18          agave_top   global route  +77.0     0         n/a       0         n/a    3,807.1
top_cts_19          agave_top   global route  +102.1    0         n/a       0         n/a    3,868.8
eco_retry_1         agave_lane  ECO route     n/a       n/a       n/a       n/a       n/a    n/a
lane_route_10       agave_lane  GDS (ECO)     +1.09     0         +1.64     0         pass   4,691.2
top_route_9         agave_top   GDS (ECO)     +57.2     0         +0.05     0         6      3,873.4
top_eco_9_split     agave_top   GDS (ECO)     +76.7     0         +0.15     n/a       n/a    3,879.5
top_eco_9_lanehold  agave_top   GDS (ECO)     +77.1     0         +0.13     n/a       n/a    n/a
top_route_9_ndr     agave_top   GDS (no ECO)  n/a       n/a       n/a       n/a       pass   n/a
lane_route_11       agave_lane  GDS (ECO)     +1.09     0         +1.64     0         pass   4,691.2
top_route_10        agave_top   ECO route     stopped   n/a       n/a       0         n/a    3,869.3
top_route_10_retry  agave_top   GDS (ECO)     +102.97   0         +1.77     0         pass   3,884.6
top_sram_1          agave_top   ECO route     +23.62    0         +0.83     0         n/a    n/a
lane_route_12       agave_lane  GDS (ECO)     +1.09     0         +1.64     0         pass   4,691.2
top_route_11        agave_top   GDS (ECO)     +105.11   0         +2.01     0         n/a    n/a
top_route_12        agave_top   GDS (ECO)     +105.11   0         +2.01     0         pass   3,847.7
lane_route_13       agave_lane  GDS (ECO)     +1.09     0         +1.64     0         pass   4,691.2
top_route_13        agave_top   GDS (ECO)     +58.2     0         -0.02     0         n/a    n/a
top_route_14        agave_top   GDS (ECO)     +72.5     0         +2.36     0         pass   3,847.8
lane_route_14       agave_lane  GDS (ECO)     +1.09     0         +1.64     0         pass   4,691.2
top_route_15        agave_top   GDS (ECO)     +72.5     0         +2.36     0         pass   3,847.8
handoff_5           both        hand-off      +72.51    n/a       n/a       n/a       n/a    n/a
eco1_lane_1         agave_lane  ECO 1 route   -73.49    -73.49    n/a       n/a       n/a    n/a
eco1_lane_2         agave_lane  ECO 1 patch   n/a       n/a       n/a       n/a       n/a    n/a
eco1_lane_3         agave_lane  GDS (ECO 1)   +0.97     0         +1.69     n/a       pass   4,700.9
eco1_lane_4         agave_lane  ECO 1 route   n/a       n/a       n/a       n/a       n/a    n/a
eco1_top_1          agave_top   GDS (ECO 1)   +72.5     0         +2.36     n/a       pass   3,847.8
handoff_eco1_1      both        hand-off      +72.51    n/a       n/a       n/a       n/a    n/a
eco1_lane_5         agave_lane  ECO 1 route   n/a       n/a       n/a       n/a       fail   n/a
lane_route_15       agave_lane  GDS (ECO)     n/a       n/a       n/a       n/a       n/a    n/a
top_route_16        agave_top   GDS (ECO)     n/a       n/a       n/a       n/a       n/a    n/a
eco1_lane_6         agave_lane  ECO 1 route   n/a       n/a       n/a       n/a       n/a    n/a
eco1_lane_7         agave_lane  ECO 1 route   n/a       n/a       n/a       n/a       fail   n/a
eco1_lane_8         agave_lane  ECO 1 route   n/a       n/a       n/a       n/a       fail   n/a
eco1_lane_9         agave_lane  ECO 1 route   n/a       n/a       n/a       n/a       fail   n/a
lane_route_16       agave_lane  ECO route     -28.50    -334.67   +8.78     0         n/a    n/a
lane_route_17       agave_lane  ECO route     -6.32     -8.66     -23.03    0         n/a    n/a
eco_route_trial_1   agave_lane  ECO route     +2.29     0         +2.99     n/a       n/a    n/a
lane_route_18       agave_lane  GDS (ECO)     +2.29     0         +2.99     0         pass   4,820.3
top_route_17        agave_top   GDS (ECO)     +128.28   0         +2.98     0         pass   3,851.0
handoff_6           both        hand-off      +128.28   n/a       n/a       n/a       n/a    n/a
lane_route_19       agave_lane  GDS (ECO)     +2.29     0         +2.99     0         pass   4,820.3
top_route_18        agave_top   GDS (ECO)     +128.28   0         +2.98     0         pass   3,851.0
==================  ==========  ============  ========  ========  ========  ========  =====  ==========

The eco1 rows are ECO 1 (release 1.3) on signoff_11's build
(``eco1_layout.rst``). eco1_lane_1 gives the timing ECO's own report of the
routed patch, whose setup repair then stopped; eco1_lane_2 was stopped in
routing; eco1_lane_4 is a scratch routing of a variant, judged by the
sign-off command's frozen and goals checks alone. eco1_lane_3 is the ECO's
lane, with the sign-off command's figures (SIGNOFF OPEN on its own bound of
rerouted nets). Its overflow is n/a because the patch is routed by an
incremental global route, which gives none. eco1_top_1 is the released top
with the ECO's lane views and layout (SIGNOFF OPEN on levels alone).
eco1_lane_5 and eco1_lane_6 route eco1_lane_3's patch with every other net
held (``eco1_layout.rst``, sections 2.1 and 2.2). eco1_lane_5's sign-off
run after its second routing session failed routing and drc on corner
spacing and was stopped, so it has no timing figures; eco1_lane_6 was
judged by the frozen and goals checks alone. eco1_lane_7, eco1_lane_8
and eco1_lane_9 (section 2.3) carry on from eco1_lane_6's second routing
session with the router's rule checker as the check; their DRC column is
sign-off's routing check (``--only routing``) on a repaired database, and
none of them reached a lane for sign-off.

lane_route_19 and top_route_18 are the levels of signoff_16, ``make
signoff`` from a fresh clone of commit b24bdcb with an empty build folder,
the run of release 1.4 (``signoff.rst``, section 17). They have the final
DEFs of lane_route_18 and top_route_17 byte for byte, and their sign-off
runs gave the same figures.

lane_route_18 is the lane of signoff_15, ``make signoff`` from a fresh clone
of commit a63e68f with an empty build folder: SIGNOFF PASS (``signoff.rst``,
section 16). It equals lane_route_17 up to the timing ECO's placed database
(the same MD5 sums). eco_route_trial_1 is lane_route_17's ECO route run to
its end in a scratch clone of commit a63e68f, with the flow's own figures
after the ECO; it gave lane_route_18's ECO database.
top_route_17 is the top of signoff_15: its stages up to the detailed route
come from the clean first pass, and its timing ECO and the stages after it
from the second pass on the same build after commit 975de82 (signoff_15b).
handoff_6 is ``make handoff`` on that build (``handoff.rst``, section 7).

lane_route_16 and lane_route_17 are the lanes of signoff_13 and signoff_14,
the first layouts of the sources after release 1.2 (``signoff.rst``, section
15). Their figures are the flow's own, from the routed lane before its
timing ECO, and neither reached a sign-off run before work stopped.
lane_route_16's ECO route stopped twice on DRT-1231, and its run was
stopped.

lane_route_15 and top_route_16 are the levels of signoff_12, a clean
``make signoff`` from a fresh clone of commit 9f70db6: SIGNOFF PASS at both
levels, with the final DEFs of lane_route_14 and top_route_15. Their
sign-off reports were lost with the build folder before their figures were
read, so the table gives none (``signoff.rst``, section 14).

lane_route_14 and top_route_15 are the levels of signoff_11, the run of
record: one clean ``make signoff`` from a fresh clone of commit 74063c8
with an empty build folder, SIGNOFF PASS at both levels and every project
check passing. Their final DEFs equal those of lane_route_13 and
top_route_14 (the same MD5 sums), so their figures are the same
(``signoff.rst``, section 12; ``top_route.rst``, section 23). handoff_5 is
``make handoff`` on that build (``handoff.rst``, section 5).
lane_route_13 and top_route_14 are the levels of signoff_10, the run of
record before it: SIGNOFF PASS at both levels. lane_route_13 is the same database as
lane_route_12 (the same final DEF). top_route_13 is signoff_10's first top,
whose sign-off failed slack and electrical and was stopped before drc
ended; top_route_14 is its second top, built again from the floorplan after
commits 35aa5b6 and b95c3ab (``top_route.rst``, sections 21 and 22).
lane_route_12 and top_route_12 are the levels of signoff_9, the run of
record before it. top_route_11 is signoff_9's top with
the ECO of commit cfa4646, whose sign-off failed electrical on one pin and
was stopped; top_route_12 is the same routed database with the ECO of
commit f412fc0 (``top_route.rst``, sections 19 and 20). top_sram_1 is a
trial of the SRAM trunk on a copy of signoff_8's build, read by the ECO's
own reports (``top_route.rst``, section 18). lane_route_11 and
top_route_10 are the levels of signoff_8, whose top stopped at the ECO's
route.
top_route_10_retry is a trial on a copy of signoff_8's build
(``top_route.rst``, section 17); its cell area is the sign-off figure, and
top_route_10's is the flow's figure after global route.
The top_eco_9 and top_route_9_ndr rows are trials on copies of its build,
each with part of the sign-off checks (``top_route.rst``, section 15).
top_route_8_pre is a scratch sign-off read of top_route_8 without its ECO,
with drc, power and ir left out; the top_cts rows are scratch runs on
top_route_8's placement, read at global route.
top_route_8 gives the flow's reading of its routed database before the ECO,
on extracted parasitics (func, SS); it has no sign-off run, and its ECO's
route left one router violation. lane_eco_5 gives the flow's reading after
its ECO.

The records are:

- ``taps_sweep.rst``: the TAPS choice from the first lane synthesis, and
  taps_sweep_2 on the gain-step arithmetic,
- ``lane_place.rst``: lane_place_1, lane_place_2, and arith_place_0 and arith_place_1, the lane placed before and after the gain-step arithmetic,
- ``top_place.rst``: top_place_1 and top_place_2,
- ``lane_route.rst``: lane_route_1 to lane_route_9 (lane_route_10 of signoff_7, lane_route_11 of signoff_8, lane_route_12 of signoff_9, lane_route_13 of signoff_10 and lane_route_14 of signoff_11 repeat lane_route_9: their ECO repair reports and recorded sign-off figures are identical; they are recorded in ``signoff.rst``),
- ``top_cts.rst``: the top's clock tree runs top_cts_0 to top_cts_19 (top_cts_15 is recorded with top_groute_4),
- ``top_route.rst``: top_route_1 to top_route_15, top_route_8_pre, eco_retry_1, the top_eco_9, top_route_9_ndr, top_route_10_retry and top_sram_1 trials and top_groute_1 to top_groute_6,
- ``bench.rst``: the testbench, coverage and mutant rounds,
- ``handoff.rst``: handoff_1, the top floorplan check, handoff_3, handoff_4, handoff_5, handoff_eco1_1, handoff_6 and handoff_7,
- ``shift_exception.rst``: the shift cut on unselected D pins, timed on top_route_4,
- ``flat_checks.rst``: the shift hold repair, flat timing's endpoint check and
  the shift cut proof on the lane of the ba07e23 build, flat_checks_1 to
  flat_checks_4,
- ``lane_eco.rst``: the timing ECO stage, lane_eco_1 to lane_eco_5,
- ``rtl_check.rst``: the lane's rtl check and the scratch runs rtl_names_1
  and rtl_names_2,
- ``signoff.rst``: the sign-off runs signoff_1 to signoff_16 of ``make
  signoff``, the ECO 1 sign-off runs and the release runs,
- ``eco1_function.rst``: ECO 1's patches, its testbench cases, the run on
  the released RTL, and its mutants and coverage,
- ``eco1_layout.rst``: ECO 1's layout runs, eco1_lane_1 to eco1_lane_9 and
  eco1_top_1.

The layout pictures of the placed lane and top are ``agave_lane_place.png``
and ``agave_top_place.png``, written by the flow's picture steps
(``flow/lib/picture.tcl``, ``flow/agave_top/picture.tcl``), and those of the
routed lane and top are ``agave_lane_route.png`` and ``agave_top_route.png``,
written by ``flow/lib/route_picture.tcl`` (``make pictures``) from the final
databases of signoff_15 (lane_route_18) and signoff_15b (top_route_17).
The placement pictures are those of signoff_10.
``signoff.csv`` holds the figures of signoff_15's recording run of the lane
and of signoff_15b's recording run of the top, which signoff_16's recording
runs wrote again unchanged and against which release 1.4's record checks
ran; the rows of the eco1 configurations are ECO 1's.
