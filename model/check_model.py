#!/usr/bin/env python3
# ==============================================================================
#  check_model.py    Sanity checks of the lane model
# ==============================================================================

import numpy

import agave_model
import signals
from agave_model import CTRL_ADAPT_ENABLE, CTRL_ENABLE, CTRL_RESTORE_ENABLE, LaneConfig, run_lane
from generate_cases import STEP_LENGTHS, STEP_SHIFTS, residual_db, segments

COUNT = 2048


def config(delay, restore=True):
    ctrl = CTRL_ENABLE | CTRL_ADAPT_ENABLE | (CTRL_RESTORE_ENABLE if restore else 0)
    return LaneConfig(ctrl=ctrl, delay=delay, shifts=STEP_SHIFTS, lengths=STEP_LENGTHS,
                      gain=signals.gain_table(), inv_gain=signals.inverse_gain_table())


def scenario(states, delay=37, model_delay=None, restore=True, seed=7):
    """Run the model on a synthetic lane; model_delay differs from delay only to provoke a failure."""
    count = len(states)
    reference = signals.reference_stream(count, seed)
    channel = signals.leakage_channel(reference, seed + 1)
    leakage = signals.leakage(reference, channel, delay, count)
    rx = signals.rx_stream(leakage + signals.noise(count, seed + 2), states)
    samples = [(int(value.real), int(value.imag)) for value in reference]
    lane_delay = delay if model_delay is None else model_delay
    outputs, lane = run_lane(config(lane_delay, restore), samples, rx)

    gains = numpy.array(signals.gain_table(), dtype=float)[states] / agave_model.UNITY_GAIN
    received = numpy.array([i + 1j * q for i, q, _, _ in rx])
    cleaned = numpy.array([i + 1j * q for _, i, q in outputs]) / 65536.0
    interference = leakage - (received - cleaned) / gains
    return lane, interference


# ------------------------------------------------------------------------------
#  Checks
# ------------------------------------------------------------------------------

def check_convergence(delay=37, model_delay=None):
    _, interference = scenario(numpy.full(COUNT, 8), delay, model_delay)
    level = residual_db(interference, delay + 896, delay + 1024)
    assert level <= -30.0, f"residual {level:.1f} dB after 1024 samples"
    return f"residual {level:.1f} dB at samples {delay + 896}..{delay + 1023}"


def check_restore():
    states = segments(COUNT, [(0, 8), (1000, 10), (1500, 8)])
    lane, _ = scenario(states)
    kinds = [kind for _, _, _, kind in lane.switches]
    assert kinds == ["rescale", "restore"], kinds
    assert lane.valid & (1 << 8) and lane.valid & (1 << 10), f"valid {lane.valid:04x}"
    last = lane.registers()["RECONVERGE_LAST"]
    assert 64 <= last <= 1024, f"RECONVERGE_LAST {last}"
    return f"RECONVERGE_LAST {last}, valid {lane.valid:04x}"


def check_rescale():
    lane = agave_model.Lane(config(0, restore=False))
    lane.coefficients = [(0x12345 + 1000 * k, -0x0ABCD - 333 * k) for k in range(lane.config.taps)]
    lane.gain_current = 8
    lane.valid = 0xFFFF
    before = list(lane.coefficients)
    lane.switch_gain(10, before)
    ratio = (lane.config.gain[10] * lane.config.inv_gain[8]) >> 12
    assert ratio == 8192, ratio
    for (old_i, old_q), (new_i, new_q) in zip(before, lane.coefficients):
        assert new_i == ((old_i >> 8) * ratio) >> 4 and new_q == ((old_q >> 8) * ratio) >> 4

    states = segments(COUNT, [(0, 8), (1000, 10), (1500, 8)])
    lane, _ = scenario(states, restore=False)
    kinds = [kind for _, _, _, kind in lane.switches]
    assert kinds == ["rescale", "rescale"], kinds
    last = lane.registers()["RECONVERGE_LAST"]
    assert 64 <= last <= 1024, f"RECONVERGE_LAST {last}"
    return f"ratio {ratio}, RECONVERGE_LAST {last}"


