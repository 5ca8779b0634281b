=================
Lane routing
=================

----------------
1. lane_route_1
----------------

The first routed lane took the flow from the scan swap through the clock tree,
global and detailed routing, fill and GDS. Detailed routing on eight threads
took 31 minutes and ended clean:

.. code-block:: text

   Completing 100% with 0 violations.
   [INFO DRT-0199]   Number of violations = 0.

The flow's final report (extracted with the kit's RCX rules, SS and FF loaded
together) gave the following figures.

=============================  ==================
Figure                         lane_route_1
=============================  ==================
core_clk setup WNS, SS         +9.8 ps
rx_clk, ring_clk setup WNS     +56.3 ps, +24.8 ps
hold WNS (SS and FF)           -16.4 ps
cells                          32,269
cell area                      4,695.1 um2
routed utilization             62.1 %
SLVT share                     8.3 %
=============================  ==================

Its first fill step stopped, because the fillers were given in one threshold
flavour and the rows of SLVT cells found none (DPL-0050), so the run was
repeated with the fillers of all three flavours and a database saved before
fill.

A sign-off run on this layout (``signoff run signoff/agave_lane.toml``) passed
placement, size, structure, design, parasitics, electrical, corners, grid,
LVS, equivalence, clocks, sdc, exceptions, routing and coverage. Functional
timing missed only hold at FF, by 1.8 ps on three endpoints. It failed on
these items:

