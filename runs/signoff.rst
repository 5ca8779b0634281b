==================
Sign-off runs
==================

-----------------
1. signoff_1
-----------------

``make signoff`` was run from a fresh clone of commit c3a593a with an empty
build folder (started 04:10 UTC). It built the lane (lane_route_4) in 52
minutes to GDS and signed it off beside the top's flow. The lane's run ended:

.. code-block:: text

   SIGNOFF FAIL agave_lane (not signed off): 24 passed; failed: slack, clocks; open: rtl

The misses are given in ``lane_route.rst``, section 4. The top (top_route_5)
reached detailed routing after 62 minutes. Its first detailed route was
stopped by the kernel when the machine ran out of memory with two other
routing runs beside it (exit 137), and ``make`` started it again in the run's
second phase. At the time of writing it was still in detailed routing, at
1,788 violations after its seventeenth iteration, so the top's sign-off and
the project's checks of this run had not run. Its global route had kept 628
overflows at the keep-out's corners (``top_route.rst``, section 5).

-----------------
2. signoff_2
-----------------

``make signoff`` was run from a fresh clone of commit 0e5cd16 with an empty
build folder (started 06:12 UTC): the lane's capped port register moves, the
cut of the last lane's scan hop in the functional constraints, the timing ECO
stage and the shortened bench. The lane (lane_route_5) reached GDS through
the ECO in 76 minutes. Its top was stopped at the power grid stage by hand,
because that commit's top flow would have repeated top_route_5's congestion,
and the machine's memory could not hold a third top route. The lane's own
sign-off run was cut short by the same stop after its IR check, and was run
again in full in the same clone with ``make signoff-lane``:

.. code-block:: text

   SIGNOFF FAIL agave_lane (not signed off): 23 passed; failed: slack, clocks,
   electrical; open: rtl

Setup and hold passed in every mode and corner (setup +0.2 ps, hold
+4.8 ps). The slack check failed only on three rows of ``signoff/pending``
that had nothing under them any more. The other misses are given in
``lane_route.rst``, section 5.

-----------------
3. Release run
-----------------

``signoff run signoff/agave_lane.toml --release -j 4`` was run on the lane
of signoff_2 (lane_route_5) in its clone, and took 37 minutes:

.. code-block:: text

   SIGNOFF FAIL agave_lane (not signed off): 24 passed; failed: rtl, slack,
   clocks, electrical

Under the release bars nothing may be open, so the rtl row fails instead of
standing open. The other failures are those of the sign-off run above. The
figure record check passed (20 of 20). No release run of the top was made,
since neither sign-off run gave a routed top. Release 1.0 is therefore
recorded as not signed off.

-----------------
4. signoff_3
-----------------

``make signoff`` was run from a fresh clone of commit 0ad08d3 with an empty
build folder (started 10:59 UTC). The lane (lane_route_6) reached GDS through
the ECO in 58 minutes, and its sign-off run ended:

.. code-block:: text

   SIGNOFF FAIL agave_lane (not signed off): 23 passed; failed: slack, clocks,
   electrical; open: rtl

The misses are given in ``lane_route.rst``, section 6. The top (top_route_7)
reached detailed routing at 12:30 with 2,223 overflows left by global
routing, and was stopped by hand at 12:54 after its first iteration (28,540
violations, ``top_route.rst``, section 7). The top's sign-off and the
project's checks did not run.

A second run, from commit 8f742b4 (the per-word array mapping in synthesis),
was started at 11:49 and stopped by hand at 12:40 in the lane's detailed
routing, because its lane would have kept both misses of lane_route_6.

-----------------
5. signoff_4
-----------------

``make signoff`` was run from a fresh clone of commit a7c0863 (started 12:41
UTC), with the per-word array mapping, the lane leaf split and the ECO's
8 ps setup target. The lane's ECO stopped with signal 11 at 13:24, twice
(``lane_route.rst``, section 7), so neither level reached GDS and no sign-off
run was made. Every project check failed on its missing inputs.

-----------------
6. signoff_5
-----------------

``make signoff`` was run from a fresh clone of commit 2810035 (started 14:50
UTC). The lane (lane_route_8) reached GDS through the ECO at 16:30, slowed by
scratch runs beside it, and its sign-off run started then. Its top was
stopped by hand in placement, since commit d10bd64 had changed the top's
floorplan after this run began and the lane's sign-off needed the cores. The
lane's run ended:

.. code-block:: text

   SIGNOFF FAIL agave_lane (not signed off): 26 passed; failed: slack

Its figures are in ``runs/signoff.csv``, and the two slack misses are given
in ``lane_route.rst``, section 8. The run was stopped by hand after the
lane's sign-off, so the project's checks did not run.

-----------------
7. signoff_6
-----------------

``make signoff`` was run from a fresh clone of commit 74109b4 with an empty
build folder (started 18:45 UTC). A scratch run of the top's ECO on a routed
top of the same flow then stopped with signal 11 in its slew repair, which
this commit's top would have met too. While the lane was in its ECO's
routing, before the top had reached any stage that the change touches, the
clone was moved to commit 31f245a (the ECO's slew repair builds equivalent
cells first and passes over macro drivers) and left running; the lane's ECO
repair sessions had already run, and had no slew repair to make. No stamp was
copied and no stage was skipped: every stage ran once in this build folder.

The lane (lane_route_9, ``lane_route.rst``, section 9) reached GDS at 20:44,
and its sign-off run failed only on the two pending rows of signoff_5's slack
misses, which nothing failed under any more. Those rows were removed in
commit 43e352c, the clone was moved to it, and the lane's sign-off run was
repeated on the same build with the same command line:

.. code-block:: text

   SIGNOFF PASS agave_lane: 27 passed; not applicable: frozen, macros, antenna,
   rebuilt, levels, faults, record

This is the first SIGNOFF PASS of agave_lane. The lane rows of
``signoff.csv`` are this run's.

The top (top_route_8, ``top_route.rst``, section 11) was routed without a
violation in 64 minutes and reached the end of its ECO's incremental route at
23:00 UTC with one Metal Spacing violation on M6, and was stopped by hand there:
the top did not reach its final database, GDS, sign-off run and
the project's top and flat checks, so signoff_6 has no top verdict. A
release run of the lane (``signoff run --release``) was refused when given
together with ``--record`` (SIGNOFF ERROR: the record is written in a run of
its own) and was not run again, since the release needs the top as well.

