============================
ECO 1: detector threshold
============================

The detector of release 1.2 flagged a component only above ``THRESHOLD``
(``d > T`` or ``d + T < 0``), so the reset value 0x7FFF never flagged a
positive full-scale sample and flagged a negative one only at -32768. ECO 1
(release 1.3) flags a component at or above ``THRESHOLD`` in magnitude. The
rule stands in the AGAVE-SIC Specification, section 5.3.

--------------
1. The patches
--------------

The release's RTL, testbench, model and cases are unchanged in the checkout.
``make eco1-sources`` copies them into ``build/eco1/root`` and applies the
patches of ``eco/eco1`` there in name order. They are listed in the following
table.

==================  ===========================================  ============  ============
Patch               Files                                        Lines added   Lines removed
==================  ===========================================  ============  ============
1_detector.patch    ``rtl/lane/agave_detector.sv``               7             7
2_model.patch       ``model/agave_model.py``                     1             1
                    ``model/check_model.py``                     15            1
                    ``model/generate_cases.py``                  50            7
                    ``tests/cases/saturation``, 10 files         5,700         5,700
3_bench.patch       ``tb/agave_top_tb.sv``                       2             0
                    ``tb/agave_tb_stream.svh``                   69            1
                    ``tb/agave_tb_runs.svh``                     36            0
==================  ===========================================  ============  ============

The RTL change turns ``>`` into ``>=`` in the two positive tests and ``<`` into
``<=`` in the two negative tests, and each test stays one carry chain on the
18-bit sign-extended component. The other three lines are the comment
and the section label above them. No port, register or other module changes.

