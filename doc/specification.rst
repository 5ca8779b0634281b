=======================
AGAVE-SIC Specification
=======================

---------
1. Design
---------

AGAVE-SIC is an eight-lane self-interference canceller for an 8T8R
subband-full-duplex radio SoC, built in ASAP7 with a 1.125 GHz core clock.
Each lane takes the samples of one receive chain, estimates the downlink
leakage from a 12-bit reference of the transmitted signal with a complex LMS
filter, and subtracts it. When the receive AGC switches gain or the converter
saturates, the lane freezes adaptation, loads the coefficients stored for the
new gain state or rescales its current set by the gain ratio, and then resumes
with a restarted step schedule.

The design has two levels. The lane partition ``agave_lane`` is hardened once
and placed eight times in ``agave_top`` as ``u_lane_0`` to ``u_lane_7``. The
top holds the sixteen SRAM macros, the eight reference FIFOs, the symbol timer,
the register ring master with the top registers, the output register bank, the
clock muxes, the reset synchronizers with their distribution pipelines, and
the scan control. Ports, registers and the ring protocol are given in the
AGAVE-SIC Interface Specification.

--------------------
2. Levels and sizing
--------------------

The planned sizes are listed in the following table.

==========  =========  ================================  ======================
Level       Instances  Planned cells                     Macros
==========  =========  ================================  ======================
agave_lane  8          24,000 each                       none
agave_top   1          18,000 (13,000 from its content)  16 x fakeram7_256x32
Total                  about 210,000                     16
==========  =========  ================================  ======================

The sizing parameter is ``TAPS``, the number of filter taps per lane. It is
planned at 16 and may lie between 12 and 16. The schedule keeps 18 slots for
every value. After the first lane synthesis, ``TAPS`` is set to the value whose
cell count comes nearest 24,000. If 16 taps still fall short, 16 is kept and
the planned lane size above is corrected. Logic is never added to reach a
count. The top instantiates the lanes with no parameter override, so the
default of ``TAPS`` is the chosen value.

The cell count of the lane for each value of ``TAPS`` is recorded in the
following table. It was measured by the project's synthesis script (ASAP7,
LVT with SLVT where needed) on the lane RTL with the rounded step, the 18-bit
filter coefficients and the residual monitor in half LSBs (run taps_sweep_2,
``make lane-taps`` at commit 80f383f). The first sweep, on the RTL of RTL
freeze, gave 30,127 to 30,930 cells.

====  ==========  ====================
TAPS  Lane cells  Lane cell area (um2)
====  ==========  ====================
12    31,420      4,237.1
13    31,589      4,274.9
14    31,762      4,311.0
15    31,852      4,336.7
16    32,271      4,380.4
====  ==========  ====================

Every value lies above 24,000, because a tap costs only about 200 cells and
the two pipelined complex multipliers and about 4,700 flops (32 % of the
area at 12 taps) dominate. ``TAPS`` is therefore set to 12, the value nearest
24,000, and the planned lane size is corrected to about 31,000 cells. The
top's own content synthesizes to about 20,200 cells. Release 1.2 held about
261,000 placed cells in all (8 x 29,390 in the lanes and 20,446 at the top
after placement). The locked sign-off limits carry 32,000 cells for the lane and
24,000 for the top as their planned sizes, and the size check allows 1.5 times
these figures (48,000 and 36,000 cells).

-------------------
3. Clocks and modes
-------------------

The clocks are listed in the following table. Each name is both the SDC
clock and the top port. Inside ``agave_lane`` the clock ports are
``core_clk``, ``rx_clk`` and ``ring_clk``.

====================  ==========  ===========  =====================  ==========================
Clock                 Frequency   Period (ns)  Source                 Reaches
====================  ==========  ===========  =====================  ==========================
core_clk              1.125 GHz   0.888        baseband PLL           top and all lanes
rx_clk_0 to rx_clk_7  122.88 MHz  8.138        JESD204C link of lane  that lane only
ref_clk               122.88 MHz  8.138        transmit DFE           top reference FIFOs
ring_clk              100 MHz     10.0         register ring          top ring node, every lane
scan_clk              100 MHz     10.0         tester                 every flop in shift
====================  ==========  ===========  =====================  ==========================

All functional clocks are asynchronous to each other. The two modes are
``func`` and ``shift``. One clock mux per functional clock root (core_clk,
the eight rx clocks, ref_clk and ring_clk, eleven in all) is placed at the top
beside its port and selects scan_clk while ``scan_mode`` is high. In shift
mode every flop is therefore clocked by scan_clk through its own functional
tree.

Samples arrive at 61.44 Msps, on every second cycle of rx_clk and ref_clk.
This gives 18.31 core cycles per sample against a schedule of 18 cycles, which
is a capacity margin of 1.7 %.

-----------------
4. Lane data flow
-----------------

The received samples of a lane pass the rx FIFO, the transient detector, the
engine and the output register. The reference enters through the lane's
reference FIFO at the top and passes the lane's delay SRAM into the tap line.
The lane units are listed in the following table.

==========================  =====================================================
Unit                        Function
==========================  =====================================================
engine                      time-multiplexed complex filter multiplier and update
                            multiplier, coefficient bank, one-cycle
                            add-and-saturate into the coefficient registers
reconvergence controller    freeze, background snapshot refresh, restore or
                            rescale, resume
step schedule               four stages of power-of-two step size, restarted
                            after each event
transient detector          gain change between samples, overrange flag,
                            magnitude over threshold
reference delay             one reference sample popped per rx sample, written to
                            delay row w, row w - D read into the tap line
rx FIFO                     asynchronous FIFO, 16 entries of 37 bits, rx_clk to
                            core_clk, Gray pointers
residual monitor            input-referred error power, converged level and
                            reconvergence counter
ring node                   one ring_clk stage, handshake into the core_clk
                            register file
output stage                cleaned sample, valid and gain tag
==========================  =====================================================

4.1 Sample schedule
~~~~~~~~~~~~~~~~~~~

The engine runs an 18-cycle schedule for each sample. Slots 0 to TAPS - 1
handle one tap each on both multipliers, and slot 17 holds the bookkeeping,
including the snapshot refresh write. The residual monitor scales and squares
each error on the update multiplier, in cycles that no tap update, gain ratio
or coefficient load takes (section 4.3), and never uses the filter
multiplier. A schedule starts when an rx sample and a reference sample are
both available. While both FIFOs hold data, consecutive schedules start exactly
18 cycles apart, across gain switches as well, because a gain switch never
stalls the engine.

The engine pops each sample five cycles before its slot 0, so the detector
sees the new gain state before the schedule begins. In every slot the filter
reads a coefficient before the update writes it. Both multipliers are
pipelined, and only the add-and-saturate into the coefficient register is
fixed at one cycle.

4.2 Enable
~~~~~~~~~~

A lane works while ``CTRL.ENABLE`` is set. While it is clear, the lane discards
every rx sample and every reference sample that becomes readable, produces no
output, and holds its state. At the rising edge of ``ENABLE`` the coefficients,
tap line, sample counts, step stage, residual power, refresh index, snapshot
valid bits and ``PAIRING_FAULT`` are cleared and both FIFOs are flushed. The
next rx sample and the next reference sample that become readable are then
sample 0 of their streams. The pairing is exact only if both streams are idle
when the lane is enabled.