-----------------
8. signoff_7
-----------------

``make signoff`` was run from a fresh clone of commit 680cd51 with an empty
build folder (started 23:58 UTC, ended 03:59 UTC). The clone was not moved
during the run, no stamp was copied and no stage was skipped. An earlier
start of the same run from commit 2590ac0 was stopped by hand during the
lane's detailed route, before the top had run any stage, because the top's
stage inputs were about to change; that build was deleted.

The lane (lane_route_10) repeats lane_route_9: the same ECO repair report
and the same recorded figures. Its sign-off run:

.. code-block:: text

   SIGNOFF PASS agave_lane: 27 passed; not applicable: frozen, macros, antenna,
   rebuilt, levels, faults, record

The top (top_route_9, ``top_route.rst``, section 14):

.. code-block:: text

   FAIL  drc          3 of 5 items passed, 2064 s
           fail rule/M6.W.3: 4 of 'M6 vertical width may not be an even integer
           multiple of its minimum width' at (177.12, 117.78) in agave_top, ...
           fail rule/M7.W.3: 2 of 'M7 horizontal width may not be an even
           integer multiple of its minimum width' at (176.59, 118.06) ...
           note: the deck ran on 226 of the die's 1128 windows
   FAIL  electrical   7 of 13 items passed
           fail slew/func/SS: 33 pins over; worst place5129/A 0.3505 ns (at most 0.32)
   SIGNOFF FAIL agave_top (not signed off): 27 passed; failed: drc, electrical;
   not applicable: frozen, antenna, rebuilt, faults, record

Every other check passed, among them slack (setup +57.2 ps, hold +0.05 ps at
worst over both modes and three corners), clocks (clock slew 38.2 ps at TT),
routing, lvs, equiv, rtl, structure, crossings, levels and goals. The record
wrote the top rows of ``signoff.csv``.

The project's checks (``make checks``, same build):

- lane: all pass (insertion 224.0 / 163.1 / 129.5 ps, skew 34.9 / 25.6 /
  20.5 ps at SS / TT / FF; hold buffers 3.09 %, SLVT 10.64 %, utilization
  62.07 %).
- top: hold buffers 8.22 %, top SLVT 6.01 %, chip SLVT 10.21 %, channels
  9.98 to 10.03 um with no logic: all pass.
- flat: every figure passes but functional hold at SS, -4.6 ps (total
  -26.0 ps) on seven ring_out registers behind lane 7, which the top's own
  timing with the lane views read at +3.8 ps. Setup +7.3 ps at SS; core_clk
  insertion from the top root 478.9 / 361.5 / 296.7 ps; skew across the
  levels 81.4 / 64.0 / 54.8 ps; offsets of the SRAM, bank, launch and top
  groups -100.6, -1.3, +3.4 and -8.0 ps; shift hold +16.1 / +6.3 / +0.0 ps;
  no driver without parasitics.
- scan: 8 chains of 5,239 to 5,248 flops shift at the top (lanes 0 to 7,
  then the top's segment of 591 flops in chain 0), 8 chains of 581 to 582
  in the lane: pass.
- reset: four-state simulation of both levels: pass.

``make signoff`` exited with status 2, on the top's sign-off run and the
flat figure. The lane's release run on the same build (``signoff run
signoff/agave_lane.toml --release``, own output folder) gave SIGNOFF PASS
agave_lane: 28 passed, the record check among them. No release run of the
top was made, since it fails; release 1.0 is therefore not made.

-----------------
9. signoff_8
-----------------

``make signoff`` was run from a fresh clone of commit d74374b with an empty
build folder (started 05:26 UTC, ended 08:03 UTC). The clone was not moved
during the run, no stamp was copied and no stage was skipped. Commit d74374b
is 7755659 and 14324a5 (the top's trunk rule at minimum width, the ECO's
slew split and its hold margin behind the lanes) with the top's rows taken
off the pending list.

The lane (lane_route_11) repeats lane_route_10: every recorded figure is the
same but the simulator's time. Its sign-off run:

.. code-block:: text

   SIGNOFF PASS agave_lane: 27 passed; not applicable: frozen, macros, antenna,
   rebuilt, levels, faults, record

The lane's release run on the same build (``signoff run
signoff/agave_lane.toml --release``, own output folder):

.. code-block:: text

   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS agave_lane: 28 passed; not applicable: frozen, macros, antenna,
   rebuilt, levels, faults

The top (top_route_10, ``top_route.rst``, section 16) routed with no
violation, but its ECO's detailed route stopped on DRT-1231 and the retry
could not read the router's message, so the top has no final database,
GDS or sign-off run in signoff_8; ``make`` ran the top's ECO a second time
in its second phase, which stopped the same way. The project's checks then
passed on the lane (the same figures as signoff_7) and failed on the top and
flat, for want of the top's netlist. ``make signoff`` exited with status 1.

The retry's fix (commit 0c6bf1a) was tried on a copy of this build,
top_route_10_retry (``top_route.rst``, section 17), not in a clean run.

-----------------
10. signoff_9
-----------------

``make signoff`` was run from a fresh clone of commit cfa4646 with an empty
build folder (started 11:15 UTC). The clone was not moved during the run,
no stamp was copied and no stage was skipped. Commit cfa4646 is 1fa9e61 (the
ECO's slew split off clock nets) with the SRAM groups on a clock trunk of
their own (``top_route.rst``, section 18).

The lane (lane_route_12) repeats lane_route_11: its recorded figures are
the same, and its record left ``signoff.csv`` unchanged. Detailed route
3,653 s and the ECO's route 1,925 s (16 cells changed), with other runs
beside it. Its sign-off run:

.. code-block:: text

   SIGNOFF PASS agave_lane: 27 passed; not applicable: frozen, macros, antenna,
   rebuilt, levels, faults, record

The lane's release run on the same build (``signoff run
signoff/agave_lane.toml --release``, own output folder, started after the
lane's sign-off run, beside the top's flow):

.. code-block:: text

   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS agave_lane: 28 passed; not applicable: frozen, macros, antenna,
   rebuilt, levels, faults

