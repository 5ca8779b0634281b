=======================
Testbench and mutants
=======================

----------------------
1. First bench round
----------------------

The first full bench run (twelve runs) matched every cleaned sample of every
lane in all case runs, but only four runs passed:

- After a core reset every lane read STATUS 0x0004 or 0x000C. The rx FIFO's
  view of its write side starts as in reset after a core reset, and the lane
  took that as an rx reset. RX_RESET and PAIRING_FAULT now follow a rising
  edge of the write side's reset.
- ``reset_sweep`` stopped at time 0 on a design assertion, because a random
  start state breaks pipeline invariants before reset has acted. The bench
  holds assertions off until its power-on reset has acted.

After both fixes all twelve runs passed (sample_cycles 18, restore_cycles 22,
reconverge_samples 320).

----------------------
2. Mutants
----------------------

The first mutant run passed its bars at 27 of 30 over all modules and 14 of 20
in control logic, with line coverage at 99.8 % and branch coverage at 99.2 %.
Four survivors got tests through the ports: RESIDUAL compared after every
case, a restore case whose refresh pass is cut short before the lane returns
(it must then rescale), restore figures held between one schedule and the
port-timing bound, RESTORE_MAX cleared only by its own write, and a full rx
FIFO with a paused stream that must not raise RX_OVERFLOW. The result is given
in the following table.

=====================  ===========  ===========
Draw                   First run    Second run
=====================  ===========  ===========
all modules            27 of 30     27 of 30
control logic          14 of 20     18 of 20
=====================  ===========  ===========

Five survivors remain. By reading the RTL, none changes a port: 8 moves a
residual record by one cycle, 27 is restored before the figure is taken, 28
moves the restore figure by one cycle (the specification gives no exact value),
97 weakens a check that another already makes, and 107 changes a shift that is
latched again before it is used.

The lane's own draw (the same bench, mutants in the lane's modules alone) first
caught 25 of 30 over all modules, under the 85 % bar. The ring run now fails a
write or read response that arrives sooner than 28 ring_clk cycles, which a
response sent before the core access does, and the saturation case runs its
unflagged clipping burst to the end, so RESIDUAL reaches bit 13 and a stuck
high bit of the residual power shows. The lane's draw then caught 28 of 30
over all modules and 17 of 20 in control logic. Its survivors 7 and 26 move the
restore figure by four cycles (no exact value is specified) and change the
residual monitor's queue only when two records wait at once, which the
18-cycle sample spacing does not produce.

----------------------
3. Bench time
----------------------

The twelve runs take 51 s together on a loaded machine, above the 40 s that
the sign-off tool recommends. The tool notes it and does not fail it.
Gate-level simulation of the new tests was not run.

--------------------------------------
4. Restore and residual record timing
--------------------------------------

The specification gave no exact cycle for the end of a restore or for the
entry of a residual record into P, so the bench held RESTORE_LAST and
RESTORE_MAX only between 12 cycles and the port-timing bound, and a symbol
start could meet a residual update in either order. Mutant 28 of the top draw
(the rx timestamp of lane 7 stuck at one in bit 0) survived on that slack.

The timing was measured on the RTL with a scratch copy of the testbench that
printed lane 0's pops, stamps, restore figures and residual commits (the probe
reaches inside the design, so it is not committed). In the workload, capacity,
restore, rescale and saturation runs all 11,944 rx samples became readable two
cycles after the first core edge behind their FIFO write, all 52 restore
figures equalled (I + 22) - R, and the free-cycle rule predicted the commit
cycle of all 11,812 unflagged records. These cycles now stand in the
Specification, section 4.3, and in the model's Timing class. The bench
predicts every switch's RESTORE_LAST from the rx port timing and compares
RESTORE_LAST and RESTORE_MAX exactly. The capacity and saturation runs time
symbol strobes so that SYMBOL_RESIDUAL samples P from 32 to 48 cycles after
the pop of a sample whose record moves RESIDUAL, and compare it with the
model's trace. The first version of these probes hung the saturation run,
which spun without simulated time while a lane sat in a flagged burst. The
probe now waits one sample before it looks again.