4.3 Cycle timing
~~~~~~~~~~~~~~~~

Cycles are counted in core_clk. Cycle c begins at rising edge c, and a
register written at edge c shows its new value in cycle c. The rx FIFO writes
a sample at the rx_clk edge after the one that samples ``rxk_valid`` high at
the top port. The sample becomes readable in cycle R, in which its write count
first shows on the read side. In RTL simulation R is E + 2, where E is the
first core_clk edge after the write, and an rx_clk edge that coincides with a
core_clk edge may fall on either side. The top connects ``rxk_*`` and
``rx_clk_k`` to the lane's ``rx_*`` and ``rx_clk`` ports with no register
between, and the lane's port registers are the ones that sample
``rxk_valid``, so R is the same cycle whether the sample is counted from the
top ports or from the lane's own rx ports. The engine pops the sample in cycle
I >= R, which is R itself when the previous pop lies at least 18 cycles back
and a reference sample is available.

The cycles of a sample popped in cycle I are given in the following table,
with T = ``TAPS``. L is 1 for T >= 15 and 0 otherwise, and H is 1 when the
loads are held by the gain ratio of the next switch, popped in cycle J, as
described below. The last column gives the values at the delivered T = 12.

==========================================================  ===================  ===========
Event                                                       Cycle                T = 12
==========================================================  ===================  ===========
gain ratio on the update multiplier (gain change only)      I + 3                I + 3
tap k read by the filter, and by the update if applied      I + 5 + k            I + 5 + k
coefficient k loaded by a restore or rescale, k < 14        I + 7 + k            I + 7 + k
coefficient k loaded by a restore or rescale, k >= 14       I + 8 + k, and one   none
                                                            cycle later for a
                                                            load from J + 3 on
                                                            when held
write of the last restored or rescaled coefficient enabled  I + T + 10 + L + H   I + 22
cleaned sample on the lane's ``out_*``, ``out_valid`` high  I + T + 9            I + 21
cleaned sample on ``outk_*``, ``outk_valid`` high           I + T + 10           I + 22
residual record scaled on the update multiplier (S)         first free cycle     from I + 24
                                                            from I + T + 12
residual record squared (Q)                                 first free cycle     from S + 5
                                                            from S + 5
record taken into P, so ``RESIDUAL`` includes it            Q + 6                Q + 6
==========================================================  ===================  ===========

The loads leave out cycle I + 21, where the gain ratio of a switch popped 18
cycles later falls. From T = 15 the loads of taps 14 and 15 lie in cycles
I + 22 and I + 23, where the ratio of a switch popped in J = I + 19, or at
T = 16 also in J = I + 20, can fall as well. The ratio then keeps the update
multiplier in cycle J + 3, and the load in that cycle and every load after it
move one cycle later (H = 1). With J = I + 20 only the load of tap 15 moves,
and tap 14 stays in I + 22. A sample holds the loads of only the switch
before it, so a sequence is held at most once. Below T = 15 every load ends
by I + 20 and H is always 0.

The last event of a sequence is the cycle in which the write of its last
coefficient is enabled. The coefficient register takes the write at the next
edge, so the new set shows from cycle I + T + 11 + L + H.
``RESTORE_LAST`` of a gain change is (I + T + 10 + L + H) - R, which is 22 at
T = 12 when the sample is popped in the cycle it becomes readable. At T = 16
it is 27, or 28 when the next sample is a switch popped 19 or 20 cycles
later. Every cycle W = I - R that the sample waits adds one, whether it waits
behind an earlier sample or for its own reference sample (section 17).

The residual monitor uses the update multiplier only in free cycles. A cycle
is taken by a fixed operation of another sample, popped in cycle J, in three
cases: J + 5 to J + T + 4 when that sample applies an update, and J + 3 and
its load cycles of the table when it is a gain change. The test applies to
every later sample popped before the cycle, not only to the next few. A
flagged sample leaves P as it is and takes no multiplier cycle. At 18 cycles
per sample with no gain change, a record enters P in cycle I + 46 at T = 12
(I + 63 at T = 16) when the next sample applies an update, and in cycle
I + 35 (I + 39) when it does not.

Consecutive switches at T = 16 leave one free cycle in 18 (J + 6 of each
switch), so a record can wait behind four later samples. When the samples
up to I apply updates 18 cycles apart and switches follow in I + 18, I + 36,
I + 54 and I + 72, the record of sample I is scaled in I + 60. Its square
waits for the ratio of the fourth switch (I + 75) and the last two loads of
the third (I + 76 and I + 77), so Q is I + 78 and P takes the record in
cycle I + 84.

The monitor holds one record in its scale stage and one in its square stage,
and a flagged record passes both with no multiplier cycle. A record therefore
also waits for the record before it. After an unflagged record, S comes after
that record's Q. A flagged record moves into the square stage in cycle F, the
first cycle from its own I + T + 12 in which the record before has left that
stage (from Q + 5, or from the cycle after a flagged record leaves). It leaves
in the first cycle from F + 1 that follows the cycle in which the record
before was taken into P, or that lies three cycles after a flagged record
before it left. The record after a flagged one is scaled only after that one
has left.

A ``sym_strobe`` sampled high at edge E sends a symbol-start pulse to the
lanes, and ``SYMBOL_RESIDUAL`` takes P as it stands in cycle E + 2, including
a record taken into P at edge E + 2.

-------------
5. Arithmetic
-------------

This section is bit exact. The reference model and the RTL implement it
alike, and the testbench compares every cleaned sample with the model.

5.1 Formats
~~~~~~~~~~~

The number formats are given in the following table.

=====================  ==========================================================
Quantity               Format
=====================  ==========================================================
rx sample d            16-bit two's complement integer per component
reference x            12-bit two's complement integer per component
coefficient c24        24-bit two's complement per component, Q4.19
filter coefficient     c18 = c24 >>> 6, 18 bits per component, Q4.13, used by
                       the filter
snapshot coefficient   c16 = c24 >>> 8, 16 bits per component, Q4.11, stored in
                       the snapshot and used by a rescale
gain, inv_gain         16-bit unsigned Q4.12 per gain state (4096 is 1.0)
cleaned sample o       32-bit two's complement per component, Q16.16
error e                16-bit two's complement per component
=====================  ==========================================================

In the rules below ``>>>`` is an arithmetic shift right (a floor),
``rnd(v, s)`` is (v + 2^(s - 1)) >>> s for s > 0 and v for s = 0, which rounds
half up, ``satN(v)`` limits v to the range of an N-bit two's complement
number, and n counts the rx samples consumed since enable, starting at 0. C(n)
is the coefficient set in force for sample n, and D is the ``DELAY`` register.

5.2 Reference pairing
~~~~~~~~~~~~~~~~~~~~~

For each rx sample n the lane consumes one reference sample r(n), writes it
to delay row n mod 256, and then reads row (n - D) mod 256. A saturating count
of the reference samples written since enable, held in resettable flops and
limited to 256, decides whether that row counts as written. After sample n is
written the row counts only if the count is greater than D, that is, when
n - D >= 0. Otherwise zero enters the tap line. No bit in the delay SRAM marks
a row as written, because the macro keeps its contents through a reset and a
re-enable.