The top (top_route_11, ``top_route.rst``, section 19) routed with no
violation and its ECO's route ended clean with no DRT-1231. Its sign-off run
failed electrical on one pin:

.. code-block:: text

   FAIL  electrical   7 of 13 items passed, 278 s
           fail slew/func/SS: 1 pins over; worst slew_eco_39_10918/A 0.4276 ns (at most 0.32)
           fail slew/func/TT: 1 pins over; worst slew_eco_39_10918/A 0.4202 ns (at most 0.32)
           fail slew/func/FF: 1 pins over; worst slew_eco_39_10918/A 0.4173 ns (at most 0.32)

and the same pin in shift. Every check that had ended by then passed (lock,
size, structure, design, equiv, grid, parasitics, slack, placement,
crossings, corners, coverage, rtl, bench, gatesim, macros, power, clocks,
constrained, exceptions, sdc, lvs, routing, ir, mutants). The cause is in
the ECO's slew split: the net from ``wire6459`` (a BUFx12f in the channel
east of lane 5) to ``out4_i[15]`` (308.3 ps in the ECO's reading of the
routed top, under the limit and over the split's 85 %) has one load, so
the split put its buffer at the midpoint of driver and load, which lies on
lane 5; legalization moved it 43 um north, to the strip above the lane,
and its input wire grew longer than the net it was to split. The run was
stopped at 14:57 UTC, before drc, levels and the project's checks had
ended, and commit f412fc0 makes the split leave every group whose buffer
would stand on a lane or an SRAM.

Commit f412fc0 was pulled into the same clone and ``make signoff`` was run
again there (started 15:00 UTC). The content stamps of every stage before
the top's ECO were unchanged, so it ran the lane's sign-off again, the
top's ECO and every stage after it (top_route_12, ``top_route.rst``,
section 20), the top's sign-off and the project's checks. This is the run
of record. It is not a clean run from an empty build with one commit: the
lane and the top up to its routed database come from the first pass of
commit cfa4646, whose flow files for those stages are the same in
f412fc0.

.. code-block:: text

   SIGNOFF PASS agave_lane: 27 passed; not applicable: frozen, macros, antenna,
   rebuilt, levels, faults, record
   SIGNOFF PASS agave_top: 29 passed; not applicable: frozen, antenna, rebuilt,
   faults, record

The top's figures: setup +105.11 ps at SS (``u_reference_channel_0``'s FIFO
read pointer to ``lane_ref_data[4]``); hold +11.75 / +8.08 / +2.01 ps at SS
/ TT / FF in both modes; clock slew 39.6 ps at TT; worst slew 316.0 ps at SS
(``out7_q[23]$_DFF_P_/D``); IR drop 1.29 % on VDD and 1.31 % on VSS; power
156.4 mW at TT with each lane at its own run's 10.35 mW; drc passed on 226
of the die's 1,128 windows; levels passed on the lane's run of the same
build; die 107,483 um2 against the goal of 107,500 um2. Its record wrote
the top's rows of ``signoff.csv``; the lane's rows were unchanged.

The project's checks (``make checks``) passed every figure: lane hold
buffers 3.09 %, top 7.43 %; SLVT 10.64 % lane, 6.07 % top, 10.22 % chip;
channels 9.98 to 10.03 um with no logic; flat timing with every lane's
SPEF, no driver without parasitics: setup +7.3 ps at SS, functional hold
+11.8 / +8.1 / +2.0 ps and shift hold +11.8 / +8.1 / +2.0 ps at SS / TT / FF,
core_clk insertion from the top root 480.4 / 362.8 / 297.9 ps, skew across
the levels 82.3 / 64.6 / 55.2 ps, group offsets at SS: SRAM -133.9 ps
(window -160 to -100), bank +3.9, launch +3.4, top -8.1 ps; scan: 8
chains of 5,239 to 5,248 flops shift at the top and 8 lane chains of 581
or 582 flops in the lane; reset: the four-state simulations pass at both
levels; the top's floorplan check: 22 passed. ``make signoff`` ended with
status 0 at 16:32 UTC.

The release runs on the same build, each with its own output folder and no
``--record`` (``signoff run signoff/agave_lane.toml --release`` after the
first pass, ``signoff run signoff/agave_top.toml --release`` after the
second pass's top sign-off, beside the project's checks and ``make
handoff``):

.. code-block:: text

   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS agave_lane: 28 passed; not applicable: frozen, macros, antenna,
   rebuilt, levels, faults

.. code-block:: text

   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS agave_top: 30 passed; not applicable: frozen, antenna, rebuilt,
   faults

Release 1.0 is recorded on these two runs.

The lane's release run judged the first pass's lane, which the second
pass did not change (its sign-off run of the second pass recorded the same
figures). ``make handoff`` and ``make pictures`` followed on the same build
(handoff_3, ``handoff.rst``, section 3).

-----------------
11. signoff_10
-----------------

``make signoff`` was run from a fresh clone of commit f299c92 (the release
commit of signoff_9) with an empty build folder, started 17:08 UTC, to
repeat signoff_9 in one clean run.

The lane (lane_route_13) repeats lane_route_12 bit for bit: its final DEF
is identical to signoff_9's. Its sign-off run and its release run on the
same build (own output folder, no ``--record``):

.. code-block:: text

   SIGNOFF PASS agave_lane: 27 passed; not applicable: frozen, macros, antenna,
   rebuilt, levels, faults, record
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS agave_lane: 28 passed; not applicable: frozen, macros, antenna,
   rebuilt, levels, faults

The top (top_route_13, ``top_route.rst``, section 21) did not repeat
signoff_9's, since the fence groups took their members in address order.
Its sign-off run failed two checks:

.. code-block:: text

   FAIL  electrical   11 of 13 items passed, 284 s
           fail slew/func/SS: 1 pins over; worst out7_i[15]$_DFF_P_/D 0.3326 ns (at most 0.32)
           fail slew/shift/SS: 1 pins over; worst out7_i[15]$_DFF_P_/D 0.3326 ns (at most 0.32)
   FAIL  slack        35 of 36 items passed, 285 s
           fail hold/func/FF: -2.1e-05 ns (at least 0), txref_i[11] to txref_data_port[11]$_DFF_P_/D; 1 of 11260 endpoints miss, by 2.1e-05 ns in all