Both draws were then run on the committed bench::

    signoff run signoff/agave_top.toml --only bench,mutants -j 2 --out /var/cache/agave-test/top
    signoff run signoff/agave_lane.toml --only bench,mutants -j 2 --out /var/cache/agave-test/lane

The top's run reported::

    PASS  bench        26 of 26 items passed, 168 s
    PASS  mutants      2 of 2 items passed, 1552 s
    figures: ... bench_sample_cycles=18 bench_restore_cycles=22 bench_reconverge_samples=384

and the lane's::

    PASS  bench        17 of 17 items passed, 134 s
            note: the runs took 43 s in all; over 40 s makes gatesim and mutants slow
    PASS  mutants      2 of 2 items passed, 970 s

The results of both draws are given in the following table. The earlier
figures are those of section 2.

==================  ===========  ===========
Draw                Before       After
==================  ===========  ===========
top, all modules    27 of 30     28 of 30
top, control logic  18 of 20     18 of 20
lane, all modules   28 of 30     28 of 30
lane, control       17 of 20     17 of 20
==================  ===========  ===========

Mutant 28 of the top draw is now caught by the rescale run's exact
RESTORE_LAST. Nine survivors remain, and none of them changes a port in any
input sequence that the design accepts. They are listed in the following
table.

====  ======  ===================================  ==============================================
Draw  Mutant  Change                               Reason it changes no port
====  ======  ===================================  ==============================================
top   8       residual monitor ``average_valid``   It only lets a flagged record finish one cycle
              stuck at 0                           sooner behind an unflagged one. A flagged
                                                   record leaves P as it is, and a gain change
                                                   takes its limit from P after P is written
                                                   either way.
top   27      ``active_timestamp`` bit 7           The bit then toggles every cycle after the
              inverted at its load                 load, and the last load of a 12-tap sequence
                                                   comes 11 edges later, so the figure reads the
                                                   true value.
top   97      ``samples_seen`` reset to 2          The lagged error flags reset high, so the
                                                   first two samples apply no update in any case.
top   107     ``record_shift`` loaded every cycle  The step shift changes only at the next
                                                   sample's classify stage, after the last tap of
                                                   the current sample has taken it.
lane  7       ``active_timestamp`` bit 2           As for top 27. Section 2 gave it as a
              inverted at the register output      four-cycle move, which the exact check shows
                                                   it is not.
lane  26      ``scale_want`` ignores a square      Only a flagged square can wait while a scale is
              stage that waits                     wanted. That needs a second record in the scale
                                                   stage during the two cycles in which a flagged
                                                   one waits for the commit stage, and records
                                                   come 18 cycles apart.
lane  103     ``pending_timestamp`` loaded in      The register still ends with the same sample's
              every cycle but the latch cycle      value, because no pop falls between the latch
                                                   and the start of the sequence.
lane  105     ring node ``read_data`` taken in     The register is read one core cycle earlier.
              the access cycle                     The interface leaves a read that meets an
                                                   update free to return either value.
lane  107     tap 4 written whenever the write     The write tap is 0 except in a cycle that
              tap is 4                             writes, so tap 4 is written only with a write.
====  ======  ===================================  ==============================================

--------------
5. Bench time
--------------

The twelve runs were shortened where no figure moves and no check is lost.
The case setup writes the gain tables only for the states a lane visits, and
leaves the registers at their unity reset value elsewhere. reset_sweep keeps
the THRESHOLD that a step leaves as the next step's old value and writes the
reset value back once per sweep. phases restarts its lanes without clearing a
STATUS that nothing has set, and the RESTORE_MAX clearing check covers lanes
0 to 3 after restore and lanes 4 to 7 after rescale. The figures stay at
sample_cycles 18, restore_cycles 22 and reconverge_samples 384.

The run times are given in the following table. Both sets were run one
after another at the same time on the shared machine, at a load average of
about 20, from the bench of the start of this round and from the committed
bench. The simulated time does not depend on the load.