With R(j) = r(j) for j >= 0 and R(j) = 0 for j < 0, the tap line holds::

    x_k(n) = R(n - D - k)        k = 0 .. TAPS + 1

The tap line has TAPS + 2 entries, because the delayed update uses taps 2 to
TAPS + 1, and it is cleared at enable. Rx sample n thus meets reference sample
n - D by count and not by arrival time.

5.3 Detector
~~~~~~~~~~~~

For sample n, g(n) is the gain state and ovr(n) the overrange flag. The
detector forms::

    mag(n)     = max(|d_i|, |d_q|)                  |-32768| = 32768
    over(n)    = ovr(n) or mag(n) >= THRESHOLD
    change(n)  = (n > 0) and (g(n) != g_cur)
    flagged(n) = over(n) or change(n)

At n = 0 the current state g_cur is set to g(0), and no event is raised. A
component is flagged when its magnitude is at or above ``THRESHOLD``, so the
reset value 0x7FFF flags +32767, -32767 and -32768. A ``THRESHOLD`` of 0 flags
every sample, and one above 32768 flags no sample by magnitude.

This rule holds from release 1.3. In release 1.2 and earlier a component was
flagged only when its magnitude exceeded ``THRESHOLD`` (mag(n) > THRESHOLD),
so the reset value flagged only a component at -32768 and never a positive
full-scale sample. The components that each release flags are given in the
following table.

===============  =====================  =========================
THRESHOLD        Release 1.2            Release 1.3
===============  =====================  =========================
0x7FFF (reset)   -32768                 +32767, -32767 and -32768
T                ``|d| > T``            ``|d| >= T``
===============  =====================  =========================

5.4 Estimate, output and error
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The estimate is a full-precision complex sum over the taps, with c18 taken
from C(n) and x_k = x_k(n)::

    y_i = sum over k < TAPS of (c18_i,k * x_i,k - c18_q,k * x_q,k)
    y_q = sum over k < TAPS of (c18_i,k * x_q,k + c18_q,k * x_i,k)

The cleaned sample and the error are, per component::

    o(n) = sat32((d << 16) - (y << 3))
    e(n) = sat16(o(n) >>> 16)

The output carries gain tag g(n). One cleaned sample leaves for each consumed
rx sample while the lane is enabled.

5.5 Update
~~~~~~~~~~

The update is delayed LMS with an adaptation delay of two samples. During
sample n the lane applies the error of sample m = n - 2 and forms C(n + 1), so
the error of sample m first affects the filter of sample m + 3. Every error
carries the flags and gain state of its own sample through the delay. The
update is applied only if all of the following hold:

- ``ADAPT_ENABLE`` is set and ``PAIRING_FAULT`` is clear,
- n >= 2,
- flagged(m) is false,
- g(m) equals g_cur, the state of the set being adapted (before the change of
  section 5.6 takes effect),
- change(n) and over(n) are both false.

For every k < TAPS, with e = e(m) and x = x_k(m) = R(m - D - k), which is tap
k + 2 during sample n::

    p_i = e_i * x_i + e_q * x_q
    p_q = e_q * x_i - e_i * x_q
    c24_k = sat24(c24_k + rnd(p, SHIFT[st]))       per component

The add-and-saturate is the one-cycle step of the design. SHIFT[st] is the
shift of the stage in effect for sample n. The step is rounded because a
floored step is biased by half an LSB against the gradient. LMS then settles
with a standing error correlated with the reference, which is fixed in rx
units and so grows, referred to the input, with every step down in gain.

5.6 Gain switch
~~~~~~~~~~~~~~~

A sample with change(n) is filtered with the old set C(n). The restore or the
rescale then takes place inside that sample's own schedule. No update is
applied in that schedule, so the update multiplier is free for the rescale and
the gain ratio is formed there too. The new set is in place as C(n + 1).

If ``RESTORE_ENABLE`` is set and the snapshot row of g(n) is valid, the set is
restored. The I half of the snapshot word is bits 15:0 and the Q half bits
31:16::

    c24_k = sign_extend(snapshot[16 * g(n) + k]) << 8           per component

Otherwise the set is rescaled, with c16 taken from C(n)::

    ratio = min(65535, (gain[g(n)] * inv_gain[g_cur]) >> 12)    unsigned Q4.12
    c24_k = sat24((c16_k * ratio) >>> 4)                         per component

After either, g_cur becomes g(n). A saturation event only freezes adaptation
and restarts the schedule, with no restore.

5.7 Step schedule
~~~~~~~~~~~~~~~~~

The schedule has a stage st from 0 to 3 and a count cnt, both 0 at enable. The
step shift of sample n is SHIFT[st]. After sample n:

- if change(n) or over(n), st and cnt return to 0, so the schedule is held at
  its start during a saturation burst and restarts when the burst ends,
- otherwise, if st < 3, cnt is incremented, and when cnt reaches or passes
  max(LENGTH[st], 1) the stage advances and cnt returns to 0.

Stage 3 has no length and lasts until the next event.

5.8 Snapshot refresh and valid bits
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

While the lane is converged it refreshes the snapshot row of g_cur in the
background, one coefficient per sample in slot 17. A refresh write happens in
sample n when the update of section 5.5 is applied in that sample and st = 3.
It stores {c16_q, c16_i} of coefficient ridx, the refresh index, as the filter
read it during sample n (from C(n)) at address 16 * g_cur + ridx, and then
advances ridx to (ridx + 1) mod TAPS.

Sixteen valid bits, one per gain state, are held in flops. Enable and every
event (change or over) set ridx to 0 and mark the next refresh pass as the
first. The first refresh write after an event clears the valid bit of g_cur.
Every refresh write with ridx = TAPS - 1 sets it, and the first of them ends
the first pass. A row is therefore valid only when all TAPS coefficients of the
current pass are in it. All valid bits are cleared at enable, on a write to
``DELAY`` and on a pairing fault. A ``DELAY`` write does not restart the pass.
After one in the middle of a later pass, the row of g_cur is therefore valid
again at the end of that pass.

A refresh write never meets a restore read in one cycle, because a restore
happens only in the schedule of a gain-change sample, where no update and
therefore no refresh takes place.

5.9 Residual monitor and reconvergence
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The residual is input-referred, so that a gain switch does not change its
scale. For each sample that is not flagged::

    f   = sat17(((2 * e(n) + 1) * inv_gain[g(n)]) >>> 12)    per component, half LSBs
    pwr = (f_i * f_i + f_q * f_q) >> 2                      unsigned, at most 2^31
    P   = P + rnd(pwr - P, 6)                                33-bit signed temporary

The error is scaled at the middle of its LSB (2e + 1) and kept in half LSBs
until it is squared, and the average is rounded. A floored error reads about
0.25 LSB^2 high per component, which the inverse gain magnifies. Scaled to
whole LSBs, f would floor the error again for every ``INV_GAIN`` below 8192
(2.0), and at unity it would equal e. The final shift drops at most
0.5 LSB^2 of the sum. The model check
check_residual_bias holds the mean record power over errors of -64 to 63
within 0.5 LSB^2 below the power at the middle of the LSB, for ``INV_GAIN``
of 0.5 to 8.0. A floored average reads low by about 32.