Setup was +58.2 ps at SS. Every other check that had ended passed (lock,
size, structure, crossings, design, equiv, bench, grid, placement,
parasitics, corners, coverage, power, clocks, constrained, exceptions,
sdc, lvs, rtl, gatesim, routing, macros, ir). The run was stopped at 19:58
UTC, before mutants, drc and levels had ended and before the project's
checks, and commits 35aa5b6 (fence members by name) and b95c3ab (the ECO's
hold guard and the corner split of single loads) followed.

Both commits were pulled into the same clone and ``make signoff`` was run
again there (started 19:59 UTC). The content stamp of the top's floorplan
had changed, so the top was built again from its floorplan (top_route_14,
``top_route.rst``, section 22) on the first pass's lane, whose stages were
unchanged; the lane's sign-off ran again. This is the run of record. It is
not a clean run from an empty build with one commit: the lane and the top's
synthesis and views come from the first pass of commit f299c92, whose flow
files for those stages are the same in b95c3ab.

.. code-block:: text

   SIGNOFF PASS agave_lane: 27 passed; not applicable: frozen, macros, antenna,
   rebuilt, levels, faults, record
   SIGNOFF PASS agave_top: 29 passed; not applicable: frozen, antenna, rebuilt,
   faults, record

The top's figures: setup +72.5 ps at SS; hold +10.49 / +7.59 / +2.36 ps at
SS / TT / FF in both modes; clock slew 37.0 ps at TT; worst slew 314.1 ps
at SS (``_34151_/Y``); IR drop 1.32 % on the worse rail; power 156.4 mW at
TT with each lane at its own run's 10.35 mW; drc passed on 226 of the
die's 1,128 windows; levels passed on the lane's run of the same build;
die 107,483 um2 against the goal of 107,500 um2. Its record wrote the top's
rows of ``signoff.csv``; the lane's rows were unchanged.

The project's checks (``make checks``) passed every figure: lane hold
buffers 3.09 %, top 7.44 %; SLVT 10.64 % lane, 6.07 % top, 10.22 % chip;
channels 9.98 to 10.03 um with no logic; flat timing with every lane's
SPEF, no driver without parasitics: setup +7.3 ps at SS, functional hold
+10.5 / +7.6 / +2.4 ps and shift hold +10.5 / +7.6 / +2.4 ps at SS / TT /
FF, core_clk insertion from the top root 478.9 / 361.5 / 296.8 ps, skew
across the levels 80.1 / 62.8 / 53.6 ps, group offsets at SS: SRAM -135.4
ps (window -160 to -100), bank +3.6, launch +3.4, top -8.1 ps; scan: 8
chains of 5,239 to 5,248 flops shift at the top and 8 lane chains of 581
or 582 flops in the lane; reset: the four-state simulations pass at both
levels; the top's floorplan check: 22 passed. ``make signoff`` ended with
status 0 at 22:05 UTC.

The release runs on the same build, each with its own output folder and no
``--record`` (``signoff run signoff/agave_lane.toml --release`` after the
first pass's lane sign-off, ``signoff run signoff/agave_top.toml
--release`` after the second pass's top sign-off, beside the project's
checks and ``make handoff``):

.. code-block:: text

   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS agave_lane: 28 passed; not applicable: frozen, macros, antenna,
   rebuilt, levels, faults

.. code-block:: text

   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS agave_top: 30 passed; not applicable: frozen, antenna, rebuilt,
   faults

Release 1.1 is recorded on these two runs. The lane's release run judged
the first pass's lane, which the second pass did not change (its sign-off
run of the second pass recorded the same figures). ``make handoff`` and
``make pictures`` followed on the same build (handoff_4, ``handoff.rst``,
section 4).

-----------------
12. signoff_11
-----------------

``make signoff`` was run from a fresh clone of commit 74063c8 with an empty
build folder (started 22:44 UTC, ended with status 0 at 02:14 UTC), once,
with no flow file changed during the run, no ``make -o`` and no copied
stamp. This is the run of record: one clean ``make signoff``.

Both levels repeat signoff_10 bit for bit. The lane (lane_route_14) has the
final DEF of lane_route_13, and the top (top_route_15) the final DEF of
top_route_14 (the same MD5 sum); every stage log of both levels up to the
detailed route, and every ECO log of the top up to its route, equals
signoff_10's once run times are left out. The top's ECO route stopped on
DRT-1231 at the same pin as in top_route_14, and the scripted retry routed
clean in 1,209 s. Stage times: lane detailed route 2,319 s and ECO route
1,665 s; top detailed route 1,748 s. The lane's views were written at
00:03 UTC and the top's final database at 01:18 UTC.

.. code-block:: text

   SIGNOFF PASS agave_lane: 27 passed; not applicable: frozen, macros, antenna,
   rebuilt, levels, faults, record
   SIGNOFF PASS agave_top: 29 passed; not applicable: frozen, antenna, rebuilt,
   faults, record

The recorded figures equal signoff_10's: the recording runs rewrote
``signoff.csv`` with the same content. The top: setup +72.5 ps at SS; hold
+10.49 / +7.59 / +2.36 ps at SS / TT / FF in both modes; worst slew 314.1
ps at SS; IR drop 1.32 %; power 156.42 mW; 18,976 timed endpoints. The
lane: setup +1.09 ps, hold +1.64 ps, power 10.345 mW. The project's checks
(``make checks``) passed; their measure and flat reports equal
signoff_10's line for line, and the scan and reset reports differ from
them in run times only: lane hold buffers 3.09 %, top
7.44 %; SLVT 10.64 % lane, 6.07 % top, 10.22 % chip; lane utilization
62.07 %; channels 9.98 to 10.03 um with no logic; flat setup +7.3 ps at
SS, flat hold +10.5 / +7.6 / +2.4 ps at SS / TT / FF in both modes, every
driver annotated; core_clk insertion from the top root 478.9 / 361.5 /
296.8 ps; skew across the levels 80.1 / 62.8 / 53.6 ps; group offsets at
SS: SRAM -135.4, bank +3.6, launch +3.4, top -8.1 ps; the scan shift
simulations (8 lane chains of 581 or 582 flops, 8 top chains of 5,239 to
5,248 flops), the four-state reset simulations and the top's floorplan
check pass.