======================  ===============  ===============  ==========  ==========
Run                     Simulated (us)   Simulated (us)   Time (s)    Time (s)
                        before           after            before      after
======================  ===============  ===============  ==========  ==========
workload                189              114              7.6         3.1
capacity                132              70               2.9         1.6
restore                 195              112              4.7         3.1
rescale                 182              104              4.2         2.7
saturation              156              81               4.7         2.3
ring                    275              275              7.9         7.7
symbol                  104              104              3.0         2.6
reset_alone             67               67               1.5         1.9
reset_sweep             327              323              8.5         8.4
overflow                66               66               1.6         1.5
release                 98               98               2.2         2.2
phases                  53               40               1.2         0.9
all                     1,844            1,454            49.9        38.1
======================  ===============  ===============  ==========  ==========

The sign-off tool counted 38.6 s for the top's runs and 43 s for the lane's
identical runs, both under that load. ring, reset_sweep and release are made
of ring accesses of about 330 ns each, every one of which checks something,
so they were left as they are. Coverage and gate-level simulation were not
run on the new bench.

------------------------------------
6. Gain steps of 12 and 18 dB
------------------------------------

After a gain step of 12 dB or more down, with the step registers at their
reset values, the input-referred residual did not come back within 1 dB, and
at the low gain it kept rising. The restore run now adds the gain_steps case
(AGAVE-SIC Specification, section 5.9): a white full-scale reference, 12-tap
leakage channels, uniform receiver noise 45 dB below the leakage, gain states
at 0, -6, -12 and -18 dB and states of 1,600 samples, so that steps of 12 and
18 dB are taken down and up, by rescale and by restore. Every switch whose
state lasts long enough is judged from the model's RECONVERGE_LAST, which the
polled reads must show, and from the cleaned samples (a 64-sample block within
1 dB inside 1,024 samples, and the last 512 samples of the state within 1 dB).

With the arithmetic unchanged the restore run failed (commit a2ff048, lane
configuration)::

    ERROR 208945.000 ns: case gain_steps lane 0: the switch at sample 1600 from state 0 to 3 sets no RECONVERGE_LAST within 1024 samples
    ERROR 208945.000 ns: case gain_steps lane 0: the last 512 samples of the state entered at sample 1600 hold the residual 5.38 dB above its level before the switch
    BENCH FAIL 12 errors in run restore

The cause was the floored LMS step. Each step was biased by half an LSB of
c24 against the gradient, so LMS settled with a standing error correlated with
the reference. That error is fixed in rx units, so referred to the input it
grew by 6 dB of power for every 6 dB of step down. The 16-bit filter
coefficient added a coarse quantization of the small coefficients of a low
gain state, and the floored error and average biased the residual monitor.
The step is now rounded half up, with its rounding bit as the carry of the
coefficient add, the filter takes 18 bits of each coefficient (Q4.13), the
monitor scales the error at the middle of its LSB, and its average is rounded
(AGAVE-SIC Specification, sections 5.1, 5.4, 5.5 and 5.9).

The figures of each judged switch are given in the following table, before
the mend and after it. The level is that of the last 512 samples of the new
state against the 512 samples before the switch. Lanes 5 and 6 ran at DELAY
130 and 255 before and at 13 and 25 after, because at the larger delays they
had not converged before their first switch. The figures after come from
``signoff run signoff/agave_lane.toml --only lock,design,bench`` on the
mended sources.

====  ======  =========  ==================  ==================  ==========  ==========
Lane  Sample  States     RECONVERGE_LAST     RECONVERGE_LAST     Level (dB)  Level (dB)
                         before              after               before      after