P is 0 at enable and is held in 32 bits. ``RESIDUAL`` reads P[31:16].

At a sample with change(n) the monitor sets P_ref to P (before sample n has
any effect), clears rcnt and the block sum, and starts counting. The switching
sample itself is not counted. For each later sample while counting, rcnt is
incremented (limited to 65535), and a sample that is not flagged updates P and
adds its pwr to the block sum. When 64 samples have entered the block, the
block is compared::

    block_sum <= 64 * (P_ref + (P_ref >> 2))        38-bit block sum

If it holds, counting stops and ``RECONVERGE_LAST`` takes rcnt. Otherwise the
block sum is cleared and the next block starts. The factor 1.25 is 0.97 dB,
inside the 1 dB of the target. Whole blocks are compared because the slow
average P alone returns below the bound on the first sample after almost any
switch. The figure therefore has a resolution of 64 samples. A new gain change
restarts the count.

The reconvergence target of 1,024 samples holds for gain steps of up to 18 dB
down and 18 dB up, by restore or by rescale, with ``SHIFT`` and ``LENGTH`` at
their reset values, a white reference at full scale, and receiver noise of at
least 2 LSB RMS (complex, at the rx port) in the lower of the two gain
states. ``RECONVERGE_LAST`` compares each block with one value of P, so after
a switch whose P_ref reads low it can exceed 1,024, or keep the previous
figure, also above the limit (near it, about one 12 dB step down to -18 dB in
two thousand). The target is judged on the cleaned samples, as below. The
step and the noise are limited because a step down raises the
input-referred share of the rx rounding, of the error LSB and of the c18
quantization by 6 dB of power for every 6 dB of step. These terms are fixed
in rx units, so they must stay small against the receiver noise at the lower
gain. The gain_steps case has 2.47 LSB RMS there (uniform noise of 19.6 LSB
RMS at unity gain, and a ``GAIN`` of 516 at -18 dB).

The gain_steps case of the testbench's restore run, at 2.47 LSB RMS in its
lowest state, meets the target at every switch of its channels, both in
``RECONVERGE_LAST`` and on the cleaned samples. P_ref is one value of an average over about
64 samples, so its relative spread does not depend on the noise level, while
the residual at the lower state takes more of the 0.97 dB of the compare the
lower the noise is. A run of the model on 2026-12-28, whose script is given
in the message of the commit that added this paragraph, used the gain_steps
stimulus: a uniform reference at full scale, 12-tap channels with tap k
uniform within +/-s / (1 + k) per component and s between 1 and 3,
``DELAY`` matched, and gain states of 0, -6, -12 and -18 dB. It drew
16,000 lanes, each with 1,600 samples in a state of 0 or -6 dB, then 1,600 in
a state 12 or 18 dB lower, then both again, and read ``RECONVERGE_LAST``
1,200 samples after each switch, with uniform noise of +/-19.46 LSB and, as in
the gain_steps case, +/-24 LSB per component before the gain. The following
table gives its steps down to -18 dB.

==========  =====  ======  ========================  ======================
Noise at    Step   Steps   ``RECONVERGE_LAST``       Last 512 samples
-18 dB                     above 1,024, or not set   more than 1 dB above
(LSB RMS)                  in the state              the level before
==========  =====  ======  ========================  ======================
2.00        12 dB  16,072  8                         1 (+1.00 dB)
2.00        18 dB  7,836   0                         0
2.47        12 dB  15,978  3                         1 (+1.05 dB)
2.47        18 dB  7,922   1                         0
==========  =====  ======  ========================  ======================

Every other switch of the run, up or down to -12 dB, set ``RECONVERGE_LAST``
within 1,024 samples and kept the last 512 samples within 1 dB. After every
switch of the run a 64-sample block of the cleaned samples came within 1 dB
of the level before it inside 1,024 samples, by 576 samples at most. In the
two misses of the last 512 samples the level before the switch read low:
against the 1,024 samples before the switch, those last 512 samples stood at
+0.56 and +0.80 dB.

Below the limit the residual at the lower state and a low P_ref together can
use up the 0.97 dB of the compare, so that no block meets it and
``RECONVERGE_LAST`` keeps the figure of the previous event. The model check
check_gain_step_noise (on the model arithmetic of commit 80f383f) steps the
gain_steps setup, with its one set of channels, from gain 1.0 to 0.125 with
uniform noise 45 dB below the leakage and the leakage scaled as in the
following table.

=============  =================  ===============  =================  ===============
Leakage at     Noise at 0.125     RECONVERGE_LAST  First 64-sample    Last 512
unity (LSB)    (LSB RMS)                           block within 1 dB  samples
=============  =================  ===============  =================  ===============
2,361          1.67               64               64                 +0.64 dB
2,125          1.51               320              64                 +0.48 dB
1,181          0.84               not reached      none in 1,024      +1.67 dB
=============  =================  ===============  =================  ===============

At 1,181 LSB the 64-sample blocks after the step stay 1.2 to 3.8 dB above the
level before it.