The release runs on the same build, each with its own output folder and no
``--record`` (the lane's after the lane's sign-off run had ended, the top's
after the top's, beside the project's checks and ``make handoff``):

.. code-block:: text

   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS agave_lane: 28 passed; not applicable: frozen, macros, antenna,
   rebuilt, levels, faults

.. code-block:: text

   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS agave_top: 30 passed; not applicable: frozen, antenna, rebuilt,
   faults

Release 1.2 is recorded on these two runs. ``make handoff`` (handoff_5,
``handoff.rst``, section 5) and ``make pictures`` followed on the same
build; both routed pictures equal the committed ones.

-----------------------------
13. ECO 1 (release 1.3)
-----------------------------

ECO 1's levels were built on signoff_11's build by the committed rules
(``eco1_layout.rst``): ``make eco1-lane`` (eco1_lane_3) and ``make
eco1-top`` (eco1_top_1), then ``make signoff-lane-eco1`` and ``make
signoff-top-eco1``, each recording its figures in ``runs/signoff.csv``
under its configuration's name. The release 1.2 rows are unchanged.

The lane's first sign-off run failed power and ir: the configuration named
the workload by its plusargs, and the testbench's run is named
``test=workload,cases=cases`` since the patched testbench takes the case
folder as a plusarg. The configurations now name the run, and the lane's
run was made again in full:

.. code-block:: text

   PASS  frozen       7 of 7 items passed, 116 s
           note: placement: frozen.except allows 128 changes
   OPEN  goals        4 of 5 items passed, 0 s
           fail nets_rerouted: 677 (at most 640) [open: ...]
   SIGNOFF OPEN agave_lane_eco1 (not signed off): 27 passed; open: goals;
   not applicable: macros, antenna, rebuilt, levels, faults, record

Every other check passed, equiv and rtl against the patched design among
them. The lane's figures: setup +0.97 ps at SS (release 1.2: +1.09), hold
+16.73 / +6.44 / +2.31 ps in func and +21.04 / +7.16 / +1.69 ps in shift
at SS / TT / FF, worst slew 271.4 ps at FF, power 10.350 mW, IR drop
0.184 %, cells added 228, removed 128, resized 0, moved 0.

The top's first sign-off run stopped the frozen check, since its table
started from a copy of the final database itself:

.. code-block:: text

   ERROR frozen       0 of 1 items passed, 21 s
           error run: frozen.start is the final layout itself

It was stopped during drc, the table now starts from the release top's
``final.def``, and the run was made again in full:

.. code-block:: text

   PASS  frozen       7 of 7 items passed, 228 s
   OPEN  levels       0 of 1 items passed, 0 s
           fail agave_lane: build/signoff/agave_lane_eco1/report.json says OPEN [open: listed at the block's level]
   PASS  goals        8 of 8 items passed, 0 s
   SIGNOFF OPEN agave_top_eco1 (not signed off): 29 passed; open: levels;
   not applicable: antenna, rebuilt, faults, record

The top's setup, hold, slew and IR figures are release 1.2's, and its
power is 156.46 mW. ``make checks-eco1`` passed every figure on the ECO's
design: flat setup +7.3 ps at SS, flat hold +10.5 / +7.6 / +2.4 ps in both
modes at SS / TT / FF, core_clk insertion from the top root 478.9 / 361.5 /
296.8 ps, skew across the levels 80.0 / 62.6 / 53.5 ps, group offsets at
SS: SRAM -135.5, bank +3.4, launch +3.3, top -8.3 ps; lane hold buffers
3.08 %, top 7.44 %; SLVT 10.88 % lane, 10.44 % chip; the scan shift and
four-state reset simulations of both ECO netlists.

The lane's release run, in its own output folder after the lane's
sign-off run:

.. code-block:: text

   FAIL  goals        4 of 5 items passed, 0 s
           fail nets_rerouted: 677 (at most 640) [open: ...]
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF FAIL agave_lane_eco1 (not signed off): 28 passed; failed: goals;
   not applicable: macros, antenna, rebuilt, levels, faults

The top's release run, in its own output folder after the top's sign-off
run, beside ``make checks-eco1`` and ``make handoff-eco1``:

.. code-block:: text

   FAIL  levels       0 of 1 items passed, 0 s
           fail agave_lane: build/signoff/agave_lane_eco1/report.json says OPEN [open: listed at the block's level]
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF FAIL agave_top_eco1 (not signed off): 30 passed; failed: levels;
   not applicable: antenna, rebuilt, faults

Release 1.3 is therefore not signed off.

-----------------------------------------
14. signoff_12 and a rebuilt release
-----------------------------------------

signoff_12 was ``make signoff`` from a fresh clone of commit 9f70db6 with
an empty build folder (started 14:00 UTC on 2026-12-26). Its release
levels repeated signoff_11 bit for bit: the final DEFs of the lane and the
top have signoff_11's MD5 sums (057c27bd... and 5cf68cde...), and the
sign-off runs gave SIGNOFF PASS agave_lane (27 passed) and SIGNOFF PASS
agave_top (29 passed). Their reports were lost with the build folder
(below), so only these figures, read during the run, are given here.

Its ECO part used the release routing of that commit, whose result
eco1_lane_3 had already given. The lane's ECO sign-off run was stopped by
a process kill aimed at another run (make reported Error 143), and the
machine was restarted before the later steps ended; the build folder was
lost with it. signoff_12 therefore records only that release 1.2's levels
build again to the same layouts from a fresh clone.

On a new build folder the release lane and top were built once more, by
``make top`` with the rules of commit 19f4e7a (the release's rules are
those of release 1.2), for eco1_lane_6 (``eco1_layout.rst``, section 2.2).
Their final DEFs again have the MD5 sums above. No sign-off run was made
on that build.

--------------------------------------------------------------
15. signoff_13 and signoff_14, first layouts after release 1.2
--------------------------------------------------------------

signoff_13 is ``make signoff`` from a fresh clone of commit b939aef with an
empty build folder (started 14:21 UTC on 2026-12-27), the first layout of
the sources after release 1.2: ECO 1's detector rule, the ring node's held
read word, the rounded LMS step with 18-bit filter coefficients, the held
loads at TAPS 15 and 16, the grown lane core, the shift hold repair with the
Liberty copy and the timing ECO's EST-0104 fix. signoff_14 is the same from
a fresh clone of commit da06ec9 (started 15:28 UTC), which adds the residual
monitor's half-LSB scaling and the fixes of the review of these changes
(``doc/design_review.rst``, S6 to S13). The ba07e23 build is ``make lane``
of ECO 1's rule alone on release 1.2's sources and flow, built for the work
on the project's checks. Its lane's timing ECO stopped with EST-0104, whose
fix (commit bb31eb4) it then took.

The lane's figures before its timing ECO are given in the following table,
from the flow's reports (worst slack in ps at SS, and in shift hold at FF as
well).

==========================  ============  ============  ============
Figure                      ba07e23       signoff_13    signoff_14
==========================  ============  ============  ============
cells with scan flops       4,425.4 um2   4,597.9 um2   4,578.8 um2
starting utilization        58.2 %        58.3 %        58.0 %
setup, placement            -24.8         -27.1         -22.4
setup, clock tree           -14.1         -1.1          -14.9
setup, global route         -1.6          -17.6         -2.5
detailed route              4,594 s       4,295 s       3,756 s
func setup, routed          -2.00 (4)     -28.50 (45)   -6.32 (2)
func hold, routed           -18.55        +26.35        -23.03
shift setup, routed         +3.39         -10.64        -1.16
shift hold, routed, SS      -51.02        +26.35        +19.34
shift hold, routed, FF      -33.48        +8.78         +4.44
==========================  ============  ============  ============

The shift hold repair of the ba07e23 build read the stock Liberty, so the
scan inputs behind clock gates reached the routed lane with up to 51 ps of
hold missing (``u_engine.u_coefficient_bank.coefficient_q[156]`` from
``scan_in[0]``), which the timing ECO then had to mend. With the Liberty copy
both later runs reached routing with shift hold met. signoff_13's 45
functional setup failures at SS are input port paths (``ref_data``,
``snap_rdata``, ``dly_rdata``) through the hold buffers in front of their
flops, and one path of the filter multiplier::

    setup  SS    -28.50  ref_data_q[21]$_DFF_P_/D from ref_data[21]
    setup  SS    -16.49  snap_rdata_q[11]$_DFF_P_/D from snap_rdata[11]
    setup  SS     -2.20  u_engine.u_filter_multiplier.qq_high[23]$_DFF_P_/D from u_engine.filter_b_q[11]$_DFF_P_/QN

The timing ECO of commit b939aef mended the port paths with
``repair_setup_pin``, which sped up their hold buffers and broke hold (for
``snap_rdata_q[11]``, setup from -16.49 to +83.31 ps and hold to -23.42 ps).
Commit 89234e8 steps such paths up cell by cell with hold held at the
level's margin, after every call of the resizer, which stops with EST-0104
once a cell has been replaced in the session. On signoff_13's routed lane
its repair session ended every port path at +8.1 to +13.5 ps of setup and
+15.6 to +21.4 ps of hold. The filter multiplier path stayed at -3.06 ps: a
``BUFx2`` drives 22 partial-product loads of ``filter_b_q[11]`` with 150 ps
of delay, and the 18-bit filter widened that fanout.

signoff_13's ECO route stopped on DRT-1231 (``u_ring_node.read_data[15]``,
a pin without an access point), and the scripted retry, with that net's
wires removed, stopped on DRT-1231 at another pin after 2,211 s::

    [ERROR DRT-1231] Pin u_engine.u_tap_line.entry\[219\]$_SDFF_PP0_/D does not have access point