def check_step_rounding():
    """Each step is p / 2^SHIFT rounded half up: with e = 1 the product p is
    the reference component itself."""
    lane = agave_model.Lane(config(0))
    shift = lane.config.shifts[0]
    half = 1 << (shift - 1)
    components = (half - 1, half, -half, -half - 1, 3 * half - 1, 3 * half)
    expected = (0, 1, 0, -1, 1, 2)
    lane.history.extend([((1, 0), False, lane.gain_current)] * 2)
    lane.tap_line = [(0, 0)] * 2 + [(value, 0) for value in components] + [(0, 0)] * (lane.config.taps - 6)
    assert lane.update(2, False, False)
    steps = tuple(coefficient_i for coefficient_i, _ in lane.coefficients[:6])
    assert steps == expected, f"steps {steps} for products {components}, expected {expected}"
    return f"products {components} at SHIFT {shift} step {steps}"


def check_residual_bias():
    """Mean record power over errors of -64 to 63 against the power at the
    middle of each error LSB. No inverse gain may read high, since a level
    read high before a switch lets the block compare pass early."""
    biases = []
    for inverse in (2048, 4096, 8192, 32768):
        lane = agave_model.Lane(LaneConfig(inv_gain=(inverse,) * agave_model.GAIN_STATES))
        lane.counting = True
        total = 0.0
        errors = range(-64, 64)
        for error in errors:
            lane.block_sum = 0
            lane.block_length = 0
            lane.monitor_residual((error, -1 - error), 0, False, False)
            middle = 2 * ((error + 0.5) * inverse / agave_model.UNITY_GAIN) ** 2
            total += lane.block_sum - middle
        biases.append(total / len(errors))
    for inverse, bias in zip((2048, 4096, 8192, 32768), biases):
        assert -0.5 <= bias <= 0.0, f"INV_GAIN {inverse}: record power {bias:+.3f} LSB^2 against the middle of the LSB"
    return "record power against the LSB middle " + ", ".join(f"{bias:+.3f}" for bias in biases) + " LSB^2 at INV_GAIN 0.5 to 8.0"


def gain_step_down(leakage_scale, seed=707, count=3200, switch=1600):
    """An 18 dB step down (gain 1.0 to 0.125) on the gain_steps setup, with
    uniform noise 45 dB below the leakage. Returns the leakage and the noise
    at the lower gain state in RMS LSB, RECONVERGE_LAST, the first 64-sample
    block within 1 dB of the level before the step, and the last 512 samples
    against that level in dB."""
    reference = signals.uniform_reference(count, seed)
    channel = signals.hyperbolic_channel(seed * 16, agave_model.TAPS) * leakage_scale
    leakage = signals.leakage(reference, channel, 0, count)
    leakage_rms = numpy.sqrt(numpy.mean(numpy.abs(leakage) ** 2))
    noise = signals.uniform_noise(count, seed * 16 + 8)
    noise *= leakage_rms * 10 ** (-45 / 20) / numpy.sqrt(numpy.mean(numpy.abs(noise) ** 2))
    states = segments(count, [(0, 0), (switch, 3)])
    table = signals.step_gain_table()
    lane_config = LaneConfig(ctrl=CTRL_ENABLE | CTRL_ADAPT_ENABLE | CTRL_RESTORE_ENABLE, gain=table,
                             inv_gain=signals.step_inverse_gain_table())
    rx = signals.rx_stream(leakage + noise, states, None, True, table)
    outputs, lane = run_lane(lane_config, [(int(value.real), int(value.imag)) for value in reference], rx)

    gains = numpy.array(table, dtype=float)[states] / agave_model.UNITY_GAIN
    power = numpy.abs(numpy.array([i + 1j * q for _, i, q in outputs]) / 65536.0 / gains) ** 2
    level = power[switch - 512:switch].mean()
    blocks = [power[switch + 1 + 64 * block:switch + 65 + 64 * block].mean() for block in range(16)]
    within = next((64 * (block + 1) for block, value in enumerate(blocks) if value <= level * 10 ** 0.1), None)
    tail = 10 * numpy.log10(power[count - 512:].mean() / level)
    low_noise = numpy.sqrt(numpy.mean(numpy.abs(noise) ** 2)) * table[3] / agave_model.UNITY_GAIN
    return leakage_rms, low_noise, lane.registers()["RECONVERGE_LAST"], within, tail


