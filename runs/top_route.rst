=================
Top routing
=================

----------------
1. top_route_1
----------------

The first routing of the top used the clock tree of top_cts_8 and views of a
lane whose chains started on ring_clk flops. Its global route ran the router's
extra iterations at about a minute each (50 allowed) without clearing the
overflow, and was stopped after 15 minutes. The shift constraints then showed
that chains must start on core_clk flops, and the top was rebuilt on the final
lane.

----------------
2. top_route_2
----------------

The final lane came out one site pair narrower, so the top was floorplanned
again. The power grid stage then stopped:

.. code-block:: text

   [WARNING PSM-0039] Unconnected instance TAP_TAPCELL_ROW_757_3_13403/VSS at
                      location (233.874um, 206.820um).
   [ERROR PSM-0069] Check connectivity failed on VSS.

The row under the keep-out ended 0.1 um below it, and the grid cut that row's
rails where the straps stop at the keep-out, leaving one tap without ground.
Rows that end within the halo below the keep-out are now split around it like
the rows that cross it.

With the own core_clk trunk (top_cts_9) the global route again ran round after
round of ten iterations, dropping the double-spacing rule of one clock net per
round, and had dropped three of twenty after 20 minutes. A two-iteration route
in a scratch session gave the overflow by layer:

.. code-block:: text

   Layer   Resource    Demand    Usage (%)   Total Overflow
   M2      1025941     159131    15.51%      2039
   M4       982034     140842    14.34%      4508
   M6      1266407     197177    15.57%      5423
   Total   7377035    1067089    14.47%     12701

The overflow lies on the horizontal layers along the spine, which carries every
top signal, the hold buffers and the chains under the M6 straps. At a 5 %
capacity reduction in place of the platform's 25 % the same route gave 2,684.
The top now routes with 5 %, with every clock spacing rule dropped at once, and
keeps its route after ten iterations (1,692 overflows, 1,421 of them on M6) for
detailed routing to resolve.

The repair stage after global routing then ran ``repair_design`` on the
routed estimates of 34,498 nets, and its first pass had not ended after 12
minutes. The top now skips the repair after global routing and keeps that of
the clock tree and shift hold stages.

----------------
3. top_route_3
----------------

Without the repair after global routing, the route's own timing report
showed what the shift hold stage had done on the top:

.. code-block:: text

   group            wns_ps       tns_ps    failing
   core_clk         -662.8     -69396.9        212
   path_delay       -235.3      -6179.5         74

The shift constraints time the paths from the ref_clk FIFO words into the
core_clk read registers for hold across the two trees, which differ by up to
300 ps in shift, and the stage had strung up to fifteen buffers on each
(``hold15633`` to ``hold15646`` on one path). Those paths end on functional
data inputs, which take nothing while the chains shift. The top's shift hold
stage now leaves the repair to the clock tree stage, and the top's shift hold
misses on such paths stand as found in its sign-off. Detailed routing was
stopped and started again from the clock tree database.

----------------
4. top_route_4
----------------

Started again from the clock tree database (top_cts_9) without the shift hold
repair, the top's global route had no overflow on any layer, and its timing
at global routing met setup with +37.9 ps on core_clk. Its clock tree stage
had placed 4,638 hold buffers. It went on to detailed routing.

Detailed routing on twelve threads ended clean after 38 minutes. The full
sign-off run of this layout (``signoff run signoff/agave_top.toml``, figures
in ``runs/signoff.csv``) passed lock, size, structure, design, bench, coverage,
mutants, gatesim, grid, parasitics, placement, corners, macros, power,
constrained, exceptions, routing, IR drop (1.49 %), DRC and goals. It failed
these checks, each listed with its figure in ``signoff/pending``:

.. code-block:: text

   FAIL  crossings    56 lane-to-lane scan hops with no [[crossing]] entry
   FAIL  equiv        8 of 1880 macro inputs differ: u_lane_0/scan_in[7:0]
   FAIL  electrical   slew/func/SS: 214 pins over; worst 0.374 ns (at most 0.32)
   FAIL  slack        hold/func/FF: -0.01889 ns, 5 of 11260 endpoints
                      hold/shift/SS: -0.2237 ns, 276 of 11270 endpoints
   FAIL  clocks       port_skew/func/SS/core_clk: 0.047636 ns (at most 0.0444)
                      slew/func/TT: 178.59 ps (at most 60), 26 of 4885 pins
   FAIL  rtl          the same 8 lane 0 scan inputs
   FAIL  lvs          16 shorts: lane_out_q[32] to lane_out_q[33] to ...
   FAIL  levels       the lane's own run says FAIL

Setup met in both modes at every corner (+51.2 ps func at SS). The
functional hold misses are under 19 ps. The shift hold misses are the
ref_clk to core_clk paths of section 3. The LVS shorts come from the lane:
its synthesis merged the registers of ``out_i[4:0]`` and ``out_q[4:0]``, whose
next states are equal, so five lane output pins share one driver, and the top
sees its five nets joined through the lane. The slew misses follow from
skipping the repair after global routing. The project's own top checks
passed: scan shift through all eight whole chains (5,231 to 5,240 flops, with
the lanes modelled by their traced chains), the four-state reset simulation,
hold buffers at 8.80 % of the top's cell area, SLVT at 6.5 %, and channels of
9.98 to 10.03 um with no logic in them.

----------------
5. top_route_5
----------------

top_route_5 is the top of the sign-off run signoff_1, built by ``make
signoff`` from a fresh clone of commit c3a593a with an empty build folder,
on the lane of the same run (lane_route_4). It is the first routed top with
the designed clock trunks (top_cts_11). Setup at global routing met by
+24.3 ps on core_clk, but the global route kept 628 overflows, all of them
around the keep-out's lower corners:

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M5             1231657        108672            8.82%             0 /  5 / 388
   M6             1498084        111877            7.47%             2 /  0 / 51
   M7             2409396         37775            1.57%             0 /  3 / 144
   Total          9296045        722976            7.78%             5 / 14 / 628