The lane therefore had no final database. ``make signoff`` of commit b939aef
then went on to its second step, which ran the project's checks beside the
top's rule and rebuilt the lane's ECO twice side by side, so the run was
stopped by hand at 17:03 UTC. Commit f61f4b6 runs the checks after the
top's sign-off run, and commit b2b6282 adds a second retry with the wires of
every net named so far removed; that retry has not yet run. signoff_14's timing ECO ran with the script of commit 89234e8,
copied into its clone before the stage began, so it is not a clean run. Its
repair session mended every failing endpoint by its own estimate but left
16 of 19 slew violations at SS. Its ECO route was still running (186
violations after its first optimization iteration) when work stopped, so signoff_14
gave no final lane either.

------------------------------------------------
16. signoff_15, the layout of the mended sources
------------------------------------------------

signoff_15 is ``make signoff`` from a fresh clone of commit a63e68f with an
empty build folder (started 17:47 UTC on 2026-12-27), with no flow file
changed during its first pass. Its lane (lane_route_18) repeats signoff_14's
lane bit for bit up to the timing ECO: ``7_route.odb`` and
``7_eco_placed.odb`` have signoff_14's MD5 sums, and the ECO's repair
reports are the same. Stage times: placement 144 s, detailed route 3,301 s,
ECO repair 133 s, ECO route 2,497 s with no DRT-1231 (four optimization
iterations, 320, 186, 188 and 6 violations, then 0).

The ECO route of signoff_14's lane, which was still running when work
stopped, was run again to its end in a scratch clone of the same commit
from signoff_14's ``7_eco_placed.odb`` (eco_route_trial_1). It gave the same
``7_eco.odb`` as signoff_15 (the same MD5 sum), 55 minutes ahead of it.

The lane's timing ECO, from its report (worst slack in ps from the flow's
extraction, failing endpoints in brackets):

.. code-block:: text

   26 cells changed, 41 nets routed again.
   mode   corner check     before_ps  failing     after_ps  failing
   func   FF     hold         -18.67        8         2.99        0
   func   SS     setup         -6.32        2         3.19        0
   func   SS     hold         -23.03        5        18.08        0
   func   TT     hold         -20.28        7         5.83        0
   shift  SS     setup         -1.16        1         2.29        0
   shift  FF     hold           4.44        0         4.66        0

The slew count that the repair session gives after its repair (16 of 19
at SS) uses placement estimates on the nets that it changed. Read from the
extracted parasitics of the ECO's result, no pin is over the limit at any
corner, and the sign-off run gives 305.0 ps at FF as the worst (the 19
violations before the repair, up to 342.1 ps at FF, were the loads of one
``BUFx10`` with 98 partial-product loads, which the repair made a
``BUFx16f``).