Against the target, the testbench judges each switch from the cleaned
samples as well. The
input-referred power (o / 2^16 divided by the gain of the sample's state) is
averaged over the 512 samples before the switch. A 64-sample block after the
switch must come within 1 dB of that level inside 1,024 samples, and the last
512 samples of the new state must stay within 1 dB of it.

5.10 Symbol start
~~~~~~~~~~~~~~~~~

At each symbol-start pulse from the top, ``SYMBOL_RESIDUAL`` takes P[31:16]
and ``SYMBOL_COUNT`` is incremented.

-----------
6. Memories
-----------

Each lane owns two fakeram7_256x32 macros at the top, so no two lanes contend
for a memory and the restore bound holds without arbitration. They are placed
behind the wrapper ``agave_sram_256x32`` as ``u_sram_delay_k`` and
``u_sram_snapshot_k`` (macro ``u_macro``) and are connected straight to the
lane's registered SRAM ports. Every read takes two cycles from the lane's
address register to its data register. The two memories of a lane are
described in the following table.

==============  ====  ===========================  ===============================
Memory          Rows  Word                         Use
==============  ====  ===========================  ===============================
delay SRAM      256   {8'b0, q[11:0], i[11:0]}     reference alignment, one write
                                                   then one read per sample
snapshot SRAM   256   {q16, i16}                   one row per gain state and tap
                                                   (16 * state + tap)
==============  ====  ===========================  ===============================

The design never uses the read data of a write cycle. A macro is disabled
(``ce_in`` low) in shift mode.

The macro has only a typical Liberty view, with 50 ps setup and hold on every
input and 218 ps clock-to-output, derated by 10 % in sign-off. Its clock pin is
fed from the core_clk trunk root through a delay line that arrives 130 ps
before the mean lane register at SS and about 75 ps before it at FF (section
14.1). This planned useful skew lets the macro inputs meet hold without
buffers and keeps the read data well clear of the hold edge of the lane's data
register. The resulting margins at the macro are given in the following table,
before wiring delay and register hold time. The lane's SRAM port registers can
be clocked up to 20 ps before the lane mean at FF, which their clock-to-output
of about 25 ps covers. The margins come from the typical model alone, so they
are estimates.

==================================  =====================================  =========
Check                               Derivation                             Margin
==================================  =====================================  =========
input setup at SS                   888.9 - 130 lead - 25 - 55 setup       679 ps
                                    (for lane output and wiring)
input hold at FF                    75 lead - 55 hold - 8, plus the        12 ps
                                    lane's clock-to-output and wiring
read data setup at SS               888.9 - 25 - (240 - 130)               754 ps
                                    (for wiring and the lane input)
read data hold at FF                196 (218 derated early) - 75 lead - 8  113 ps
==================================  =====================================  =========

------------------
7. Register ring
------------------

The register ring carries every configuration and status access. It runs from
the top node (hop 0) at the west end of the spine through lanes 0 to 7 in
index order and back to ``ring_out`` through one top register stage, so every
hop joins neighbouring blocks. Each node is one ring_clk stage. A node that is
addressed performs the access in the core_clk register file through a toggle
request and acknowledge, each passed through a two-flop synchronizer, with the
held data qualified by the toggle. While the node's core side is in reset it
answers at once with a not-ready response. The packet format, the opcodes and
the response latency are given in the AGAVE-SIC Interface Specification.

---------------
8. Symbol timer
---------------

The symbol timer at the top counts reference samples between symbol strobes.
A 4-bit Gray counter of ``txref_valid`` samples in ref_clk is synchronized into
core_clk, and each step of it is one reference sample. The count cnt saturates
at 65535, and ``sym_strobe`` is registered at its port. A strobe is a
``sym_strobe`` sampled high at a core_clk edge after it was sampled low at the
edge before, so a strobe held high for several cycles counts once. The first
strobe after reset only arms the timer (cnt returns to 0 and a symbol-start
pulse is sent).
Each later strobe has the outcome given in the following table, with L =
``SYMBOL_LENGTH`` and LL = ``SYMBOL_LENGTH_LONG``.

=======================================  ========  ============  ============
Count at the strobe                      Accepted  Flag set      SYMBOL_COUNT
=======================================  ========  ============  ============
abs(cnt - L) <= 1 or abs(cnt - LL) <= 1  yes       none          incremented
cnt < L - 1                              no        EARLY_STROBE  held
any other count                          no        none          held
=======================================  ========  ============  ============

At every strobe after the first, ``STROBE_INTERVAL`` takes cnt, cnt returns to
0, and a symbol-start pulse goes to all lanes. If cnt reaches LL + 2 with no
strobe, ``MISSING_STROBE`` is set, a symbol-start pulse is sent and cnt returns
to 0, so the timer runs on the long length until the next strobe. Before the
first strobe the timer sets no ``MISSING_STROBE`` and sends no pulse. Counting
reference samples rather than core cycles keeps the check exact, and the two
lengths (2,192 samples, and 2,224 for the long-prefix symbol that comes every
14th) are both accepted within one sample.

-------------
9. Crossings
-------------

Every crossing uses one of the schemes in the following table.

=================  ========  ==================================  ===============================
From               To        Where                               Scheme
=================  ========  ==================================  ===============================
rx_clk_k           core_clk  lane rx FIFO                        Gray pointers through two-flop
                                                                 synchronizers, words qualified
ref_clk            core_clk  eight reference FIFOs at the top    same as the rx FIFO
ref_clk            core_clk  symbol timer                        4-bit Gray sample counter
                                                                 through two-flop synchronizers
ring_clk           core_clk  every ring node                     toggle request and acknowledge
                                                                 through synchronizers, held
                                                                 data qualified
reset ports        each      top for shared resets, lane for rx  reset synchronizer, also into
                   domain                                        the far side of each crossing
=================  ========  ==================================  ===============================

Each reference FIFO holds 16 samples of 24 bits. The reference can therefore
run at most 16 samples ahead of the rx samples that an enabled lane has
consumed, and a 17th unread sample is dropped and sets ``REF_FAULT`` of the
lane. A FIFO writer judges fullness from its synchronized copy of the read
pointer, so a word that arrives while the FIFO reads full is dropped even if
the reader has just popped. Overflow is reported to the read side through a
synchronized toggle.

----------
10. Resets
----------

Each domain has its own active-low reset port. The reset synchronizers have two
flops with synchronous assertion and release, and every other flop has a
synchronous reset or none, because ASAP7 has no scan flop with an asynchronous
reset. The shared resets (``core_rst_n``, ``ring_rst_n``, ``ref_rst_n``) are
synchronized once at the top and reach every lane through pipelines of three
registers, so all levels leave reset in the same cycle. The top ring node,
which accepts from the ``ring_in`` port, leaves reset one ring_clk cycle after
the lanes. ``rx_rst_n_k`` is synchronized inside lane k. In ``scan_mode`` the
synchronizer outputs are bypassed from the reset ports.

What each reset does when asserted alone, and its minimum length, are given in
the following table.

===========  ============================================  ================================
Reset        Effect when asserted alone                    Minimum length
===========  ============================================  ================================
core_rst_n   All core_clk logic of top and lanes returns   40 ns, which is 4 ring_clk,
             to its reset values. Synchronized into        4 rx_clk or ref_clk and 45
             rx_clk_k and ref_clk, it clears the write     core_clk cycles
             side of every rx and reference FIFO.
             Synchronized into ring_clk in every ring
             node, it drops a pending request, which is
             answered not-ready. Ring forwarding keeps
             running.
rx_rst_n_k   The write side of lane k's rx FIFO is         4 rx_clk cycles (32.6 ns), which
             cleared. Synchronized into core_clk, it       is 36 core_clk cycles
             clears the read side and sets RX_RESET and
             PAIRING_FAULT of lane k.
ref_rst_n    The write side of all eight reference FIFOs   4 ref_clk cycles (32.6 ns),
             and the symbol timer's 4-bit Gray counter     which is 36 core_clk cycles
             in ref_clk are cleared. Synchronized into
             core_clk, it clears the FIFOs' read sides
             and sends a reference fault to every lane.
             The timer's cnt is not cleared and keeps
             the samples counted before the reset.
ring_rst_n   The ring side of every ring node and of the   4 ring_clk cycles (40 ns), which
             top node is cleared. Synchronized into        is 45 core_clk cycles
             core_clk, it clears the core side of every
             ring handshake. Registers keep their
             contents.
===========  ============================================  ================================

Each minimum covers the two-flop synchronizer in the slowest domain that the
reset must clear, which needs the reset across two of its edges plus one for
an arbitrary phase. The distribution pipelines pass the reset unchanged in
length, so they do not lengthen the minimum. Counting from the first edge at
which the reset port is sampled high, every port accepts transfers again
within 8 cycles of the slowest clock that the reset clears.

Every crossing is cleared by either of its two resets, because each reset is
also synchronized into the far domain of every crossing that it touches. One
reset alone thus clears both pointers of a FIFO, or both toggles of a
handshake. The word read for a ring handshake is qualified by its toggle and
is not cleared, because the ring side may take it after a core reset has
started and before that reset reaches the ring side. A crossing accepts no
transfer until both its sides are out of reset, and no port accepts a transfer
while the logic behind it is in reset:

- an rx sample is dropped while either side of its FIFO is in reset,
- a reference sample is dropped while either side of its FIFO is in reset,
- a ring request is answered not-ready while the addressed node's core side is
  in reset, and ignored while its ring side is in reset,
- ``sym_strobe`` is ignored and no cleaned sample leaves while core_clk logic
  is in reset.

A transfer that meets a reset is either accepted whole or refused as above,
and never partly accepted.

------------------------------
11. Lost pairing and faults
------------------------------

Four events break the pairing of a lane's two streams: an rx FIFO overflow (the
write side is full when a valid sample arrives, and the sample is dropped), an
overflow of the lane's reference FIFO at the top, an rx reset of the lane, and
a ref reset. Each sets its own sticky ``STATUS`` bit (``RX_OVERFLOW``,
``REF_FAULT`` for both reference events, ``RX_RESET``) and ``PAIRING_FAULT``.

At the event the lane flushes its rx FIFO and its reference FIFO once, so no
backlog stands, and clears all snapshot valid bits. While ``PAIRING_FAULT`` is
set the lane applies no update and no refresh, and it keeps producing cleaned
samples, which are not bit exact because the pairing is undefined.
``PAIRING_FAULT`` clears only at the next rising edge of ``ENABLE``, which also
clears the coefficients and restarts both counts as in section 4.2.
``RX_OVERFLOW``, ``REF_FAULT`` and ``RX_RESET`` stay set through a re-enable and
are cleared by writing one to them.

--------
12. Scan
--------

The design has eight scan chains. Chain c runs from ``scan_in[c]`` through
lanes 0 to 7 in ring order and then through the top's own flops to
``scan_out[c]``, so every lane's scan inputs keep the nets that synthesis gave
them. Each lane holds one segment of every chain, with its flops
ordered by clock domain and a lockup latch at each change of domain and at the
segment end. Flops are swapped to scan flops and stitched by location in a
project script, because the flow's scan insertion does not work on ASAP7. The
swap replaces every DFFHQN flop with the SDFH flop of the same drive before the
lane outline is sized, so the starting utilization counts the scan flops. The
stitching follows global placement. Clock gates are ICG cells behind the
wrapper ``agave_clock_gate`` with the test enable tied to ``scan_en``. In RTL
the lane's ``scan_out`` is tied low.

The stitching cuts a level's flops by x into one column for each chain. Within
its column a chain passes the core_clk flops, then the rx_clk flops (ref_clk
at the top) and then the ring_clk flops, each group along a snake of 2.7 um
bands from the north edge, where the lane's scan pins lie. Every segment starts
on a core_clk flop, whose clock arrives near the mean arrival that the shift
constraints time ``scan_in`` against. The first stage of every synchronizer
stays a plain flop and is left out of the chains, because it must feed its
second stage and nothing else. A lockup latch (DLLx1, transparent
while its clock is low) follows each change of domain, clocked with the flop
before it, and ends each segment beside the pin that it drives, so that every
hop between trees has half a scan clock period of hold margin. The SDFH flop
has only an inverted output, so every flop inverts the shifted data.

In functional operation ``scan_en`` is low, so no flop takes its scan input and
nothing that leaves on ``scan_out`` is used. The scan ports are then cut in
the lane's constraints and timed in shift. A scan hop between two clocks of
the functional mode keeps the crossing bound of section 9.

In shift ``scan_en`` is high, so no scan flop takes D, and the next state of
SDFHx1 does not depend on D while SE is 1. Its Liberty view still has a check
on D with no condition, which case analysis leaves in place. The shift
constraints therefore cut the paths into the D pin of every flop whose SE is
held at 1, and into a synchronizer's first stage wherever its output reaches
only such D pins. SI, the lockup latches and the scan ports stay timed.
The target ``check-shift-exception`` of ``scripts/shift_exception.mk`` proves
the cut on both final netlists.

-------------
13. Floorplan
-------------

The outline is a 2:1 rectangle with the lanes in two rows of four and the SRAMs
and shared logic in the spine between them. The first lane outline follows
from 24,000 cells at an assumed 0.12 um2 each, or 2,880 um2 of cells, which at
58 % utilization needs 4,966 um2. With a height of 242 rows of 0.27 um
(65.34 um) and a width of 76 um, the lane is 4,966 um2 at 58.0 %. The lane
height is always a whole number of rows.

The die follows from the lanes, channels, spine, centre column and margins:

- width = 5 + 76 + 10 + 76 + 48 + 76 + 10 + 76 + 5 = 382 um,
- height = 5 + 65.34 + 50 + 65.34 + 5 = 190.68 um, rounded up to 191 um.

The first die is therefore 382 x 191 um, a 2:1 rectangle. The first synthesis
replaces the area assumption, and the lane and die outlines are then resized
from it, keeping 2:1 and whole rows.

The first synthesis at 12 taps gives 4,072 um2 of lane cells. At 58 % this
needs a core of 90.34 x 77.76 um (288 rows), and with a margin of four rows
the lane outline is 92.50 x 79.92 um. The die then follows as
5 + 4 x 92.50 + 2 x 10 + 48 + 5 = 448.09 um wide and, at 2:1, 224.05 um high,
which leaves a spine of 54.2 um. The scan flops are larger than the flops
that they replace. Swapped before the outline is sized, 4,641 scan flops bring
the lane's cells to 4,410.8 um2, which at 58 % needs a core of 94.23 x
80.73 um (299 rows), so the lane outline is 96.39 x 82.89 um. The die is then
463.64 um wide and, at 2:1, 231.82 um high, with a spine of 56.05 um and
channels of 9.98 to 10.03 um. These are the outlines routed, and they are
held since. The rounded update and the 18-bit filter coefficients (section
5) bring the lane's cells with scan flops to 4,597.9 um2 (run signoff_13), so
the core grows inside the held outline to 95.85 x 82.35 um (305 rows of 1,775
sites) and keeps 58.3 %, with 0.27 um to the outline on each side. The lane
pins and the M5 straps keep their places on the outline. The regions of the
first outline are listed in the following table.

=================  ============  =====================================================
Region             Size (um)     Contents
=================  ============  =====================================================
lanes              76 x 65.34    south row lanes 0 to 3 west to east (R0), north row
                                 lanes 4 to 7 east to west (R180)
plain channels     10 wide       between lanes 0-1, 2-3, 4-5 and 6-7, repeaters only
spine              382 x 50      sixteen SRAMs in facing pairs, each pair beside the
                                 lane it serves, with that lane's reference FIFO
centre column      48 wide       keep-out at the north edge with the output register
                                 bank below it, reference input with the ref_clk and
                                 core_clk roots at the south end
west end of spine                ring master, symbol timer, scan control
margins            5             die edge to lanes
=================  ============  =====================================================

A fakeram7_256x32 macro is 8.36 x 42 um with its pins on M4 along one long
edge. The macros stand upright in the 50 um spine, and the two macros of a
lane face each other across a 10 um pin channel, so a pair is 26.7 um wide.
The two pairs of a lane column (one for the south lane, one for the north
lane) take 53.4 um of the column's 76 um. Outside the macros, their pin
channels and the keep-out, the spine and the centre column leave about
15,400 um2 for the top's own cells, which take 2,160 um2 at the assumed cell
size. The top is therefore limited by wiring and not by area.

All lane signal pins lie on the lane's inner edge, which faces the spine in
both rows, except the ring pins. These lie at the ends of the side edges
nearest the spine, ``ring_in`` on the west side and ``ring_out`` on the east
side of the unrotated lane, so that the ring passes the lanes in index order.
Top signals cross a lane only on M6 and M7.

The keep-out (40 x 25 um at the middle of the north edge) holds the chip's
process monitor and thermal sensor. It is blocked for cells, routing and power
straps on every layer. Straps end at its boundary, it stays empty in LEF and
GDS, and the IR drop is analysed with the opening in the grid.

----------------
14. Clock trees
----------------

Every tree at the top is a designed trunk from its port to fixed taps, with the
tree builder growing subtrees only below register group roots, and only for
the top's own registers. The lane's trees are built inside the lane. The
targets are given in the following table.

=======================================  ========
Target at every corner                   Value
=======================================  ========
core_clk insertion inside a lane         350 ps
core_clk insertion from the top root     600 ps
rx_clk insertion inside its lane         350 ps
skew inside a lane                       80 ps
skew across levels                       100 ps
top registers against lane registers     30 ps
=======================================  ========

The last row holds for the other top registers and the output bank. The
launch registers and the SRAM clock pins have the planned offsets of
section 14.1.

14.1 core_clk
~~~~~~~~~~~~~

The core_clk port enters at the south end of the centre column and passes the
clock mux (section 3) to a root buffer at the centre of the spine. The root
drives one branch buffer for each half of the die, midway between that half's
two lane columns, and each branch drives one tap buffer on the spine at the
mean x of its column's two lane clock pins. The die is symmetric about its
centre, so the four taps see equal trunk delays. The root, branch and tap nets
are driven by x16 buffers and routed on M4 to M7 at minimum width with twice
the minimum spacing. The same rule is given to every other placed trunk
net, which are the core_clk SRAM trunk described below and the ref_clk and
ring_clk trunks, and the rules that the tree builder sets on its own nets are
removed before global routing.

A tap drives the clock pins of its column's two lanes (lane k in the south row
and lane 7-k in the north row) with no buffer between, and the delay lines of
two register groups of the column: the launch registers, which drive a lane
input, and every other top register of the column. The output bank, which
stands in the centre column, and the four SRAM pairs of each column are fed
from the trunk root through delay lines of their own. The tree builder grows a
subtree below the end of each register group's delay line and nowhere else.