def check_gain_step_noise():
    """In the gain_steps setup, with its one set of channels, the 18 dB step
    meets the reconvergence target with 1.67 and 1.51 LSB RMS of receiver
    noise at the lower gain state, and misses it at 0.84 LSB RMS."""
    figures = []
    for scale, holds in ((1.0, True), (0.9, True), (0.5, False)):
        leakage_rms, low_noise, last, within, tail = gain_step_down(scale)
        met = 0 < last <= 1024 and within is not None and tail <= 1.0
        assert met == holds, (f"leakage {leakage_rms:.0f} LSB, noise {low_noise:.2f} LSB at the lower state: "
                              f"RECONVERGE_LAST {last}, block within 1 dB at {within}, last 512 {tail:+.2f} dB")
        figures.append(f"{low_noise:.2f} LSB {last} {within} {tail:+.2f} dB")
    return "noise at 0.125, RECONVERGE_LAST, first block within 1 dB, last 512: " + "; ".join(figures)


def check_pairing():
    reference = [(n % 2000 - 1000, 1000 - n % 1999) for n in range(600)]
    rx = [(0, 0, 8, 0)] * 600
    for delay in (0, 255):
        lane = agave_model.Lane(config(delay))
        for n in range(600):
            lane.step(rx[n], reference[n])
            expected = reference[n - delay] if n >= delay else (0, 0)
            assert lane.tap_line[0] == expected, (delay, n, lane.tap_line[0], expected)
    return "D = 0 pairs sample n, D = 255 pairs sample n - 255"


def check_pairing_converges():
    _, interference = scenario(numpy.full(COUNT, 8), delay=255)
    level = residual_db(interference, 255 + 896, 255 + 1024)
    assert level <= -30.0, f"D = 255 residual {level:.1f} dB"
    return f"D = 255 residual {level:.1f} dB"


def check_timing():
    timing = agave_model.Timing()
    spacing = agave_model.SAMPLE_CYCLES
    assert timing.restore_last(readable=100, pop=100) == 22
    assert timing.restore_last(readable=100, pop=103) == 25
    updating = [(spacing * index, True, False) for index in (1, 2, 3)]
    idle = [(spacing * index, False, False) for index in (1, 2, 3)]
    assert timing.residual_taken(0, updating) == 46, timing.residual_taken(0, updating)
    assert timing.residual_taken(0, idle) == 35, timing.residual_taken(0, idle)
    switching = [(spacing, False, True), (2 * spacing, True, False)]
    taken = timing.residual_taken(0, switching)
    assert taken == 43, taken
    wide = agave_model.Timing(16)
    assert [wide.held(0, spacing + late) for late in range(4)] == [False, True, True, False]
    assert wide.restore_last(readable=100, pop=100, held=wide.held(100, 119)) == 28
    assert wide.busy(42, [(18, False, True), (37, False, True)])
    assert not wide.busy(42, [(18, False, True), (36, False, True)])
    rated = [(spacing * index, True, False, False) for index in range(8)]
    assert timing.residual_chain(rated)[:4] == [46, 64, 82, 100]
    switching_run = [(spacing * index, index < 6, index >= 6, index >= 6) for index in range(12)]
    assert wide.residual_chain(switching_run)[5] == 5 * spacing + 84, wide.residual_chain(switching_run)
    narrow = agave_model.Timing(15)
    slow = [(pop, True, False, False) for pop in (0, 19, 38, 58, 79, 97, 115)]
    assert narrow.residual_chain(slow)[2] == 105, narrow.residual_chain(slow)
    return (f"RESTORE_LAST 22 with no wait, record taken at pop + 46, + 35, + {taken} after a switch; "
            "at 16 taps a switch 19 or 20 cycles later holds the loads, RESTORE_LAST 28, "
            "and a record before a run of switches is taken at pop + 84; "
            "at 15 taps a record waits for the square of the one before it")


def check_detector():
    cases = ((0x7FFF, ((32766, False), (32767, True), (-32766, False), (-32767, True), (-32768, True))),
             (16384, ((16383, False), (16384, True), (16385, True), (-16383, False), (-16384, True), (-16385, True))),
             (0, ((0, True), (1, True), (-1, True))))
    for threshold, components in cases:
        lane = agave_model.Lane(LaneConfig(threshold=threshold))
        for value, expected in components:
            for rx_i, rx_q in ((value, 0), (0, value)):
                over, _ = lane.detect(1, rx_i, rx_q, 0, 0)
                assert over == expected, (threshold, rx_i, rx_q, over)
    return "flagged at or above THRESHOLD on I and Q, at 0x7FFF, 16384 and 0"


CHECKS = (check_convergence, check_restore, check_rescale, check_step_rounding, check_residual_bias, check_gain_step_noise,
          check_pairing, check_pairing_converges, check_timing, check_detector)


if __name__ == "__main__":
    for check in CHECKS:
        print(f"PASS  {check.__name__:24s}  {check()}")