The lane's sign-off run:

.. code-block:: text

   PASS  slack        30 of 30 items passed, 104 s
   PASS  electrical   13 of 13 items passed, 103 s
   PASS  mutants      2 of 2 items passed, 1750 s
   SIGNOFF PASS agave_lane: 27 passed; not applicable: frozen, macros, antenna,
   rebuilt, levels, faults, record

Its figures: setup +3.19 ps in func and +2.29 ps in shift at SS
(``scan_in[2]`` to ``dly_wdata[11]``); hold +18.08 / +5.83 / +2.99 ps in
func and +19.52 / +9.86 / +4.66 ps in shift at SS / TT / FF; worst slew
305.0 ps at FF; clock slew 37.5 ps at TT; IR drop 0.27 %; power 10.70 mW;
cell area 4,820.3 um2 and 61.5 % utilization; 14,379 timed endpoints.
The mutant draw caught 28 of 30 over all modules and 18 of 20 in control
logic; the survivors are 6, 9, 103 and 106, the changes that
``runs/bench.rst`` (section 4) gives as lane 7, 26, 103 and 107. The
earlier draw's survivor lane 105, in the ring node's held read word, is
not among them.

The lane's release run on the same build, in its own output folder
(``signoff run signoff/agave_lane.toml --release``, started after the
lane's sign-off run):

.. code-block:: text

   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS agave_lane: 28 passed; not applicable: frozen, macros, antenna,
   rebuilt, levels, faults

The top (top_route_17) was built beside the lane's sign-off run from the
lane's views. Before its timing ECO it met setup at every corner (+132.91
ps at SS in func) and hold (+2.97 ps at FF, ``lane_ref_data[141]`` in both
modes), with 30 slew violations. Its functional repair session then
stopped::

    [ERROR EST-0104] inconsistent parasitics state
    Error: eco.tcl, 628 EST-0104

The slew repair had resized five cells of the top, and the first
``insert_buffer`` of the hold repair behind the lanes (``eco_lane_hold``,
nine endpoints) met the resizer's parasitics in the state that EST-0104
names, as the lane's setup repair had in the ba07e23 build. ``make -k``
went on to the top's sign-off rule, which ran the top's timing ECO again and
stopped the same way, and to ``make checks``, which failed for want of the
top's final netlist, and ``make signoff`` ended with status 2
at 20:56 UTC. The top's first pass therefore has no final database, and
signoff_15 as one clean ``make signoff`` failed.

Commit 975de82 reads the parasitics again after the slew repair, ahead of
the hold repair behind the lanes, in the top's own ECO script. Its repair
session then ended on a copy of the top's ``7_route.odb`` (41 cells
changed: five resized, 27 slew split buffers and nine hold buffers). The
clone was moved to that commit and the run went on in the same build folder
(``make -k top``, ``make -k signoff-top``, ``make -k checks``, the steps of
``make signoff`` after the lane). The content stamps redid the top's timing
ECO and the stages after it and nothing else; the lane and the top up to
its detailed route are those of the clean first pass. This second pass is
signoff_15b.

In signoff_15b the top's functional repair session ended as on the copy.
Its ECO route stopped on DRT-1231 after its second optimization iteration
(80 violations), on a pin whose net the repair had not touched::

    [ERROR DRT-1231] Pin u_reference_channel_0.u_fifo.entry\[12\]\[21\]$_DFFE_PP_/SI does not have access point

The scripted retry removed that net's wires (``_00470_``) and routed clean
in 2,003 s. The top's timing ECO, from its report (worst slack in ps from
the flow's extraction):

.. code-block:: text

   41 cells changed, 70 nets routed again.
   mode   corner check     before_ps  failing     after_ps  failing
   func   FF     hold           2.97        0         2.98        0
   func   SS     setup        132.91        0       128.28        0
   func   SS     hold           7.45        0        14.03        0
   func   TT     hold           9.64        0         9.64        0
   shift  FF     hold           2.97        0         2.98        0
   shift  SS     hold          19.79        0        19.80        0

The top's final database was written at 22:22 UTC. The wrapper that ran
the second pass was then ended by hand, so that the project's checks could
run beside the top's sign-off run instead of after it, to land the record
within the session: ``make -k signoff-top`` started at 22:22, and ``make -k
checks`` at 22:32, once the sign-off run had written the final netlist and
the parasitics that flat timing reads. The top's sign-off run ended at 23:12 UTC:

.. code-block:: text

   PASS  slack        36 of 36 items passed, 547 s
   PASS  electrical   13 of 13 items passed, 546 s
   PASS  clocks       16 of 16 items passed, 815 s
   PASS  ir           2 of 2 items passed, 1285 s
   PASS  mutants      2 of 2 items passed, 2636 s
   PASS  goals        4 of 4 items passed, 0 s
   SIGNOFF PASS agave_top: 29 passed; not applicable: frozen, antenna, rebuilt,
   faults, record

Its figures: setup +128.28 ps at SS
(``u_reference_channel_4.u_fifo.rd_binary[1]`` to ``lane_ref_data[104]``);
hold +14.03 / +9.64 / +2.98 ps in func and +19.80 / +12.33 / +2.98 ps in
shift at SS / TT / FF, the FF figure at ``lane_ref_data[141]`` in both
modes; worst slew 298.8 ps at SS; clock slew 31.2 ps at TT; static IR drop
1.81 % on VDD and 1.40 % on VSS, at the root buffer of a launch trunk
(``clkbuf_0_core_launch_3_net``); power 159.44 mW; cell area 3,851.0 um2;
18,976 timed endpoints. The mutant draw caught 28 of 30 over all modules
and 18 of 20 in control logic, with the survivors 8, 27, 97 and 107 of
``runs/bench.rst``, section 4. The recording run wrote the top's rows of
``runs/signoff.csv``. The top's release run was not made before work
stopped.

``make checks`` on this build ended with status 0 at 23:11 UTC, every
figure passing:

- lane (measure-lane): hold buffers 2.64 % of cell area, SLVT 10.01 %,
  utilization 61.46 %, core_clk insertion 220.2 / 159.9 / 127.1 ps and
  skew 20.3 / 15.0 / 12.5 ps at SS / TT / FF, rx_clk 90.8 ps and 4.8 ps at
  SS, no untimed endpoint and no unclocked clock pin at any corner;