The nets in the overflowing cells are the output nets of lanes 2 to 5 and
buffers on them. A cell count in 5 x 5 um bins of the global route database
showed the cause: the output bank's fence lies under the keep-out and is as
wide, and the hold buffers of the bank's paths, which join no group, were
legalized into the 4 um strips between the fence and the lanes, up to 137
buffers and 109 % of the bin's area in one bin. Its detailed routing, on four
threads, went down from 11,892 violations after the first iteration to 977
after the twelfth, at about five minutes an iteration, after a first attempt
was stopped by the machine running out of memory.

A repair after global routing (top_groute_1, a scratch run on the same
database) was tried with the overflow in place. repair_design had not ended
its first pass after ten minutes, and the incremental route then stopped:

.. code-block:: text

   [ERROR GRT-0232] Routing congestion too high. Check the congestion heatmap in the GUI.

The top still skips that repair. Repair buffers now join the fence of the
registers that they serve (``flow/agave_top/fences.tcl``).

----------------
6. top_route_6
----------------

top_route_6 is the top of the current flow, built stage by stage in a scratch
build on the placement and lane views of top_route_5 (lane_route_4): the
last lane's scan hop cut in the functional constraints, hold buffers joined
to their fences, and no repair after global routing. Its clock tree stage
placed the same 4,412 hold buffers and met hold with placement estimates
(+9.9 ps); 2,068 of them joined a fence, and the output bank's fence came to
70 % cells. Global routing ended with no overflow on any layer and setup
+7.7 ps on core_clk, but detailed routing on six threads converged slowly,
the joined buffers now crowding the fence instead of the strips beside it.
The violations after each iteration were as follows (top_route_5 in its
second attempt for comparison):

.. code-block:: text

   top_route_6  14729 4776 3961 1905 1705 1615 1593 1529 1318 1243 929 656 625
                541 478 425 424 602 466 419 352 330 ... 279 276 276
   top_route_5  11892 3496 2853 1807 1693 1407 1235 1164 1152 1073 1006 977
                940 833 713 705 661 1846 ... 718 2562 ... 1036

Neither route had ended when this record was written, so neither top has a
sign-off run. The next step is a fence for the bank's hold buffers with its
own room beside the bank, in place of filling the bank's fence to 70 %.

----------------
7. top_route_7
----------------

top_route_7 is the top of the sign-off run signoff_3, built by ``make
signoff`` from a fresh clone of commit 0ad08d3 on that run's lane
(lane_route_6). Its trunk rule doubled the width on M6 and M7 only, since the
stalled detailed route of top_route_6 had ended on 222 M5 and 33 M4 Rect Only
violations where double-width trunk wires met minimum-width lane clock pins.
Its clock tree (top_cts_13) put in 8,659 hold buffers, and global routing
kept overflow on every layer:

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2             1325876        157544           11.88%             3 /  1 / 272
   M3             1612880        241481           14.97%             1 /  7 / 592
   M5             1231657        106676            8.66%             0 /  5 / 607
   Total          9299586        784631            8.44%            11 / 18 / 2223

Setup at global routing fell from +6.5 ps after the tree to -278.8 ps on 33
core_clk endpoints. The worst paths are output ports behind up to ten hold
buffers, two of them with 150 to 171 ps of wire delay each, legalized far
from the bank in its fence. Detailed routing began at 28,540 violations after
its first iteration, against 14,729 for top_route_6, and was stopped there,
so the trunk rule was not judged in detailed routing. The hold buffers come
from a tree balanced on corner-mixed arrivals (``top_cts.rst``, top_cts_13);
the fix gave 6,609 hold buffers on the same placement.

----------------
8. top_groute_4
----------------

top_groute_4 is a scratch run of the shift hold and global route stages on
the tree of top_cts_14 (balanced at SS alone), on the placement of
top_route_7. Setup at global routing came to -5.5 ps on one core_clk
endpoint, against -278.8 ps in top_route_7, and the overflow fell from
2,223 to 1,366:

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M3             1612880        251911           15.62%             0 /  7 / 284
   M5             1231657        110734            8.99%             0 /  7 / 402
   Total          9299593        785151            8.44%             9 / 19 / 1366

The congestion report puts the overflow at the north centre (x 200 to 260 um,
y 200 to 210 um), on the output port nets and the buffers of the output
bank, whose fence is 80 % cells. Most of the bank's hold buffers serve its
output ports, whose minimum output delay counts from the mean of the top's
registers, which the bank precedes. At 0.0729 um2 each, 6,609 BUFx2 would be
12.3 % of the top's cell area, over the specification's 10 %. The next step
is the bank's offset against that mean and room for its buffers, judged at
this stage before any detailed route. A scratch run with the bank planned
25 ps late (top_cts_15, through global routing) gave 6,626 hold buffers,
1,300 overflows and setup +32.1 ps, so the bank's offset alone does not
remove the buffers. Where the buffers went in that run was not traced.

----------------
9. top_groute_5
----------------

top_groute_5 is a scratch run from the floorplan to global routing on the
netlist and lane views of top_route_7, with the SS-only balancing of
top_cts_14 and the output bank's fence sized for a quarter of its area to
be cells instead of half. Each figure of the following table comes from the
flow's own reports of the three runs.

=======================  ============  ============  ============
Figure                   top_route_7   top_groute_4  top_groute_5
=======================  ============  ============  ============
hold endpoints           1,610         1,620         1,047
hold buffers             8,659         6,609         3,913
bank fence filled        80.0 %        80.0 %        30.2 %
global route overflow    2,223         1,366         0
core_clk setup, groute   -278.8 ps     -5.5 ps       -59.4 ps
cell area                4,088.4 um2   n/a           3,735.5 um2
=======================  ============  ============  ============