A register joins a group by its connections, traced through buffers and
inverters. A register that drives an ``out*`` port belongs to the output bank,
in the column of that port's lane. A register that captures from a lane output
joins the output bank too, one that drives a lane input is a launch register
of that lane's column, and one that does both, or serves lanes of several
columns, is an other top register. Every other top register is clocked from
the column nearest to it in x.

Every offset counts from the mean arrival of the lane registers, which is the
mean of the eight lane clock pin arrivals plus the mean register arrival of the
lane's own timing at that corner, written with the lane's timing views. Each
delay line is a chain of x4 buffers whose length the flow sets after the
subtrees are built, from the arrivals at SS with placement estimates, so that
each group's mean arrival is within 7 ps (half the delay of one line buffer)
of its planned offset. The planned offsets are given in the following table.

=====================  ==============  ===================================================
Group                  Offset at SS    Reason
=====================  ==============  ===================================================
SRAM clock pins        -130 ps         a lead of about 75 ps at FF for the macro's 50 ps
                                       input hold (section 6)
output bank            0               the ``out*`` output hold counts from the mean, and
                                       lane outputs into the bank hold by the lane's
                                       clock-to-output
launch registers       +15 ps          top outputs into the lanes keep hold margin
other top registers    0               port budgets count from the mean
=====================  ==============  ===================================================