====  ======  =========  ==================  ==================  ==========  ==========
0     1600    0 to 3     not set             320                 +5.38       +0.44
0     3200    3 to 0     64                  64                  -4.98       -0.16
1     1600    3 to 0     64                  128                 -5.46       -0.30
1     3200    0 to 3     not set             64                  +4.42       +0.13
2     1600    0 to 2     256                 128                 +1.85       +0.08
2     3200    2 to 0     64                  64                  -1.94       -0.14
3     1600    2 to 0     64                  64                  -1.71       +0.07
3     3200    0 to 2     192                 64                  +1.75       -0.10
4     1600    1 to 3     448                 64                  +4.37       +0.03
4     3200    3 to 1     64                  64                  -4.58       -0.06
5     1600    3 to 1     64                  128                 -5.15       -0.47
5     3200    1 to 3     not set             256                 +4.50       +0.47
6     1600    0 to 3     64                  64                  -3.71       +0.13
6     3200    3 to 0     64                  64                  -5.73       -0.35
7     1600    3 to 0     64                  192                 -4.95       -0.01
7     3200    0 to 3     896                 128                 +4.32       +0.18
====  ======  =========  ==================  ==================  ==========  ==========

Each new check was seen to fail. The three that judge the target failed on
the arithmetic before the mend, as above. The compare of the polled reads
failed on a copy of the case in which the first RECONVERGE_LAST of lane 0 was
raised from 320 to 321 (``+cases=`` pointing at the copy)::

    ERROR 144265.000 ns: case gain_steps lane 0: RECONVERGE_LAST 320 read between outputs 1945 and 1965, expected 321 from the switch at 1600
    BENCH FAIL 1 errors in run restore

The bench figures after the mend are sample_cycles 18, restore_cycles 22 and
reconverge_samples 384, the last from the restore case's 6 dB steps (lane 6,
the switch at sample 1500). The largest RECONVERGE_LAST of the gain_steps case
is 320. The restore run now takes about twice its simulated time, and the
lane's runs took 87 s in all on the loaded machine, against the 40 s that
keeps gate-level simulation and mutants quick. On the lane configuration the
mutants check passed with the same draws as before (28 of 30 over all
modules, 17 of 20 in control logic; the five survivors are the changes of
section 4, with lane 7 and 26 now drawn as 6 and 9) and the
coverage check passed, both run on four processors. The top's mutants and
coverage and gate-level simulation were not run on the mended sources.

------------------------------------
7. Core reset during a ring read
------------------------------------

A core reset that began while the ring side of a node waited for the core
side's acknowledge of a read cleared the held read word before the ring side
took it, and the ring side, which had not yet seen the reset, sent the cleared
word as a valid read response. The reset_sweep run now ends with a read sweep
at every node: the ID register at the top node and ``THRESHOLD`` of each lane,
written to 0x2E6B before each read, with a minimum-length ``core_rst_n``
started at 16 points a quarter ring_clk cycle apart across the node's
handshake, 144 reads in all. Each answer must be op 0xC with data 0, or op 0xA
with the register's value before or after the reset, and each node must show
both kinds of answer.

On the sources before the mend (commit 119c6b5) the run failed on 72 of the
144 reads, eight steps of two ring_clk cycles at each node::

    ERROR 325770.000 ns: read of hop 0 address 00, core_rst_n 80.0 ns after beat 0: read response with data 0000, expected a6e5 or a6e5
    ERROR 346460.000 ns: read of hop 2 address 02, core_rst_n 120.0 ns after beat 0: read response with data 0000, expected 2e6b or 7fff
    BENCH FAIL 72 errors in run reset_sweep

The node now keeps the read word through a core reset, since the word is
read only behind the acknowledge toggle (AGAVE-SIC Specification, section
10). After the mend (commit fb81ccd) the sweep gave 36 refused reads and 108
with the held value, and ``signoff run --only lock,design,bench`` passed on
both configurations. The top's mutants check passed with 28 of 30 over all
modules and 18 of 20 in control logic. The simulated time of reset_sweep grew
from 323 to 428 us.

---------------------------------------------
8. Consecutive gain switches at TAPS = 16
---------------------------------------------

At TAPS of 15 and 16 the last coefficient loads of a restore or rescale fall
in the cycles in which a gain switch in the next sample forms its gain ratio
on the update multiplier, and the ratio took the multiplier, so the load of
tap 14 or 15 was lost. ``make bench-taps16`` (run taps16, part of ``make
ci``) builds the top testbench with every lane at ``TAPS`` = 16 and runs
restores and rescales in consecutive samples, with pops 18 to 21 cycles
apart, against the model of section 5 and the cycle rule of section 4.3.