At 0.0729 um2 each, 3,913 BUFx2 would be 7.6 % of the cell area. The one
setup miss at global routing is the sym_strobe input into its port register,
behind 13 hold buffers: that register's clock arrives at 540.0 ps at SS,
83 ps before the register that the port delays count from (622.6 ps), so
its minimum input delay of 0 asks for that much delay, and the maximum of
450 ps then cannot be met. The bank fence is now sized so in the flow. The
strobe register's place on the trunk is the next item, judged at this stage
before a detailed route.

----------------
10. top_groute_6
----------------

top_groute_6 is a set of scratch runs from the clock tree to global routing
on the placement of top_groute_5, one change at a time, each judged on the
flow's own reports. The sym_strobe miss of top_groute_5 had three causes.

a. The strobe register was balanced as one of its column's top registers.
   Moved onto the output bank's root (180 um away) it got a root clone from
   the tree builder, fed straight from the trunk root, and ran 250 ps early;
   the trunk root's net then took two max-length buffers toward one branch
   and the lane clock pins of columns 2 and 3 came 30 ps before the others.
   It now has a group of its own in its column (core_ports_0) with its own
   delay line.
b. The port delays count from the register that at_mean_arrival chooses
   when the constraints are read, and every stage read them before its
   parasitics stood. A probe on the tree database gave, after the tree's
   hold repair, +16.2 ps of hold at FF on the strobe register; reading the
   same constraints again once parasitics stood chose another register
   (u_reference_channel_7.u_fifo.u_wr_pointer_sync.first_stage[2] instead of
   lane_ref_data[0]) and read -33.1 ps. Each stage added hold buffers (17 on
   that path, -51.7 ps of setup at global routing). The top now reads its
   constraints again once each stage's parasitics stand.
c. The delay lines were balanced with each new line buffer placed on its
   line's head and legalized only afterwards. On the tree database the
   strobe register read 714 ps (late, SS) against the 555 ps that the
   balancing had measured. The tree is now legalized before the first
   round, and each round places only its own new buffers.

=======================  ============  ==============  ==============
Figure                   top_groute_5  with a and b    with a, b, c
=======================  ============  ==============  ==============
hold buffers, tree       3,913         3,921           3,555
hold buffers, shift      n/a           114             113
global route overflow    0             0               0
core_clk setup, groute   -59.4 ps      -51.7 ps        +34.7 ps
failing setup paths      1             1               0
hold, groute, SS / FF    n/a           n/a             -15.8 / -18.7 ps
=======================  ============  ==============  ==============

The last column is top_groute_6 and went into commit 1dd03eb. Two
weaknesses stay listed. Seven delay lines still changed in the last
balancing round, each moving by one buffer (about 25 ps) around its planned
offset, so the group offsets ended between -10.8 and +30.2 ps against
planned values of 0 and +15. And the lane clock pins read 320 to 397 ps at
SS with placement estimates, the southern and northern columns 60 ps apart,
which bears on the skew across levels. The hold misses at global routing
(lane 5 into its output bank registers) are left to the top's ECO, since
the top skips the repair after global routing.

----------------
11. top_route_8
----------------

top_route_8 is the top of signoff_6 (``signoff.rst``, section 7), on the lane
views of lane_route_9, with the clocking of commit 1dd03eb: placed trunks,
group delay lines balanced on a legal placement, the strobe register's own
group, and constraints read again once each stage's parasitics stand. The
stage times and figures below are the flow's own reports.

=============================  ====================================
Figure                         top_route_8
=============================  ====================================
cells after global route       24,898 (3,697.8 um2)
hold buffers, tree / shift     3,313 / 134
core_clk setup, groute         +45.4 ps, none failing
global route overflow          0
detailed route                 no violation left, 3,842 s
lane core_clk pins at SS       316.3 to 395.2 ps (placement estimate)
=============================  ====================================

The routed database before the ECO, read on extracted parasitics one mode and
corner at a time:

.. code-block:: text

   func   SS  setup   +29.81 ps   hold  -62.01 ps   35 failing
   func   TT  setup  +163.82 ps   hold  -28.15 ps   34 failing
   func   FF  setup  +221.01 ps   hold  -22.56 ps   37 failing
   shift  SS  setup    +1578 ps   hold   +6.45 ps
   shift  TT  setup    +1594 ps   hold   +3.47 ps
   shift  FF  setup    +1610 ps   hold   -2.20 ps    2 failing

The functional hold misses are the ring_out registers behind lane 7 and the
txref port registers. The ECO's functional repair added 137 buffers and
resized 15 cells, and read every hold endpoint at +10.0 ps or more; its
slew repair took the slew violations from 200 to 142 only, since upsizing
does not mend a long wire. The shift repair added four buffers. The ECO's
incremental route of the 210 changed nets then ran all 64 iterations of
the detailed router (3,753 s) and ended with one violation, a Metal Spacing
marker on M6 at (211.76, 211.84) um between ``out7_q[26]`` and an
obstruction. The ECO's reports after routing, the final database, the GDS
and the top's sign-off run did not run, since signoff_6 was stopped by hand after the ECO's route, and the top
has no sign-off figure of this clocking.

-----------------------------------
12. top_route_8_pre (sign-off read)
-----------------------------------

top_route_8_pre is a scratch sign-off of top_route_8's routed database before
its ECO: the routed database was taken as the ECO's output unchanged, the
final stage and the GDS were written from it (commit 2590ac0), and
``signoff run signoff/agave_top.toml --only`` ran every check but drc,
power, ir and the function, project and record checks. The flat timing of
``make measure-flat`` then read its netlist and parasitics with those of
lane_route_9. It is no sign-off: the ECO had not run, and checks were left
out.