- top (measure-top): hold buffers 7.43 %, SLVT 7.23 % top and 9.76 % chip,
  channels 9.98 to 10.03 um with no logic;
- flat timing (``runs/flat_checks.rst``, section 7): setup +7.2 ps at SS,
  hold +14.0 / +9.6 / +3.0 ps in func and +19.8 / +12.3 / +3.0 ps in shift
  at SS / TT / FF, 86,269 functional and 43,903 shift hold endpoints timed
  at every corner and none untimed, core_clk insertion from the top root
  487.5 / 368.4 / 302.6 ps, skew across the levels 84.5 / 67.5 / 59.7 ps,
  group offsets at SS: SRAM -135.2, bank -7.0, launch +10.4, top -9.0 ps,
  and the bank at TT and FF -8.8 and -11.0 ps;
- scan shift simulation: 8 lane chains of 585 or 586 flops, and 8 top
  chains of 5,271 to 5,280 flops, each bit compared;
- four-state reset simulation of both levels;
- check-shift-exception::

      check_shift_exception: build/agave_lane/final.v: 2 scan flop masters, 4686 scan flops, 4686 held, 4708 cut pins, 0 failures: PASS
      check_shift_exception: build/agave_top/final.v: 1 scan flop masters, 4729 scan flops, 4729 held, 4863 cut pins, 0 failures: PASS

- the top's floorplan check (22 passed).

---------------------------------------------------
17. signoff_16, release 1.4
---------------------------------------------------

signoff_16 is ``make signoff`` from a fresh clone of commit b24bdcb with an
empty build folder (started 00:19 UTC on 2026-12-28), with no file changed
during the run. Commit b24bdcb differs from 975de82, the sources of
signoff_15b, in documents and records only. Every stage database of the
lane, ``7_route.odb``, ``7_eco_placed.odb`` and ``7_eco.odb`` among them,
has signoff_15's MD5 sum, and its ``final.def`` is signoff_15's byte for
byte. The top's ``7_route.odb`` and ``7_eco.odb`` have the MD5 sums of
signoff_15 and signoff_15b, and its ``final.def`` is signoff_15b's byte
for byte. So signoff_16 builds, in one pass from an empty folder, the
databases that signoff_15 and signoff_15b built in two.

Stage times of the lane: detailed route 3,512 s, ECO repair 252 s,
ECO route 2,614 s with no DRT-1231; of the top: placement 282 s, detailed
route 2,462 s. The top's ECO route stopped on
DRT-1231 on the same pin as in signoff_15b
(``u_reference_channel_0.u_fifo.entry[12][21]/SI``), and the scripted retry
removed the wires of ``_00470_`` and routed clean in 1,852 s (the stopped first attempt took 1,778 s).

The lane's sign-off run gave SIGNOFF PASS agave_lane (27 passed), with
every figure of signoff_15's run (section 16) but the testbench's run time
(70.1 s against 66.5 s). Its recording run wrote ``runs/signoff.csv``
unchanged. The lane's release run, in its own output folder after the
lane's sign-off run had ended:

.. code-block:: text

   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS agave_lane: 28 passed; not applicable: frozen, macros, antenna,
   rebuilt, levels, faults

The lane's sign-off run ended at 03:03 UTC, and the top's at 05:29 (lines
of its summary; the other 21 checks passed as well):

.. code-block:: text

   PASS  electrical   13 of 13 items passed, 480 s
   PASS  slack        36 of 36 items passed, 481 s
   PASS  clocks       16 of 16 items passed, 865 s
   PASS  ir           2 of 2 items passed, 1418 s
   PASS  mutants      2 of 2 items passed, 2522 s
   PASS  drc          3 of 3 items passed, 2812 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        4 of 4 items passed, 0 s
   SIGNOFF PASS agave_top: 29 passed; not applicable: frozen, antenna, rebuilt,
   faults, record

Its figures are signoff_15b's (section 16), all but the testbench's run
time (67.8 s against 67.3 s): setup +128.28 ps at SS; hold +14.03 / +9.64
/ +2.98 ps in func and +19.80 / +12.33 / +2.98 ps in shift at SS / TT /
FF; worst slew 298.8 ps; clock slew 31.2 ps at TT; static IR drop 1.81 %;
power 159.44 mW; cell area 3,851.0 um2; mutants 28 of 30 and 18 of 20 in
control logic, with the survivors 8, 27, 97 and 107. Its recording run
wrote ``runs/signoff.csv`` unchanged.

``make checks`` on this build then ran as the last step of ``make
signoff``, which ended with status 0 at 06:02 UTC, 5 hours 43 minutes
after it started. Its result files ``flat.txt``, ``lane.txt`` and
``top.txt`` are signoff_15b's byte for byte (section 16), and the scan and
reset simulations' reports differ from signoff_15b's only in their run
times: flat timing of every endpoint in both modes at SS, TT and FF (0
untimed of 86,269 functional and 43,903 shift hold endpoints), flat setup
+7.2 ps, flat hold +14.0 / +9.6 / +3.0 ps in func and +19.8 / +12.3 /
+3.0 ps in shift, the bank offset -7.0 / -8.8 / -11.0 ps, scan chains of
585 or 586 flops in the lane and 5,271 to 5,280 at the top, the reset
simulations of both levels, the floorplan check (22 passed) and the
shift-cut proof on both final netlists::

    check_shift_exception: build/agave_lane/final.v: 2 scan flop masters, 4686 scan flops, 4686 held, 4708 cut pins, 0 failures: PASS
    check_shift_exception: build/agave_top/final.v: 1 scan flop masters, 4729 scan flops, 4729 held, 4863 cut pins, 0 failures: PASS

The top's release run on the same build, in its own output folder
(``signoff run signoff/agave_top.toml --release``), ran from 05:30 to 06:13
UTC beside ``make checks`` and ``make handoff``:

.. code-block:: text

   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS agave_top: 30 passed; not applicable: frozen, antenna, rebuilt,
   faults

With SIGNOFF PASS at both levels from one clean ``make signoff``, and its
``make checks`` passing, release 1.4 is recorded on signoff_16's build.
``make handoff`` on the same build (handoff_7, ``handoff.rst``, section 8)
wrote the release's views.