Skew across levels is the spread of the clock arrival over every flip-flop and
latch of both levels, SRAM clock pins excepted, since their lead is planned.
With a lane spread of about 40 ps at SS, group spreads under 20 ps and the
+15 ps launch offset, it stays within 100 ps. The offsets shrink at FF with the
tree delays, and are reported at SS, TT and FF from the flat timing run,
together with hold on the SRAM inputs and on the launches into the lanes.

The top's share of the insertion, from the core_clk port to a lane clock pin,
is budgeted at 320 ps at SS, which leaves 280 ps for the lane's own tree and
the launch offset under the 600 ps from the top root. The lane's own tree takes
about 220 ps.

14.2 ref_clk
~~~~~~~~~~~~

ref_clk enters at the south end of the centre column beside core_clk. It passes
the ref_clk mux to a trunk of the same shape as core_clk's, whose four taps
each feed the two reference channels of their column, with a tree builder
subtree below each channel's group root. The txref port registers and the
other ref_clk registers near the port hang on a group root at the mux, whose
delay line brings their mean arrival within 7 ps of the mean arrival of all
ref_clk registers. The txref port delays count from that mean.

14.3 ring_clk and rx_clk
~~~~~~~~~~~~~~~~~~~~~~~~

ring_clk enters at the west end of the spine. One buffer carries it to the
spine centre, where a trunk of the same shape as core_clk's starts, and each
of its taps drives its column's two lane ring_clk pins, so every lane sees the
same trunk delay (within 5 ps). The ring master node and the ring reset stages
hang on a group root at the port, balanced with the lane ring registers. The
registers behind the ``ring_out`` ports hang on a group root of their own,
balanced with the lane core_clk registers, because in shift every tree runs on
scan_clk, whose mean arrival the lanes' core_clk registers set, and the
``ring_out`` output hold counts from that mean. The 10 ns ring_clk budgets take
the difference in functional operation. Each leaf net stays within the 60 ps
clock slew limit at TT. Each rx_clk_k port feeds only lane k, through its clock
mux.

---------
15. Power
---------

Lanes route on M1 to M5, with rails on M1 and M2 and straps and power pins on
M5. The top routes on M1 to M7, with M6 and M7 straps over the die except the
keep-out, a macro grid over each SRAM pair, and its supply fed from above on
M7. The 3 % static IR drop per rail is shared out between the levels, because
their drops add, as given in the following table.

======================  ======================================
Level                   Static IR drop limit
======================  ======================================
agave_lane              1 % of the supply
agave_top               2 % of the supply, 1.0 mW per SRAM
======================  ======================================

The Vt mix is LVT, with SLVT only on critical paths and at most 32 % of cells.
The power of the workload run is to be measured.

------------------
16. Timing budgets
------------------

Setup is signed off at SS (0.63 V, 100 C) with 5 % OCV, and hold at SS, TT and
FF, in both modes. The setup uncertainty is 25 ps on core_clk and 3 % of the
period on the other clocks, and the hold uncertainty is 8 ps everywhere. Every
lane signal port has a register at the port.

A core_clk register-to-register stage has about 630 ps of logic, derived as
in the following table. The late derate applies to the launched path, so the
logic L satisfies 1.05 x (70 + L) = 888.9 - 25 - 80 - 25 - 17.5.

==========================================================  ==========
Item                                                        ps
==========================================================  ==========
period                                                      888.9
setup uncertainty                                           -25
skew inside a lane                                          -80
setup time                                                  -25
scan flop clock-to-output                                   -70
5 % late derate on clock-to-output and logic                -35.3
5 % early derate on the capture clock (350 ps insertion)    -17.5
logic per stage                                             636
==========================================================  ==========

The multipliers and the coefficient read are pipelined to this figure from the
first RTL, and only the add-and-saturate into the coefficient register is one
cycle.