.. code-block:: text

   fail output_setup/shift/SS: -5.004 ns, scan_lockup_0_30361/Q to scan_out[0]
   fail setup/shift/SS: -0.71292 ns, rx_rst_n to u_rx_fifo.entry[2][12]$_DFFE_PP_/D
   fail hold/shift/SS: -0.13698 ns, u_rx_fifo.wr_reset_flag$_DFF_P_/QN to
        u_rx_fifo.u_wr_state_sync.first_stage[1]$_SDFF_PN1_/D
   fail synchroniser/*.u_wr_pointer_sync.d*: ... stage 1 of 2
        (u_rx_fifo.u_rd_pointer_sync.first_stage[0]) must feed one flip-flop of
        its own clock and nothing else, and feeds scan_lockup_3_30367, ...
   fail crossings/func: core_clk to rx_clk: no bound on the paths to
        rx_sample[12]$_DFF_P_/SI, ...

Each has its own cause and fix:

- The shift constraints held every functional port to the scan-clock budget,
  and a segment's lockup latch, which opens on the falling edge, cannot meet a
  budget counted from the rising edge. In shift every flop takes its scan
  input, so the functional ports are now cut there, and ``scan_out`` is
  budgeted from the falling edge.
- In shift one scan clock runs through the rx, ring and core trees, so a path
  that crosses between two functional clocks, with no hold check in func, is
  timed for hold across trees that differ by 150 ps. A new stage
  (``flow/lib/hold_shift.tcl``) repairs hold with the shift constraints after
  the clock tree.
- The stitching had put synchronizer first stages on the chains. The first
  stage of every synchronizer is now left a plain flop and off the chains.
- The functional constraints cut the scan ports with false paths, and the
  paths from ``scan_in`` reach flops of all three clocks. They now keep the
  crossing bound of one core_clk period with no hold check.

An ECO stage on this database (repair with extracted parasitics, incremental
global routing and detailed routing) added 146 hold buffers, left the
global route congested (GRT-0116, then allowed), and its detailed routing
found 876,892 violations and stopped with a crash (exit 139) after 12 minutes.
The ECO script was dropped, and the shift hold stage was put ahead of global
routing instead.

----------------
2. lane_route_2
----------------

With the shift hold stage, hold in shift went from -176.5 ps to +10.4 ps with
859 more buffers (2,119 from the functional repair). Setup in shift then missed
by 107.9 ps from ``scan_in[7]`` to ``ring_out_data[1]``'s scan input: the
chains began with ring_clk flops, whose clock arrives 190 ps before the mean
of the scan clock that the port is timed against. Every segment now starts on
a core_clk flop, and the run was stopped after the clock tree.

----------------
3. lane_route_3
----------------

The lane of record. Its stages placed 1,865 hold buffers after the clock tree,
719 more in the shift hold stage (which took shift hold from -127.0 ps to
+4.7 ps), and 20 after global routing. Global routing had no overflow, with
189,864 um of wire, and detailed routing ended clean after 28 minutes. The
synchronizer first stages stayed plain flops, so 4,641 flops are on the
chains, and the synthesized area fell enough that the lane outline is one
site pair narrower than in lane_route_1 (96.39 x 82.89 um).

The full sign-off run (``signoff run signoff/agave_lane.toml``, figures in
``runs/signoff.csv``) is given in the following table against lane_route_1.

=============================  ====================  ====================
Item                           lane_route_1          lane_route_3
=============================  ====================  ====================
setup, func, SS                met                   -0.05 ps, 1 endpoint
hold, func, SS / TT / FF       met / met / -1.8 ps   -21.8 / -16.2 / -16.1
                                                     ps, 2 endpoints
setup, shift, SS               -5,004 ps, 680        met
                               endpoints
hold, shift, SS / TT / FF      -137 / -106 / -88 ps  -16.6 / -10.6 / -10.8
                                                     ps, 1 endpoint
crossings                      first stage on chain  scan_out unlisted
constrained                    scan ports unbounded  pass
exceptions                     pass                  2 without reason
rtl                            975 registers differ  see pending
placement, routing, DRC, LVS   pass                  pass
grid, IR, power                pass                  pass
bench, coverage, equivalence   pass                  pass
=============================  ====================  ====================

The two remaining functional hold misses are the ``snap_rdata`` input port
registers, whose clock arrives later than the mean arrival that the port
delay counts from, and the shift miss is a hop from ``scan_in[0]``. All
three grew by 15 to 25 ps in detailed routing after the repair at global
routing met them, and an ECO stage on the routed database is still to be
written (the first one crashed, section 1). The crossings and exceptions
misses were configuration faults: the chain segments now end on ring_clk or
rx_clk latches, which needed a crossing entry for ``scan_lockup_*``, and two
cut paths in the shift constraints had their reason one statement too far up.
Both were mended in the configuration after the run.

The project's own lane checks on this layout all passed: scan shift through
all eight chains (580 or 581 flops, two or three lockup latches each), the
four-state reset simulation, hold buffers at 3.99 % of cell area, SLVT at
8.25 %, core_clk insertion 218 ps and skew 25 ps at SS, rx_clk 91 ps and
6 ps.

----------------
4. lane_route_4
----------------

lane_route_4 is the lane of the sign-off run signoff_1: ``make signoff`` from a
fresh clone of commit c3a593a with an empty build folder. Synthesis now gives
each output port bit its own register (eight bits of out_i and out_q were
split), and after the tree each port register more than 6 ps from the mean
clock arrival was moved to a nearby clock net closer to the mean (98 moves).
Detailed routing ended clean after 36 minutes on four threads. Its sign-off
run gave:

.. code-block:: text

   FAIL  slack    hold/func/FF: -0.006354 ns (at least 0), sym_start to
                  sym_start_q$_SDFF_PN0_/D; 1 of 9365 endpoints miss
   FAIL  clocks   slew/func/TT: 94.012 ps (at most 60), reg_write$_SDFFE_PP0P_/CLK;
                  71 of 4687 pins over
   open  rtl      989 of 4649 registers' next states differ from the RTL

Every other check passed, setup among them (+2.8 ps). The clock slew misses
lie on two nets that feed leaf buffers, which took 31 and 24 of the moved
port registers. The moves are now capped at three registers a net. The rtl
check's cause is traced in ``rtl_check.rst``.

----------------
5. lane_route_5
----------------

lane_route_5 is the lane of the second sign-off run, signoff_2 (``make
signoff`` from a fresh clone of commit 0e5cd16), with the capped moves (81)
and the timing ECO stage. After detailed routing it missed setup at SS on 20
input port registers (-8.1 ps) and 7 scan inputs in shift (-20.1 ps), and met
hold everywhere (+4.8 ps at FF). The ECO resized one hold buffer to SLVT and
met every mode and corner (setup +0.6 ps func and +0.2 ps shift at SS, hold
+4.8 ps at FF). Its sign-off run gave:

.. code-block:: text

   FAIL  electrical  slew/func/SS: 22 pins over; worst clone2391/B 0.3404 ns (at most 0.32)
   FAIL  clocks      port_skew/func/SS/core_clk: 0.046055 ns (at most 0.0444),
                     ref_flush$_SDFF_PN0_/CLK at 0.2085, mean 0.2546; 3 of 232 port registers over
                     slew/func/TT: 74.186 ps (at most 60), u_ring_node.beat_data[6]$_DFF_P_/CLK;
                     9 of 4687 pins over
   FAIL  slack       three pending rows with nothing under them (the rows of lane_route_3)

Setup and hold passed in both modes at every corner. The slew misses come
from the routed wires of three nets, which the ECO did not look at then; it
now upsizes their drivers (22 to 0 on this database, scratch run
lane_eco_3). The port skew misses are registers that were moved onto a net
that feeds leaf buffers, which after routing runs 46 ps ahead of the mean,
and the ring_clk slew is one 58 um leaf of the tree builder's ring_clk tree
with 13 sinks. Neither is fixed yet.

The figures of both runs are given in the following table.

=============================  ==============  ==============
Figure                         lane_route_4    lane_route_5
=============================  ==============  ==============
setup WNS, func SS             +2.8 ps         +0.6 ps
hold WNS, func FF              -6.4 ps         +4.8 ps
cells                          32,509          32,520
cell area                      4,710.8 um2     4,712.1 um2
routed utilization             62.3 %          62.3 %
SLVT share                     8.3 %           8.4 %
port registers moved           98              81
=============================  ==============  ==============

----------------
6. lane_route_6
----------------

lane_route_6 is the lane of the sign-off run signoff_3 (``make signoff`` from
a fresh clone of commit 0ad08d3), the first lane without the port register
moves. Detailed routing ended clean in 35 minutes. After routing it missed
setup at SS on 43 input port registers (-12.9 ps); the ECO changed nine cells,
routed 57 nets again and left two (-1.9 ps), and its slew repair took 23 pins
to none. The sign-off run gave:

.. code-block:: text

   FAIL  slack       setup/func/SS: -0.001929 ns (at least 0), ref_data[22] to
                     ref_data_q[22]$_DFF_P_/D; 2 of 9383 endpoints miss
   FAIL  clocks      slew/func/TT: 77.056 ps (at most 60), u_ring_node.beat_data[6]$_DFF_P_/CLK;
                     9 of 4687 pins over
   FAIL  electrical  nothing fails under the pending row agave_lane:electrical:slew/*
   SIGNOFF FAIL agave_lane (not signed off): 23 passed; failed: slack, clocks,
   electrical; open: rtl

The port skew and slew misses of lane_route_5 are gone, and their pending
rows failed for having nothing under them. Hold passed everywhere (+5.4 ps,
shift FF). The setup miss is a port path that the ECO repaired to +3.8 ps,
which its new route took back, and the clock slew is the same ring_clk leaf
as in lane_route_5 (13 sinks over 58 um, the ring input registers on the
west edge, four lockup latches at the centre and a driver at 60 um), so it
does not come from the moves. The ECO now repairs setup to 8 ps, and a lane
leaf that has sinks both near its driver and farther than one cluster
diameter gets a buffer of its own for the far ones.

----------------
7. lane_route_7
----------------

lane_route_7 is the lane of signoff_4 (commit a7c0863), the first with the
per-word array mapping in synthesis (``rtl_check.rst``, section 4) and the
leaf split. The split took two ring_clk leaves, the one above and the
ring_out registers, whose leaf of nine sinks was a compact cluster on one
long wire. That delayed them, and nine ring_out ports missed output setup by
up to 13.3 ps at SS. The ECO's repair session then stopped:

.. code-block:: text

   Signal 11 received
    2# sta::Network::isTopLevelPort(sta::Pin const*) const
    3# rsz::Rebuffer::rebufferPin(sta::Pin const*)
    6# rsz::RepairSetup::repairSetup(sta::Pin const*)

It stopped the same way with the old 2 ps target, on the output port
endpoint ring_out_valid. The split now leaves a leaf whose sinks are all far,
and the ECO leaves output port endpoints to its report. Without a routed lane
the run built no top.

----------------
8. lane_route_8
----------------

lane_route_8 is the lane of the sign-off run signoff_5 (``make signoff`` from
a fresh clone of commit 2810035), with the per-word array mapping in
synthesis. Its ring_clk tree had no leaf with both near and far sinks, so
nothing was split. Detailed routing ended clean in 49 minutes and the ECO's
routing took 37, both beside scratch runs on the same machine. The ECO gave:

.. code-block:: text

   mode   corner check     before_ps  failing     after_ps  failing
   func   SS     setup        -10.45        8        -8.78        4
   func   FF     hold         -13.18        1         2.26        0
   shift  SS     setup         20.62        0       -35.70        3
   shift  SS     hold         -22.08        1        21.09        0

The four functional misses left are output ports toward the snapshot SRAM,
which this commit's ECO skipped (``lane_eco.rst``, section 6, for the repair
that followed). The shift setup miss was made by the ECO: its hold buffers
on the hop from ``scan_in[0]`` into ``u_engine.u_tap_line.entry[24]`` left
+2.7 ps of setup in the repair session's reading and -35.7 ps once routed
and extracted. The sign-off run gave:

.. code-block:: text

   FAIL  slack   output_setup/func/SS: -0.008777 ns, snap_wdata[16]$_SDFFE_PN0P_/QN to
                 snap_wdata[16]; 4 of 164 endpoints miss
                 setup/shift/SS: -0.035703 ns, scan_in[0] to
                 u_engine.u_tap_line.entry[24]$_SDFF_PP0_/SI; 3 of 4714 endpoints miss
   PASS  rtl     6 of 6 items passed, 1343 s
   SIGNOFF FAIL agave_lane (not signed off): 26 passed; failed: slack

Every other check passed, the rtl check among them: the per-word array
mapping closed the 989 differing next states of lane_route_4 and _5. The
clock slew and port skew misses of lane_route_5 and _6 are gone, and hold
passed everywhere (+1.6 ps, shift FF). The project's own lane checks were
not run on this lane.

----------------
9. lane_route_9
----------------

lane_route_9 is the lane of signoff_6 (``make signoff`` from a fresh clone of
commit 74109b4, moved to 31f245a and then 43e352c during the run; see
``signoff.rst``, section 7). Its synthesis, placement, tree and routes are
those of lane_route_8: the lane's flow did not change between the two
commits, and the placement, tree, global route and shift hold reports and
the ECO's reports before repair are byte for byte those of signoff_5 (compared
with cmp). Only the ECO
differs, with the hold repair that estimates each added buffer's nets and
keeps 8 ps of setup (``lane_eco.rst``, section 7). The ECO gave the same
table as the scratch run lane_eco_5, setup +1.09 ps (func, SS) and hold
+1.64 ps (shift, FF) at worst.

The sign-off run of ``make signoff`` failed only on the two pending rows of
the lane's slack misses of signoff_5, under which nothing failed any more:

.. code-block:: text

   FAIL  slack  30 of 32 items passed, 100 s
           fail pending/output_setup/func/SS: nothing fails under the pending row
                agave_lane:slack:output_setup/func/SS: remove the row
           fail pending/setup/shift/SS: nothing fails under the pending row
                agave_lane:slack:setup/shift/SS: remove the row
   SIGNOFF FAIL agave_lane (not signed off): 26 passed; failed: slack

The rows were removed (commit 43e352c) and the lane's sign-off run was
repeated on the same build, with the same command line as ``make
signoff-lane`` (``signoff run signoff/agave_lane.toml -j 6 --record``):

.. code-block:: text

   PASS  slack        30 of 30 items passed, 166 s
   PASS  rtl          6 of 6 items passed, 1590 s
   PASS  mutants      2 of 2 items passed, 1988 s
   SIGNOFF PASS agave_lane: 27 passed; not applicable: frozen, macros, antenna,
   rebuilt, levels, faults, record

Its figures are in ``signoff.csv``: setup +1.09 ps (func, SS; TT +37.6, FF
+58.9; shift +15.0, +66.4, +93.9), hold +1.64 ps (shift, FF; func +16.5,
+6.5, +2.2 at SS, TT, FF), core_clk arrival 237.9 ps at SS, clock slew 36.6
ps, IR drop 0.18 %, 32,187 placed cells, 4,691.2 um2 of cells in a
7,989.8 um2 die, no DRC violation. Both slack margins are thin: flat timing
at the top can read a lane's hold a few picoseconds worse than the lane's
own run, which the project's flat check decides.

The project's lane checks were run on the same build (``make -k measure-lane
check-scan-lane check-reset-lane``, 22:35 UTC) and all passed:

.. code-block:: text

   lane_hold_area_pct                  3.09  <8.0    PASS
   lane_slvt_pct                      10.64  <=32.0  PASS
   lane_utilization_pct               62.07  >=58.0  PASS
   lane_func_SS_core_clk_insertion_ps 224.0  <=350   PASS
   lane_func_SS_core_clk_skew_ps       34.9  <=80    PASS
   lane_func_TT_core_clk_skew_ps       25.6  <=80    PASS
   lane_func_FF_core_clk_skew_ps       20.5  <=80    PASS
   lane_func_SS_rx_clk_insertion_ps    89.9  <=350   PASS
   lane_func_SS_rx_clk_skew_ps          3.6  <=80    PASS

The eight chains shift 581 or 582 flops each through two or three lockup
latches, and no control output is unknown after the minimum resets. The
core_clk skew of 130.7 ps at SS on lane_route_5 is gone with the moved port
registers.