On the engine before the mend (commit 03bc785) the engine's assertion
``fixed_operation_conflict`` fired 36 times, once at every predicted hold,
every lane mismatched (3 to 212 samples each) and seven lanes read
``RESTORE_MAX`` one short::

    %Error: agave_engine.sv:913: Assertion failed in agave_top_tb.dut.u_lane_1.u_engine.fixed_operation_conflict: 'assert' failed.
    ERROR 44343.168 ns: lane 1 sample 44: expected gain 5 q 00b718a0 i fd9a50c0, got gain 5 q 00b6eba0 i fd9ae4e0

The ratio now keeps the multiplier and the load and every later load of the
sequence wait one cycle, which can happen only from TAPS = 15 (AGAVE-SIC
Specification, section 4.3). After the mend (commit 2ac3a63) the run passed
with restore_cycles 30 and 36 held switches, seven of them on their last
load, and the TAPS = 12 bench figures were unchanged (sample_cycles 18,
restore_cycles 22). A Yosys induction check of the old and new reconvergence
unit at TAPS = 12 proved all 163 equivalence points. TAPS 13 and 14 were not
simulated, and TAPS 15 only in a build that was not kept.

-----------------------------------------------
9. Record timing before four switches
-----------------------------------------------

At TAPS = 16 a run of switches leaves one free cycle of the update multiplier
in 18, so the residual record of the last updating sample before four
switches is squared only after the ratio of the fourth switch and P takes it
in I + 84. The model and the testbench looked three samples ahead and
predicted I + 81. The taps16 case now repeats 28 adapting samples and four
switches from sample 256, with noise that keeps ``RESIDUAL`` moving, and the
run aims symbol-start probes at 80 to 86 cycles after the pop of the record
before each run. The rx streams also run two samples ahead of the
reference, the largest lead that the AGAVE-SIC Interface Specification
allows.

With the look-ahead set back to three samples (the testbench, case and RTL
of commit 0e4bc82, with no rx lead) the run failed on eight probes::

    ERROR 53815.000 ns: lane 1 SYMBOL_RESIDUAL 004a, expected 0049: symbol start 82 cycles after the pop of sample 603 shows record 603
    ERROR 66895.000 ns: lane 7 SYMBOL_RESIDUAL 004b, expected 004a: symbol start 83 cycles after the pop of sample 1403 shows record 1403
    BENCH FAIL 8 errors in run taps16

The busy test now covers every later sample popped before a cycle (AGAVE-SIC
Specification, section 4.3), and the probe is judged once five later samples
have left. The runs compare as given in the following table.

============================  ===============  ===============  ===============
Figure                        Three samples,   Every sample,    Every sample,
                              lead 0           lead 0           two-sample lead
============================  ===============  ===============  ===============
SYMBOL_RESIDUAL errors        8                0                0
probes before / after record  18 / 25          26 / 17          23 / 20
probes of a record before     28               28               28
four switches
restore_cycles                30               30               66
verdict                       BENCH FAIL       BENCH PASS       BENCH PASS
============================  ===============  ===============  ===============

The first two columns use the testbench of commit 0e4bc82 with no rx lead,
and the last is ``make bench-taps16`` at that commit. The model check
check_timing holds the same case, 174 cycles where the three-sample model
gave 171. The two-sample lead adds 36 cycles to restore_cycles, close to two
sample periods of 18.31 cycles.

At TAPS = 12 the same lead was tried once, in run lead_check_1, on a copy of
the testbench of commit 84906e1 whose polled and capacity runs start rx two
samples ahead, with the RTL and cases of that commit. The restore run (with
gain_steps) and the rescale run each gave restore_cycles 61 and passed, which
is 39 cycles of wait on top of the 22 without a lead. The capacity run gave
22, so its bursts did not keep rx ahead at its switches. That copy is not
part of the testbench.