A lane output pin must be reached within 150 ps of the lane's clock, and an
input pin may use 200 ps up to the register, setup included. A core_clk path
between the levels then has 888.9 - 25 uncertainty - 100 skew - 150 - 200 =
414 ps, which is the budget of about 420 ps for the top's wiring between the
levels, derate included. The top's own port registers are held to the same
150 ps and 200 ps.

Hold buffers and delay cells stay under 8 % of cell area in a lane and under
10 % at the top. The known hold consumers are the scan shift hops (a delay cell
for about one flop in four), lane to output bank, and top to lane launches. The
clock offsets of sections 6 and 14 are chosen so that these fit.

-----------------------
17. Verification plan
-----------------------

A bit-exact Python model of the lane comes first and implements section 5. It
writes the test vectors of every case into the project's test cases. The
self-checking top-level testbench is written from this specification by someone
other than the RTL's author and compares every cleaned sample of every lane
with the model. The model also carries the cycles of section 4.3, and with them
the testbench predicts every ``RESTORE_LAST`` and ``RESTORE_MAX`` exactly from
the port timing of the gain changes. It holds the model's flag of every
sample to the rule of section 5.3 before it uses the flags. It places symbol
strobes on both sides of the cycle in which a residual record is taken into P
and compares ``SYMBOL_RESIDUAL`` with the model's residual after that record.
Sample spacing is measured by the testbench. The simulation model of fakeram7_256x32 used
by the testbench stores a write as written, because the kit's behavioural
model ORs a write into the old contents.

The testbench runs are listed in the following table.

=============  ==================================================================
Run            Checks
=============  ==================================================================
workload       all eight lanes at the rated rate, DELAY 0, 255 and mid values,
               gain switches and overrange samples, bit exact, giving the
               activity for power
capacity       input faster than rated with gain steps every ten samples,
               giving sample_cycles and restore_cycles
restore        restore from valid rows, +6 dB and -6 dB switches, bit exact,
               giving reconverge_samples and restore_cycles
rescale        rows not valid and RESTORE_ENABLE clear, bit exact
saturation     overrange bursts, a gain switch inside a burst, a stuck overrange
               flag, magnitude events, single components at T - 1, T and T + 1
               of both signs on I and Q at the reset and a written
               ``THRESHOLD``, and components whose sum with T has one bit set,
               bit exact
ring           every register of every node, walking ones, read-only and unmapped
               addresses, one request outstanding, response latency
symbol         13 normal and 1 long symbol, a missing and an early strobe
reset_alone    each reset alone in mid-traffic at its minimum length, status bits,
               no stale, lost or duplicated sample, an access in the first cycle
               after each reset
reset_sweep    minimum-length resets alone and together from a random start state,
               swept over each cycle of an rx, a reference and a ring transfer
overflow       rx and reference FIFO overflow, sticky bits, stop of adaptation,
               recovery after re-enable
release        ring and core resets released with a packet arriving in the release
               cycle, at several phases
phases         DELAY 0, 255 and mid with several rx and reference clock phases,
               rx up to six samples ahead and behind, bit exact. The case has
               no gain change, and an rx lead above two samples lies outside
               the restore bound.
=============  ==================================================================

The delivered lanes have TAPS = 12, and the sign-off runs build them so. A
thirteenth run, taps16, is made by ``make bench-taps16`` on the same testbench
with every lane built at TAPS = 16. Its case has restores and rescales in
consecutive samples, popped 18 to 21 cycles apart. From sample 256 every lane
repeats 28 adapting samples and four switches, with added noise that keeps
``RESIDUAL`` moving. The rx streams run two samples ahead of the reference,
the largest lead that the AGAVE-SIC Interface Specification allows. The run
compares every cleaned sample, predicts ``RESTORE_LAST`` and ``RESTORE_MAX``
with the held loads of section 4.3, and probes the residual timing with
symbol starts, aimed in part at the record before four switches. It fails
unless both a last load and an earlier one were held and such a record was
probed.

The testbench prints three figures, which are held to the goals in the
following table.

==================  =========================================================  ========
Figure              Meaning                                                    Goal
==================  =========================================================  ========
sample_cycles       core cycles between consecutive outputs of a lane whose    <= 18
                    FIFO is not empty
restore_cycles      core cycles from the first sample at a new gain state      <= 72
                    becoming readable in the rx FIFO (visible through the
                    synchronized write pointer) to the cycle in which the
                    write of the last restored or rescaled coefficient is
                    enabled (RESTORE_MAX)
reconverge_samples  samples from a gain switch until the input-referred        <= 1,024
                    residual is within 1 dB of its level before the event
                    (RECONVERGE_LAST)
==================  =========================================================  ========

restore_cycles is W + T + 10 + L + H of section 4.3, so the goal of 72 cycles
leaves a wait W of 44 cycles at T = 16 and 50 at T = 12. A sample waits for
two reasons. It waits behind an earlier sample only while samples arrive
faster than one per 18 cycles, and at the rated rate at most one sample waits
ahead of it. It also waits until its own reference sample is readable,
because the streams are paired by count. The AGAVE-SIC Interface
Specification (section 2) therefore lets rx sample n reach the top ports at
most two samples (32.6 ns) ahead of reference sample n. That lead costs about
2 x 18.31 = 37 cycles plus the difference between the two crossings. The
taps16 run keeps that lead and gives restore_cycles of 66 (``make
bench-taps16`` at commit 0e4bc82), and the restore and rescale runs at
T = 12 gave 61 with it (run lead_check_1). A lead of more than about 2.4
samples at T = 16, or 2.7 at T = 12, breaks the goal. A run that
keeps the rx FIFO backlogged must keep its bursts short enough that a
gain-change sample has at most one sample ahead of it, and each further
waiting sample adds 18 cycles.

The project's own scripts cover what the sign-off command does not measure: a
scan shift simulation through every chain, a short four-state simulation
(Icarus) in which no control output is unknown after reset, flat timing across
the hierarchy in both modes at SS, TT and FF, insertion delay and skew per
level, hold-buffer area per level, the SLVT share, utilization and channel
widths, and a floorplan check of the placed design against the floorplan and
scan targets.

-------------
18. Sign-off
-------------

Each level is signed off by the sign-off command with its own configuration,
``signoff/agave_lane.toml`` and ``signoff/agave_top.toml``, each including its
locked limits. The modes are ``func`` and ``shift``. The design is signed off
when one full rebuild from a clean checkout gives SIGNOFF PASS at every level
and the project's own scripts pass, with the hold-buffer budget met at all
three corners. Until then each miss stands in ``signoff/pending`` with its
figure.

The RTL is frozen at commit c66ccb0. Later changes to it follow the ECO rules
of the requirements, as a patch applied to a copy by the build, with a sign-off
configuration of their own. At freeze the lane outline is 96.39 x 82.89 um
(58 % starting utilization of the synthesized cells with scan flops) and the
die outline is 463.64 x 231.82 um (107,483 um2).

ECO 1 (release 1.3) changes the detector's threshold test of section 5.3. Its
patches stand in ``eco/eco1`` and are applied by ``make eco1-sources``, and
its configurations are ``signoff/agave_lane_eco1.toml`` and
``signoff/agave_top_eco1.toml``.