The sign-off command's verdicts (SIGNOFF FAIL, 9 passed):

==============  ========================================================
Check           Result
==============  ========================================================
equiv, rtl      pass (the scan inputs now enter lane 0 as synthesized)
lvs             pass (each lane output bit has its own register)
clocks          port skew passes; clock slew 124.38 ps at TT against 60,
                84 of 4,884 clock pins over (builder leaves of sparse
                groups up to 120 um wide, SRAM group roots over 65 um,
                trunk taps to lane pins, rx clock muxes to lane pins)
structure       8 scan_out nets with two drivers: the net of lane 7's
                scan output kept the port's name, and the netlist writer
                gave both one name
crossings       8 scan_in ports into lane 0 without an entry
electrical      200 pins over the slew limit at SS, up to 533 ps (wide
                read selects of the reference FIFOs, 78 loads over 40 um)
slack           hold -62.0 / -28.2 / -22.6 ps (func SS / TT / FF), -2.2 ps
                shift FF; setup +29.8 ps
routing         one M6 spacing violation between out7_q[26] and the
                keep-out's blockage, left by the first detailed route
                already
others run      grid, parasitics, corners, placement, macros, sdc,
                constrained, exceptions, size pass
==============  ========================================================

Flat timing (``build/checks/flat.txt``) of the same databases: functional
setup +7.3 ps at SS; functional hold -61.0 / -27.9 / -22.6 ps (the misses of
the top's own reading); shift hold -39.8 / -46.4 / -45.9 ps at SS / TT / FF
on the hops from scan_in into lane 0's first scan flops, which the top did
not see because the lane views had no hold arc on scan_in; lane core_clk
insertion 239.1 ps and skew 48.7 ps; insertion from the top root 525.0 ps;
skew across the levels 100.6 ps at SS (77.4 TT, 71.7 FF) against 100; SRAM,
bank, launch and top offsets -136.4, +8.3, -0.7 and -22.9 ps, all inside
their windows; 16 drivers partly without parasitics, the lane 7 and top
scan_out buffers, on the nets whose names the netlist writer merged.

The fixes went into the flow before signoff_7: the slew repair with margin
from the tree on, the trunk centre and SRAM feed buffers with sink buffers
on wide clock nets (``top_cts.rst``, top_cts_17 to top_cts_19), the rename
of lane 7's scan nets, the hold arcs on scan_in in the lane views, the
crossing entry for the scan inputs, and the ECO route's retry of nets left
in violation.

-----------------------------------------
13. eco_retry_1 (the ECO route's retry)
-----------------------------------------

The top's ECO routes again the nets that a violation names after its
detailed route (``eco_level_route`` in ``flow/agave_top/eco.tcl``). The step
was tried once in a scratch session on lane_route_9's ECO database of
signoff_6 (a script outside the repository, six threads): a full detailed route of
the routed lane, then a violation report written by hand that named one
net, then the step. The step removed the net's wires, routed it globally
and incrementally, and ran the detailed router again, which ended with no
violation and the net routed; the session ended normally. The two detailed
routes took about 45 minutes together beside other runs. The step has not
yet run on a violation that the router itself left.

-----------------
14. top_route_9
-----------------

top_route_9 is the top of signoff_7 (``signoff.rst``, section 8), commit
680cd51, on the lane views of lane_route_10: the trunk centre and SRAM feed
buffers, sink buffers on clock nets wider than 30 um, builder leaves of 12
sinks within 20 um, slew repair with margin from the tree on, lane views with
hold arcs on scan_in, lane 7's scan nets renamed, and the ECO route on eight
threads with its retry step. The flow's own reports:

=============================  ====================================
Figure                         top_route_9
=============================  ====================================
clock tree                     61 sink nets split by 123 buffers;
                               lane core_clk pins 301.8 to 330.7 ps
                               at SS (placement estimate)
hold buffers, tree / shift     4,181 / 139
core_clk setup, groute         +107.5 ps, none failing
cells after global route       26,293 (3,866.8 um2)
global route overflow          0
detailed route                 no violation left, 2,201 s
ECO                            57 cells changed, 90 nets routed
                               again, 1,391 s; no violation left
=============================  ====================================

The ECO's table, one mode and corner a session on extracted parasitics:

.. code-block:: text

   mode   corner check     before_ps  failing     after_ps  failing
   func   FF     hold          -7.59       24         0.05        0
   func   SS     setup         57.77        0        57.20        0
   func   SS     hold           3.82        0         3.82        0
   func   TT     hold          -3.36       10         6.27        0
   shift  FF     hold           0.05        0         0.05        0

Its slew repair took the flow's count from 19 to 2. Sign-off read the
routed top at +57.2 ps of setup and +0.05 ps of hold and passed every
timing, clock, routing and LVS check, but failed drc (M6.W.3 and M7.W.3:
the trunk's double-width wires on M6 and M7, six markers in the sampled
windows) and electrical (33 pins over 320 ps at SS, up to 350.5 ps: two
nets of 55 and 57 loads over 70 um and two single loads 155 um from their
drivers; sign-off extracts the slow corner at maximum RC, the flow at one
nominal corner). Flat timing read functional hold -4.6 ps at SS on the
ring_out registers behind lane 7, 8.4 ps under the top's own reading.

Two fixes followed in commit 7755659 and were tried on copies of this
build: the trunk rule at minimum width (top_route_9_ndr) and the ECO's split
of nets whose loads read over 85 % of the slew limit (top_eco_9_split),
section 15.

---------------------------------------------------------------------
15. top_eco_9_split, top_eco_9_lanehold and top_route_9_ndr (trials)
---------------------------------------------------------------------

Scratch runs on copies of signoff_7's build, each from the routed database
of top_route_9 with the flow changed in one place; none is a clean ``make
signoff``, and none of them ran every sign-off check.

top_eco_9_split (commit 7755659's ECO, the ECO stage run again from
``7_route.odb``, then the final stage, GDS and ``signoff run --only
electrical,slack,clocks,routing,lvs,equiv,structure,parasitics,placement``):
the functional session split 21 nets with 42 buffers after its upsizing;
99 cells changed and 147 nets were routed again. Sign-off: all nine checks
pass, electrical among them (0 pins over the slew limit, against 33 in
top_route_9); setup +76.7 ps at SS, hold +3.69 / +6.29 / +0.15 ps (func SS /
TT / FF) and +0.15 ps in shift at FF; clock slew 38.7 ps at TT.

top_eco_9_lanehold (commit 14324a5's ECO, with the split, run the same way,
``signoff run --only electrical,slack,clocks,routing,lvs,parasitics``): the
functional session gave nine ring_out endpoints behind lane 7 one delay
buffer each, to +22.1 ps or more in its own reading; 108 cells changed and
165 nets were routed again. Sign-off: all six checks pass; setup +77.1 ps
at SS, hold +11.21 / +6.26 / +0.13 ps (func SS / TT / FF), +0.13 ps in shift
at FF. Flat functional timing of its netlist and parasitics with those of
lane_route_10 (``make measure-flat``, functional mode only): hold +11.2 /
+6.3 / +0.1 ps at SS / TT / FF, setup +7.3 ps at SS, every figure passing.
Shift mode was not timed flat on it.

top_route_9_ndr (the clock trunk rule of top_route_9 set to minimum width
in its global-route database, then detailed routing without the ECO, the
final stage, GDS and ``signoff run --only drc,routing,lvs``): detailed
routing ended with no violation in 1,991 s; drc, routing and lvs pass (the
deck sampled 226 of 1,128 windows, as in signoff_7). Without the ECO this
database keeps top_route_9's hold misses, and its timing was not run.

-----------------
16. top_route_10
-----------------

top_route_10 is the top of signoff_8 (``signoff.rst``, section 9), commit
d74374b: top_route_9's flow with the clock trunk rule at minimum width, the
ECO's slew split and the ECO's hold margin behind the lanes (commits
7755659 and 14324a5). The flow's own reports:

=============================  ====================================
Figure                         top_route_10
=============================  ====================================
clock tree                     61 sink nets split by 123 buffers;
                               SRAM group offsets -122.3 to -137.8 ps
                               at SS (placement estimate)
hold buffers, tree / shift     4,211 / 136
core_clk setup, groute         +94.1 ps, none failing
cells after global route       26,323 (3,869.3 um2)
global route overflow          0
detailed route                 no violation left, 2,214 s
ECO repair                     func: 32 failing endpoints (hold, to
                               -7.16 ps at FF on the txref port
                               registers), 119 cells changed, slew
                               split of 20 nets with 54 buffers;
                               shift: 2 cells
ECO route                      stopped: DRT-1231, see below
=============================  ====================================

The ECO's detailed route stopped in its first iteration:

.. code-block:: text

   [ERROR DRT-1231] Pin u_reference_channel_0.u_fifo.entry\[6\]\[8\]$_DFFE_PP_/SE does not have access point

The pin lies on net6623, a scan-enable net of 50 loads that the ECO did not
change: its driver, loads and wire, and the cells in a 6 by 1.5 um window
around the flop, are the same in ``7_route.odb`` and ``7_eco_placed.odb``, and both hold a
preferred access point for the pin. The stage's retry, which removes the
wires of the nets that DRT-1231 names, then stopped as well:

.. code-block:: text

   Error: eco.tcl, 638 no DRT-1231 in build/agave_top/logs/7_eco_route.log, so a second attempt would fail the same way

Its pattern expected "No access point for <instance>/<pin>", a form the
router does not print; the retry had never run on a message of the router
itself (eco_retry_1, section 13, tried the violation step only). Commit
0c6bf1a reads the message as printed; given a log without DRT-1231 and one
naming an instance that the database does not hold, the retry stops with
its error (both tried on signoff_8's lane database).

-------------------------------------------------
17. top_route_10_retry (trial on signoff_8's top)
-------------------------------------------------

A scratch run on a copy of signoff_8's build, in a worktree of d74374b with
``flow/lib/eco.tcl`` of commit 0c6bf1a. It is not a clean ``make
signoff``. The retry session was started by hand with the command line of
``flow/lib/eco.mk`` on top_route_10's failed log, then the ECO's remaining
sessions by hand, then ``make -o build/agave_lane/7_eco.odb -o
build/agave_top/7_eco.odb -k signoff-top checks`` (the two ``-o`` keep make
from running the lane's and the top's ECO again for the changed stage
script). Every step of the flow up to the retry is signoff_8's.

The retry removed the wires of net6623, routed it again globally, and the
detailed route ended with no violation in 1,488 s on eight threads; 121
cells changed and 178 nets were routed again. The ECO's table:

.. code-block:: text

   mode   corner check     before_ps  failing     after_ps  failing
   func   FF     hold          -7.16       25         1.77        0
   func   SS     setup         86.69        0       102.97        0
   func   SS     hold           4.38        0        11.75        0
   func   TT     hold          -2.87        7         7.75        0
   shift  FF     hold          -0.40        1         1.77        0

Its sign-off run (``signoff run signoff/agave_top.toml --record``):

.. code-block:: text

   FAIL  levels       0 of 1 items passed, 0 s
           fail agave_lane: no run of its own has judged this GDS; see 'signoff help levels'
   SIGNOFF FAIL agave_top (not signed off): 28 passed; failed: levels;
   not applicable: frozen, antenna, rebuilt, faults, record

The make run had streamed the lane's GDS again from the same DEF (same
layout, other bytes), so the lane's run of signoff_8 had judged another
file. Every other check passed: drc (the sampled windows, 0 markers in
judged rules), electrical (0 pins over the slew limit; worst 312.4 ps at
SS), slack (setup +102.97 ps at SS; hold +11.75 / +7.75 / +1.77 ps in func
and +19.02 / +7.75 / +1.77 ps in shift at SS / TT / FF), clocks (clock slew
46.7 ps at TT, port registers within their skew limits), routing, lvs,
equiv, rtl, parasitics, crossings, structure, ir (1.33 %), power
(73.7 mW), mutants and goals (die 107,483 um2). Its record wrote the top
rows of ``signoff.csv``.

The project's checks on the trial's build (the lane's are signoff_8's):
top hold buffers 8.27 %, top SLVT 5.95 %, chip SLVT 10.20 %, channels 9.98
to 10.03 um with no logic; scan: 8 chains of 5,239 to 5,248 flops shift at
the top; reset: four-state simulation passes. Flat timing, every lane's
SPEF, both modes at SS, TT and FF, no driver without parasitics: setup
+7.3 ps at SS; functional hold +11.8 / +7.7 / +1.8 ps and shift hold +19.0
/ +7.7 / +1.8 ps at SS / TT / FF; core_clk insertion from the top root
478.0 / 360.5 / 295.8 ps; skew across the levels 80.3 / 62.9 / 53.7 ps;
offsets of the bank, launch and top groups +6.0, +3.6 and -7.7 ps. One
figure fails: the SRAM group's offset, -97.6 ps at SS against -160 to -100
ps (signoff_7: -100.6 ps).

The tree balanced the four SRAM groups to -122.3 to -137.8 ps on placement
estimates, the same figures as in top_route_9. Its log puts the lane clock
pins at 301.8 to 330.7 ps (mean 316.3 ps) and the lane registers at 510.5
ps, so the SRAM clock pins stood about 64 ps after the lane pins. Flat and
routed (a scratch copy of ``scripts/flat_timing.tcl`` that prints the
arrival of each SRAM clock pin and of each lane's first clock buffer), the
SRAM pins lie at 312.8 to 350.6 ps (mean 332.6 ps), the lane clock pins at
223.7 to 245.6 ps (inputs of their first clock buffers, mean 235.3
ps) and the lane registers at 429.6 ps:
the SRAM pins now stand about 97 ps after the lane pins. The lane's own
insertion agrees with its view (194.3 ps flat, 194.27 ps in the view),
so the 33 ps lie in the top's tree. A scratch OpenROAD session on the
trial's ``6_groute.odb`` read the SRAM pins against the lane clock pins
(mean to mean, SS) in two ways: 95.9 ps on placement estimates with the
kit's clock wire values (51 ohm/um, as every stage after the tree uses) and
68.8 ps on the stage's own global route. The tree stage's log gives 64 ps
on the M5 values (19 ohm/um) with which it balances, and sign-off's
extraction of the routed top gives 97 ps.

The same sessions traced the clock path of two SRAM pins back to the clock
mux. The SRAM groups hang on one net, ``core_trunk_sram_net``, from a
BUFx16f beside the mux to the heads of the four groups' delay lines, one
in each column: on the global route its wire alone takes 75 ps to the head
of group 0 at SS, and that head reads 276.6 ps of slew. The ECO's slew
split, which takes every net whose loads read over 85 % of the limit, split
this clock net after the tree had been balanced: one BUFx6f per group
(``slew_eco_1`` to ``slew_eco_4``), each about 35 to 39 ps of cell delay in
the flat reading. signoff_7 had no split and read -100.6 ps, so the split
is not the whole gap. The likely common cause, not proven, is the
unbuffered feed: the tree balances it on M5's wire values, under which its
long wire is fast, while the routed top reads as the kit's clock values
predict. The launch and top groups, fed from the lanes' trunk taps, and
the bank groups, fed from a buffer beside the trunk root, land on their
plans. Commit 7482223 keeps the ECO's split off clock nets (nets whose
database signal type is CLOCK); its functional repair session, run again
on this copy from ``7_route.odb`` into a scratch database, left the SRAM
line head to the tree and split 19 nets with 50 buffers (20 and 54 before),
with 7 pins over the limit in its own reading (10 before). It was not
routed or signed off. A buffered SRAM feed, built and balanced like the
lanes' trunk, is not made yet.

A release run followed on the same copy (``signoff run
signoff/agave_top.toml --release``, own output folder), after the lane's
GDS of signoff_8 was put back with its original bytes (the re-streamed file
has the same layout):

.. code-block:: text

   FAIL  record       19 of 20 items passed, 0 s
           fail power_mw: 156.45, recorded as 73.687 (within 1.47)
   SIGNOFF FAIL agave_top (not signed off): 29 passed; failed: record;
   not applicable: frozen, antenna, rebuilt, faults

levels passed this time, and with it the top's power counts each lane copy
at its own run's power (eight times 10.345 mW on 73.69 mW); the recording
run, whose levels check had failed, had recorded the top's power without
the lanes. Every other check passed again. In a clean run the lane's GDS
is streamed once, so the recording run and the release run read the same
power.

The make run's ``checks`` target ran its own ``make``, to which the ``-o``
options do not pass; its top floorplan check started the lane's ECO again
and was stopped by hand after it had written the lane's first ECO database
again (``7_eco_func.odb``); the lane's final database, netlist and GDS kept
their bytes. The top's
floorplan check therefore did not run in the trial; it passed in signoff_8.

-------------------------------------------------
18. top_sram_1 (trial of the SRAM trunk)
-------------------------------------------------

Commit cfa4646 gives the SRAM groups a trunk of their own in the shape of
the core_clk trunk: a BUFx16f root at the spine centre on the clock mux's
output, and one BUFx16f branch buffer for each half, at the core_clk
trunk's branch points, each feeding the group roots of its two columns,
with the trunk's double-spacing rule on the three new nets. It was tried on
the copy of signoff_8's build that had served top_route_10_retry (worktree
of cfa4646, build renamed), from the placed top: the tree, the shift hold
repair, global and detailed routing and the whole ECO were run stage by
stage with the flow's own commands, and nothing after the ECO.

The tree balanced the SRAM groups to -138.4, -117.4, -139.8 and -125.7 ps
(1, 2, 1 and 2 line buffers), against -122.7 to -137.8 ps with the single
net; every other group landed as before. The SRAM clock pins against the
lane clock pins, mean to mean at SS (scratch OpenROAD sessions; the same
reading of signoff_8's routed top, on the ECO's extraction, gave 94.9 ps
against the 97 ps of flat timing on sign-off's extraction):

.. code-block:: text

   reading                                          single net   SRAM trunk
   tree stage, M5 wire values (balancing)               64           64
   placement estimates, kit clock wire values           95.9         67.5
   global route                                         68.8         67.7
   routed, ECO extraction (7_route)                     94.9         61.9
   routed after the ECO (7_eco)                          -           61.9

With the lane's own insertion of 194.3 ps at SS, 61.9 ps puts the SRAM
clock pins about 132 ps ahead of the mean lane register, against the plan
of -130 ps and the window of -160 to -100 ps. The slews at the trunk's
inputs read 35 to 63 ps (276.6 ps at the head of SRAM group 0 before), and
the ECO's slew split found no clock net to leave alone: 19 nets, 45
buffers, 6 pins left over the limit in its own reading (7 in
top_route_10_retry, whose sign-off passed electrical).

Global route: no overflow, setup +79.2 ps at SS (+94.1 ps in top_route_10).
Detailed route: 3,179 s with no violation (three routers ran side by side).
ECO: 105 cells changed, 159 nets routed again, no DRT-1231, the route took
2,901 s.

.. code-block:: text

   mode   corner check     before_ps  failing     after_ps  failing
   func   FF     hold         -12.92       23         0.83        0
   func   SS     setup         24.14        0        23.62        0
   func   SS     hold          -6.60        1        11.69        0
   func   TT     hold         -10.20        4         7.81        0
   shift  FF     hold           1.00        0         0.97        0

Setup at SS fell from +102.97 to +23.62 ps on one path, the same one as at
global route: from the reference channel 0 FIFO's read pointer through its
read-select buffers (43 and 55 loads, a net 47 um tall) to
``lane_ref_data[15]``. The data arrives 69.5 ps later than in signoff_8's
routed top: the buffer-to-buffer wire takes 81.9 ps against 52.7 ps, and
three cells of the AO21 chain after it stand up to 15.4 um from their old
places (``_19641_`` from y = 118.0 to 133.4 um), which the legalization in
the tree stage gave them among the new line and trunk buffers. The clock
side is unchanged. The path still meets setup with the 25 ps uncertainty
included; it is not repaired by the ECO, which repairs only failing pins.
Functional hold at FF is +0.83 ps (+1.77 ps before), again on a reset
pipeline register of the top.

-------------------------------------------------
19. top_route_11 (signoff_9)
-------------------------------------------------

The top of signoff_9, from a clean ``make signoff`` of commit cfa4646 (the
SRAM trunk of section 18). The tree balanced the groups as in top_sram_1
(the SRAM groups at -138.4, -117.4, -139.8 and -125.7 ps; lane clock pins
at 301.8 to 330.7 ps, lane registers at 510.5 ps, SS, placement
estimates). Global route: no overflow, setup +102.2 ps at SS (top_sram_1
read +79.2 ps from the same tree on a copy of signoff_8's placement; the
FIFO read path of section 18 did not recur). Detailed route 2,150 s with
no violation. ECO: 108 cells changed, 165 nets routed again, route
1,318 s with no DRT-1231.

.. code-block:: text

   mode   corner check     before_ps  failing     after_ps  failing
   func   FF     hold         -14.05       24         2.01        0
   func   SS     setup        103.95        0       105.11        0
   func   SS     hold          -8.45        1        11.75        0
   func   TT     hold         -12.02        8         8.08        0
   shift  FF     hold           1.99        0         2.01        0

Its sign-off run failed electrical on the input of one split buffer,
``slew_eco_39_10918`` (427.6 ps at SS against 320 ps), and was stopped
before drc, levels and the project's checks had ended (``signoff.rst``,
section 10). The ECO's slew split had taken 23 nets with 45 buffers, 14 of
them single-load nets whose buffer midpoint lay on lane 5 or lane 6; the
legalizer moved each off the lane, and one of them, the split of
``wire6459`` to ``out4_i[15]``, ended 43 um north of its midpoint, in the
strip above lane 5, with its input wire longer than the original net. A
single-load net that crosses a lane has no place for a buffer between its
ends, since the lane is a hard block: a buffer beside either end leaves the
long wire on one side of it. Commit f412fc0 leaves such groups as they
are; its repair session on this routed top (a scratch database) left the
14 groups and added 31 buffers, with 5 pins over the limit in its own
reading, as before.

----------------------------------------------------
20. top_route_12 (signoff_9, after commit f412fc0)
----------------------------------------------------

top_route_11's routed database (``7_route.odb``) with the ECO of commit
f412fc0, which ``make signoff`` ran again on signoff_9's build once the
commit was pulled into its clone (the stamps of the stages before the ECO
were unchanged). The slew split left the 14 single-load groups whose
buffer would have stood on lane 5 or lane 6 and took 23 nets with 31
buffers; 94 cells changed, 140 nets routed again, route 1,458 s with no
DRT-1231.

.. code-block:: text

   mode   corner check     before_ps  failing     after_ps  failing
   func   FF     hold         -14.05       24         2.01        0
   func   SS     setup        103.95        0       105.11        0
   func   SS     hold          -8.45        1        11.75        0
   func   TT     hold         -12.02        8         8.08        0
   shift  FF     hold           1.99        0         2.01        0

Sign-off: SIGNOFF PASS agave_top, 29 passed (``signoff.rst``, section 10).
The worst slew is 316.0 ps at SS on ``out7_q[23]$_DFF_P_/D``, 4 ps under
the limit, and ``out4_i[15]``, whose split failed in top_route_11, reads
301.2 ps at TT unsplit.

-------------------------------------------------
21. top_route_13 (signoff_10, first pass)
-------------------------------------------------

The top of signoff_10's first pass, a clean ``make signoff`` of commit
f299c92, whose flow is signoff_9's. The lane of the same run was
bit-identical to signoff_9's (the same final DEF), but the top was not: it
differed from its floorplan on, and met setup by +88.4 ps at global route
against signoff_9's +102.2 ps. The floorplans of the two runs differ only
in the order of the members of each fence group (the same cells), because
``make_region`` sorted the instance handles, whose text is their address,
and the address changes from one session to the next. Detailed route
2,020 s with no violation. ECO: 91 cells changed, 138 nets routed again,
route 1,210 s with no DRT-1231.

.. code-block:: text

   mode   corner check     before_ps  failing     after_ps  failing
   func   FF     hold         -12.13       20        -0.02        1
   func   SS     setup         66.33        0        58.22        0
   func   SS     hold          -6.42        1        10.69        0
   func   TT     hold          -9.63        1         7.18        0
   shift  FF     hold           3.76        0         3.94        0

Its sign-off run failed two checks and was stopped before mutants, drc,
levels and the project's checks had ended (``signoff.rst``, section 11):

.. code-block:: text

   FAIL  electrical   11 of 13 items passed, 284 s
           fail slew/func/SS: 1 pins over; worst out7_i[15]$_DFF_P_/D 0.3326 ns (at most 0.32)
           fail slew/shift/SS: 1 pins over; worst out7_i[15]$_DFF_P_/D 0.3326 ns (at most 0.32)
   FAIL  slack        35 of 36 items passed, 285 s
           fail hold/func/FF: -2.1e-05 ns (at least 0), txref_i[11] to txref_data_port[11]$_DFF_P_/D; 1 of 11260 endpoints miss, by 2.1e-05 ns in all

The hold miss is on an endpoint that the ECO did not touch: it read
+0.32 ps at FF before the ECO and -0.02 ps after it, in the ECO's reading
as in sign-off's, with no cell of its path changed. The ECO repaired only
endpoints under zero, so nothing guarded one that stood a fraction of a
picosecond above it. The slew miss is a single load across a lane:
``place5246``, a BUFx6f in the plain channel west of lane 6, drives
``out7_i[15]`` in the centre gap, 104 um across lane 6 and 50 um along
its edge, and commit f412fc0 left all six such groups unsplit (three behind
lane 5, three behind lane 6). In signoff_9 the same groups had stayed under
the limit by 4 ps.

Two commits followed. Commit 35aa5b6 adds the fence members by name, and
three builds of the top from this lane then gave identical reports from
the floorplan to global route (26 of 26): two scratch builds in two
checkouts, and the second pass of signoff_10. Commit b95c3ab gives every
functional hold endpoint that reads from 0 to 2 ps at some corner delay
buffers up to the hold margin of 10 ps, and puts a single load's split
buffer at the corner of the L between driver and load on the driver's side
of the block, so that the new buffer drives the wire over the lane. Its
repair session on this routed top (a scratch database) lifted the four
guarded endpoints to 10.15 ps or more and legalized the six corner buffers
within 1 um of their corners, in the channels.

------------------------------------------------------------------
22. top_route_14 (signoff_10, after commits 35aa5b6 and b95c3ab)
------------------------------------------------------------------

The top of signoff_10's second pass: ``make signoff`` in the same clone
after the two commits of section 21. The floorplan's content stamp changed,
so the top was built again from its floorplan, on the lane of the first
pass. Its reports from the floorplan to global route equal those of the
two scratch builds of section 21, report for report. Global route: no
overflow, setup +103.6 ps at SS. Detailed route 1,723 s with no violation.
ECO: the hold guard took one endpoint, the slew split took 20 nets with 37
buffers, 11 of them single loads across lane 5 or lane 6 with their buffer
at the corner on the driver's side; 108 cells changed and 169 nets were
routed again. The first routing session stopped after 358 s with DRT-1231
on ``u_reference_channel_2.u_fifo.u_wr_pointer_sync.d[4]$_SDFFE_PP0P_/SE``,
a pin of an untouched net, and the scripted retry, which destroys that
net's wires as well, routed clean in 1,210 s.

.. code-block:: text

   mode   corner check     before_ps  failing     after_ps  failing
   func   FF     hold         -13.74       24         2.37        0
   func   SS     setup         69.52        0        72.51        0
   func   SS     hold          -8.13        1        10.49        0
   func   TT     hold         -11.61        6         7.59        0
   shift  FF     hold           0.56        0         2.37        0

Sign-off: SIGNOFF PASS agave_top, 29 passed (``signoff.rst``, section 11).
Setup +72.5 ps at SS, hold +10.49 / +7.59 / +2.36 ps at SS / TT / FF in
both modes. The worst slew is 314.1 ps at SS on ``_34151_/Y``, a cell
output that the split does not treat, 6 ps under the limit.