The model flags ``mag(n) >= THRESHOLD``, and ``check_model.py`` gains a check
of the rule at 0x7FFF, 16384 and 0 on I and Q. Only the saturation case
changes when the cases are generated again. Its regenerated files are part of
``2_model.patch``: rx, out and trace of lanes 3, 4 and 5, and ``status.hex``
(lane 5's ``RESIDUAL`` after the case moves from 0x3115 to 0x278a).

------------------
2. The new cases
------------------

The saturation case keeps its eight lanes and its length of 2,048 samples, so
the run costs no simulated time. The generator sets one component of chosen
samples, and stops unless each of them has two unflagged samples before it,
follows an applied update and has an other component below T - 1. The
placements are given in the following table.

======  =========  ==============================================  ================
Lane    THRESHOLD  Components, on I and then on Q                  Samples
======  =========  ==============================================  ================
3       7700       T - 1, T, T + 1, -(T - 1), -T, -(T + 1)         1040 to 1216
4       16384      T - 1, T, T + 1, -(T - 1), -T, -(T + 1)         1350 to 1790
5       0x7FFF     +32766, +32767, -32766, -32767, -32768          420 to 780
5       0x7FFF     2^k - T for k = 0 to 15, below T in magnitude   960 to 1642
======  =========  ==============================================  ================

Every output is compared with the model, so a flag that the RTL raises or
misses moves the coefficients (the update of that sample and of the sample two
later is dropped, and the step schedule restarts) and shows in the next
output. Lane 5 also keeps its clipping bursts without the overrange flag, in
which +32767 and -32767 are now flagged.

The testbench gains three things:

- It holds every flag of the model's trace to the detector rule at the lane's
  ``THRESHOLD``, and checks that a flagged sample applies no update in its own
  schedule or two samples later, in every case that it loads.
- The saturation run fails unless one lane at the reset ``THRESHOLD`` and one
  at a written one hold every component from T - 1 to T + 1 of both signs on
  I and Q in an adapting lane. It prints the lanes that do (3, 4 and 5).
- The case folder is a plusarg (``+cases=``, default ``tests/cases``), since
  the sign-off command runs the bench from the project's root. Both ECO design
  files give every run ``+cases=build/eco1/root/tests/cases``.

---------------------------------
3. Against the released RTL
---------------------------------

The new cases were run once on the released RTL with the patched testbench
and cases, through a copy of ``designs/agave_lane_eco1.json`` whose RTL files
are the checkout's ``rtl/`` and a copy of the lane's ECO configuration that
names it (both in ``build/eco1_fail``, not committed):

.. code-block:: text

   signoff run build/eco1_fail/agave_lane_release_rtl.toml --only lock,design,bench -j 4 --out build/signoff/eco1_fail_lane

   FAIL  bench        16 of 17 items passed, 46 s
           fail run/test=saturation,cases=cases: BENCH FAIL 43 errors in run saturation, after:
           ERROR 36281.016 ns: lane 5 sample 461: expected gain 8 q fd826ea0 i fd492660, got gain 8 q fd7a0500 i fd493020
   SIGNOFF FAIL agave_lane_release_rtl (not signed off): 2 passed; failed: bench

The first output mismatch of each lane was:

.. code-block:: text

   ERROR 36281.016 ns: lane 5 sample 461: expected gain 8 q fd826ea0 i fd492660, got gain 8 q fd7a0500 i fd493020
   ERROR 45981.528 ns: lane 3 sample 1057: expected gain 8 q 01653b80 i ffb0f4e0, got gain 8 q 010a24a0 i fff60e80
   ERROR 51417.864 ns: lane 4 sample 1391: expected gain 8 q fd425a40 i 02277f20, got gain 8 q fd41d480 i 02169620

Each follows the first component at exactly T (samples 460, 1056 and 1390, I
at +T), which the released detector takes as an unflagged sample and adapts
on. The bench prints the first 25 of its 43 errors, and the other 22 printed
are ``SYMBOL_RESIDUAL`` probes of lanes 3, 4 and 5. The other eleven runs
pass, as their cases are unchanged.

Each of the four tests was also reverted alone to its release form in a
scratch build of the patched copy (the sign-off's Verilator options, plain
models of the three kit cells that the RTL instantiates, saturation run only). Each failed at its own placed component: ``above_i`` at
lane 5 sample 461 (+32767 on I), ``above_q`` at 661 (+32767 on Q),
``below_i`` at 541 (-32767 on I) and ``below_q`` at 741 (-32767 on Q).

----------------------------
4. On the patched copy
----------------------------

.. code-block:: text

   make eco1-sources
   signoff run signoff/agave_lane_eco1.toml --only lock,design,bench -j 4 --out build/signoff/eco1_fn_lane

   PASS  bench        17 of 17 items passed, 47 s
   figures: ... bench_sample_cycles=18 bench_restore_cycles=22 bench_reconverge_samples=384
   SIGNOFF PARTIAL agave_lane_eco1 (not signed off): 3 passed

   signoff run signoff/agave_top_eco1.toml --only lock,design,bench -j 4 --out build/signoff/eco1_fn_top

   PASS  bench        26 of 26 items passed, 44 s
   figures: ... bench_sample_cycles=18 bench_restore_cycles=22 bench_reconverge_samples=384
   SIGNOFF PARTIAL agave_top_eco1 (not signed off): 3 passed

The figures are those of release 1.2. The twelve runs took 31.5 s together in
the top's check and 37.0 s in the lane's, with the saturation run at 1.8 s and
2.0 s, so the bench check gave no note of time.

------------------------
5. Mutants and coverage
------------------------

.. code-block:: text

   signoff run signoff/agave_lane_eco1.toml --only mutants,coverage -j 4 --out build/signoff/eco1_mut_lane

   PASS  coverage     3 of 3 items passed, 88 s
   PASS  mutants      2 of 2 items passed, 438 s
         all: 93.333 % (at least 85), 28 of 30 caught (1 others proved equivalent)
         control: 85 % (at least 70), 17 of 20 caught (0 others proved equivalent)

   signoff run signoff/agave_top_eco1.toml --only mutants,coverage -j 4 --out build/signoff/eco1_mut_top

   PASS  coverage     3 of 3 items passed, 116 s
   PASS  mutants      2 of 2 items passed, 793 s
         all: 93.333 % (at least 85), 28 of 30 caught (0 others proved equivalent)
         control: 90 % (at least 70), 18 of 20 caught (4 others proved equivalent)

The first lane run, on the cases of section 2 without the placements at
2^k - T, caught 27 of 30 over all modules and 17 of 20 in control logic:

.. code-block:: text

   note: survivor 10 (all): .../rtl/lane/agave_detector.sv:38: bit 7 of '18'(sample_i) + threshold_signed'
         stuck at 0, in the logic of u_engine.u_detector.below_i (Yosys's $add, pin Y, bit 7 of 18)

In release 1.2 the same mutant was proved equivalent, because ``< 0`` reads
only the sign of the sum. ``<= 0`` also reads whether the sum is zero, so each
of its bits now decides a flag when it is the only one set. The mutant flags
an I component of 128 - T, which no sample held. The 32 placements of
2^k - T in lane 5 (bits 0 to 15 of both sums) answer it, and a scratch build
with the mutant failed at lane 5 sample 1115, after the I component of
-32639. Bit 16 would need a ``THRESHOLD`` above 32768, and bit 17 is the sign,
which every flagged negative component tests. A stuck-at-1 bit of either sum
is caught by the components at -T. The results of the final runs are given
in the following table, beside those of release 1.2's sign-off runs.

==================  ===========  ===========
Figure              Release 1.2  ECO 1
==================  ===========  ===========
lane, all modules   28 of 30     28 of 30
lane, control       17 of 20     17 of 20
lane lines          99.804 %     99.804 %
lane branches       99.309 %     99.309 %
top, all modules    28 of 30     28 of 30
top, control        18 of 20     18 of 20
top lines           99.827 %     99.827 %
top branches        99.182 %     99.182 %
==================  ===========  ===========

The lane's draw differs from release 1.2's in one place. Mutant 10 was proved
equivalent there and replaced with mutant 31 (caught). It now counts and is
caught by the saturation run, so mutant 31 is no longer drawn. The top's draw
and all its verdicts are those of release 1.2, and it holds one detector
mutant (13, bit 3 of ``current_gain`` stuck at 1), caught by the capacity run.
The survivors are release 1.2's, 7, 26, 103, 105 and 107 in the lane's draw
and 8, 27, 97 and 107 in the top's, and their reasons are given in the
record Testbench and mutants, section 4. The lines
and branches left uncovered are the release's: ``agave_engine.sv`` lines 899
and 900, and branches in ``agave_reset_sync.sv``, ``agave_residual_monitor.sv``
and, at the top, ``agave_symbol_timer.sv``.

-------------------
6. Not run
-------------------

Gate-level simulation, equivalence and every layout check of the ECO's
configurations were not run, since the ECO's netlists and databases were not
built. The run against the released RTL was made for the lane's configuration
only, and the scratch builds of sections 3 and 5 ran the saturation run alone.
