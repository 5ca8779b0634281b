#!/usr/bin/env python3
# ==============================================================================
#  generate_cases.py    Writes every test case into tests/cases
# ==============================================================================
#
# Each case directory holds plain text files for $readmemh, one hex value per
# line and no prefix:
#
#   setup.hex    ring writes before enable, {hop[3:0], addr[7:0], data[15:0]}
#   enable.hex   one line, bit k enables lane k
#   ctrl.hex     CTRL value per lane, lane 0 first
#   ref.hex      reference samples, {q[11:0], i[11:0]}
#   rx_K.hex     rx samples of lane K, {ovr, gain[3:0], q[15:0], i[15:0]}
#   out_K.hex    cleaned samples of lane K, {gain[3:0], q[31:0], i[31:0]}
#   counts.hex   reference samples, then rx samples per lane, then outputs per lane
#   status.hex   four registers per lane after the run, lane 0 first, in the
#                order RECONVERGE_LAST, SNAPSHOT_VALID, SAMPLE_COUNT, RESIDUAL
#   trace_K.hex  per sample of lane K, {flagged, update applied, RESIDUAL after it}
#   timing.hex   cycles of the schedule after the pop, in the order of TIMING_FIELDS
#   reconverge_K.hex  per gain switch of lane K, {switch sample, sample that ends
#                its reconvergence or ffff, RECONVERGE_LAST it leaves or ffff}

import dataclasses
import itertools
import pathlib
import shutil
import sys

import numpy

import agave_model
import signals
from agave_model import CTRL_ADAPT_ENABLE, CTRL_ENABLE, CTRL_RESTORE_ENABLE, LaneConfig

CASES_DIR = pathlib.Path(__file__).resolve().parent.parent / "tests" / "cases"

LANES             = 8
STEP_SHIFTS       = (6, 6, 7, 8)
STEP_LENGTHS      = (256, 128, 32)
CTRL_RUN          = CTRL_ENABLE | CTRL_ADAPT_ENABLE | CTRL_RESTORE_ENABLE
CTRL_NO_RESTORE   = CTRL_ENABLE | CTRL_ADAPT_ENABLE

STATUS_REGISTERS  = ("RECONVERGE_LAST", "SNAPSHOT_VALID", "SAMPLE_COUNT", "RESIDUAL")
MAX_SWITCHES      = 256
RUN_NOISE_RMS     = 1500.0
TIMING_FIELDS     = ("output", "restore_done", "ratio", "first_tap", "last_tap", "first_load", "last_load",
                     "load_gap", "scale", "square", "commit", "readable", "symbol")

# lane register addresses
ADDR_DELAY        = 0x01
ADDR_THRESHOLD    = 0x02
ADDR_SHIFT        = 0x04
ADDR_LENGTH       = 0x08
ADDR_GAIN         = 0x20
ADDR_INV_GAIN     = 0x30


# ------------------------------------------------------------------------------
#  Case description
# ------------------------------------------------------------------------------

@dataclasses.dataclass
class LaneSetup:
    config:        LaneConfig
    states:        numpy.ndarray
    overrange:     numpy.ndarray = None
    blocker:       numpy.ndarray = None
    flag_clipping: bool = True
    placed:        tuple = ()


@dataclasses.dataclass
class Case:
    name:       str
    count:      int
    seed:       int
    lanes:      list
    full_setup: bool = True
    uniform:    bool = False


def lane_config(ctrl=CTRL_RUN, delay=0, threshold=0x7FFF, lengths=STEP_LENGTHS, taps=agave_model.TAPS):
    return LaneConfig(ctrl=ctrl, delay=delay, threshold=threshold, shifts=STEP_SHIFTS,
                      lengths=lengths, gain=signals.gain_table(), inv_gain=signals.inverse_gain_table(), taps=taps)


def segments(count, changes):
    """State per sample from [(first_sample, state), ...]."""
    states = numpy.empty(count, dtype=int)
    for index, (start, state) in enumerate(changes):
        end = changes[index + 1][0] if index + 1 < len(changes) else count
        states[start:end] = state
    return states


def mask(count, ranges):
    flags = numpy.zeros(count, dtype=bool)
    for start, end in ranges:
        flags[start:end] = True
    return flags


def boundary_components(first, spacing, values):
    """Single samples with one component set, I first and then Q, as
    (sample, component, value)."""
    pairs = itertools.product(("i", "q"), values)
    return tuple((first + index * spacing, component, value) for index, (component, value) in enumerate(pairs))


def threshold_values(threshold):
    return (threshold - 1, threshold, threshold + 1, 1 - threshold, -threshold, -threshold - 1)


def carry_values(threshold):
    """Components below the threshold in magnitude whose sum with it has a
    single bit set. The detector's negative test forms that sum, so each of
    its bits alone then decides whether the sample is flagged."""
    return tuple((1 << bit) - threshold for bit in range(18) if (1 << bit) < 2 * threshold)


def tone_bursts(count, ranges, amplitude, frequency):
    blocker = numpy.zeros(count, dtype=complex)
    for start, end in ranges:
        index = numpy.arange(start, end)
        blocker[start:end] = amplitude * numpy.exp(2j * numpy.pi * frequency * index)
    return blocker


# ------------------------------------------------------------------------------
#  Cases
# ------------------------------------------------------------------------------

def case_short():
    count = 64
    delays = (0, 255, 3, 17, 40, 63, 64, 1)
    lanes = [LaneSetup(LaneConfig(ctrl=CTRL_RUN, delay=delay), numpy.full(count, 8)) for delay in delays]
    return Case("short", count, 101, lanes, full_setup=False)


def case_workload():
    count = 4096
    delays = (0, 255, 37, 100, 5, 200, 64, 1)
    switching = {1: (8, 6), 3: (6, 8), 5: (7, 9), 7: (8, 10)}
    steady = {0: 8, 2: 7, 4: 9, 6: 8}
    flagged = {2: (1500, 2300, 3100), 4: (1031, 2777, 3901), 6: (700, 2049, 3500)}
    lanes = []
    for lane, delay in enumerate(delays):
        if lane in switching:
            pair = switching[lane]
            states = segments(count, [(start, pair[(start // 512) % 2]) for start in range(0, count, 512)])
        else:
            states = numpy.full(count, steady[lane])
        overrange = mask(count, [(n, n + 1) for n in flagged.get(lane, ())])
        lanes.append(LaneSetup(lane_config(delay=delay), states, overrange))
    return Case("workload", count, 202, lanes)


def case_capacity():
    count = 600
    delays = (3, 250, 17, 0, 99, 128, 42, 7)
    state_sets = ((4, 6, 8, 10), (5, 7, 9, 6), (10, 8, 6, 4), (6, 7, 8, 9),
                  (4, 5, 6, 7), (7, 8, 9, 10), (8, 6, 10, 4), (9, 5, 7, 8))
    lanes = []
    for lane, (delay, cycle) in enumerate(zip(delays, state_sets)):
        # Odd lanes never settle in their last state, so it stays invalid and is rescaled.
        warmed = cycle if lane % 2 == 0 else cycle[:3]
        warm_length = 200 // len(warmed)
        changes = [(index * warm_length, state) for index, state in enumerate(warmed)]
        changes += [(start, cycle[(start // 10) % 4]) for start in range(200, count, 10)]
        lanes.append(LaneSetup(lane_config(delay=delay, lengths=(4, 4, 4)), segments(count, changes)))
    return Case("capacity", count, 303, lanes)


def case_restore():
    count = 3000
    delays = (12, 200, 0, 255, 77, 31, 150, 9)
    low_states = (2, 2, 4, 6, 8, 5, 7, 6)

    # The refresh after the switch at 2400 begins 417 samples later, at the
    # first sample in the last step stage. Leaving after four of its writes
    # must clear the low row, so the return at 2900 rescales.
    refresh_start = 2400 + sum(STEP_LENGTHS) + 1
    lanes = []
    for lane, (delay, low) in enumerate(zip(delays, low_states)):
        high = low + 4 if lane < 2 else low + 2
        changes = [(0, low), (1000, high), (1500, low), (2000, high), (2400, low), (refresh_start + 4, high),
                   (2900, low)]
        lanes.append(LaneSetup(lane_config(delay=delay), segments(count, changes)))
    return Case("restore", count, 404, lanes)


def case_gain_steps():
    """Steps of 12 and 18 dB each way on a white full-scale reference, with
    the step registers at their reset values. Even lanes start high and odd
    lanes low, so every step is taken once by rescale and once by restore."""
    count = 4800
    delays = (0, 7, 9, 40, 0, 13, 25, 3)
    pairs = ((0, 3), (0, 3), (0, 2), (0, 2), (1, 3), (1, 3), (0, 3), (0, 3))
    lanes = []
    for lane, (delay, (high, low)) in enumerate(zip(delays, pairs)):
        order = (high, low, high) if lane % 2 == 0 else (low, high, low)
        changes = list(zip((0, 1600, 3200), order))
        config = LaneConfig(ctrl=CTRL_RUN, delay=delay, gain=signals.step_gain_table(),
                            inv_gain=signals.step_inverse_gain_table())
        lanes.append(LaneSetup(config, segments(count, changes)))
    return Case("gain_steps", count, 707, lanes, uniform=True)


def case_rescale():
    count = 2200
    delays = (5, 60, 255, 0, 18, 133, 90, 240)
    sequences = ((6, 8, 10, 9), (10, 8, 6, 4), (7, 9, 8, 6), (5, 3, 7, 9),
                 (8, 6, 8, 6), (6, 8, 6, 8), (9, 7, 9, 7), (4, 6, 4, 2))
    lanes = []
    for lane, (delay, sequence) in enumerate(zip(delays, sequences)):
        ctrl = CTRL_RUN if lane < 4 else CTRL_NO_RESTORE
        changes = list(zip((0, 800, 1300, 1800), sequence))
        lanes.append(LaneSetup(lane_config(ctrl=ctrl, delay=delay), segments(count, changes)))
    return Case("rescale", count, 505, lanes)


def case_saturation():
    count = 2048
    delays = (20, 0, 255, 64, 100, 7, 180, 33)
    lanes = []

    # overrange bursts, flag held over the whole burst
    bursts = [(700, 730), (1100, 1140), (1500, 1510)]
    lanes.append(LaneSetup(lane_config(delay=delays[0]), numpy.full(count, 8), mask(count, bursts),
                           tone_bursts(count, bursts, 40000.0, 0.11)))

    # gain switches inside and at the start of a burst
    bursts = [(700, 760), (1600, 1630)]
    states = segments(count, [(0, 8), (720, 6), (1300, 8), (1600, 7)])
    lanes.append(LaneSetup(lane_config(delay=delays[1]), states, mask(count, bursts),
                           tone_bursts(count, bursts, 30000.0, -0.23)))

    # overrange flag stuck for 300 samples, with a gain switch while stuck
    states = segments(count, [(0, 8), (950, 6), (1600, 8)])
    lanes.append(LaneSetup(lane_config(delay=delays[2]), states, mask(count, [(800, 1100)])))

    # magnitude threshold on leakage peaks, with every component next to it
    lanes.append(LaneSetup(lane_config(delay=delays[3], threshold=7700), numpy.full(count, 8),
                           placed=boundary_components(1040, 16, threshold_values(7700))))

    # magnitude threshold on blocker bursts that stay below clipping, and on
    # single components next to it
    bursts = [(800, 820), (1200, 1300)]
    lanes.append(LaneSetup(lane_config(delay=delays[4], threshold=16384), numpy.full(count, 8),
                           blocker=tone_bursts(count, bursts, 12000.0, 0.31),
                           placed=boundary_components(1350, 40, threshold_values(16384))))

    # clipping without the overrange flag, caught by the default threshold at
    # +32767, -32767 and -32768, and single components at full scale and
    # below the threshold
    # The last burst runs to the end, so the residual power read after the
    # case is close to full scale.
    bursts = [(900, 940), (1700, 1710), (1948, 2048)]
    placed = boundary_components(420, 40, (32766, 32767, -32766, -32767, -32768))
    placed += boundary_components(960, 22, carry_values(0x7FFF))
    lanes.append(LaneSetup(lane_config(delay=delays[5]), numpy.full(count, 8),
                           blocker=tone_bursts(count, bursts, 36000.0, 0.05), flag_clipping=False, placed=placed))

    # single flagged samples, some right before a gain switch
    singles = list(range(700, 2000, 100))
    states = segments(count, [(0, 8), (901, 6), (1102, 8), (1300, 7)])
    lanes.append(LaneSetup(lane_config(delay=delays[6]), states, mask(count, [(n, n + 1) for n in singles])))

    # saturation from the first sample, before any convergence
    bursts = [(0, 50), (1400, 1430)]
    lanes.append(LaneSetup(lane_config(delay=delays[7]), numpy.full(count, 9), mask(count, bursts),
                           tone_bursts(count, bursts, 50000.0, 0.17)))

    return Case("saturation", count, 606, lanes)


def alternating(first, count, states):
    return [(first + index, states[index % len(states)]) for index in range(count)]


# Gain switches in consecutive samples with the lanes built at 16 taps, restores
# and rescales mixed. The testbench slows the rx clocks of lanes 5 to 7 over
# samples 96 to 159, so their switches also pop 20 and 21 cycles apart. From
# sample 256 every lane has runs of four switches after 28 adapting samples,
# whose last record is taken only after the loads of the fourth switch. Noise
# that no filter can cancel is added there, so that RESIDUAL moves at nearly
# every record and a symbol start can tell the cycle in which P takes it.
def case_taps16():
    count = 1536
    lengths = (1, 1, 1)
    switches = (
        (CTRL_RUN, 0, [(0, 0), (100, 1)] + alternating(200, 10, (0, 1))),
        (CTRL_NO_RESTORE, 0, [(0, 0)] + alternating(40, 5, (1, 2, 3, 4, 5))),
        (CTRL_RUN, 3, [(0, 6), (60, 8), (120, 6)] + alternating(180, 16, (8, 6))),
        (CTRL_NO_RESTORE, 17, [(0, 8)] + alternating(60, 16, (10, 8)) + alternating(120, 4, (9, 8, 7, 6))),
        (CTRL_RUN, 40, [(0, 6), (70, 7), (140, 6)] + alternating(200, 13, (7, 9, 6))),
        (CTRL_RUN, 5, [(0, 2)] + alternating(110, 7, (3, 4, 5, 6, 7, 8, 9))),
        (CTRL_RUN, 9, [(0, 0), (50, 1)] + alternating(103, 10, (0, 1))),
        (CTRL_NO_RESTORE, 1, [(0, 8)] + alternating(120, 8, (9, 10, 11, 10, 9, 8, 7, 6))),
    )
    lanes = []
    for lane, (ctrl, delay, changes) in enumerate(switches):
        settled, other = changes[-1][1], changes[-2][1]
        changes = changes + [(start + 28 + index, (other, settled)[index % 2])
                             for start in range(256, count, 32) for index in range(4)]
        blocker = signals.noise(count, 7070 + lane, RUN_NOISE_RMS)
        blocker[:256] = 0
        lanes.append(LaneSetup(lane_config(ctrl=ctrl, delay=delay, lengths=lengths, taps=16), segments(count, changes),
                               blocker=blocker))
    return Case("taps16", count, 707, lanes)


CASES = (case_short, case_workload, case_capacity, case_restore, case_gain_steps, case_rescale, case_saturation,
         case_taps16)


# ------------------------------------------------------------------------------
#  Vector files
# ------------------------------------------------------------------------------

def setup_writes(case):
    writes = []
    for lane, setup in enumerate(case.lanes):
        hop = lane + 1
        config = setup.config
        writes.append((hop, ADDR_DELAY, config.delay))
        if not case.full_setup:
            continue
        writes.append((hop, ADDR_THRESHOLD, config.threshold))
        writes += [(hop, ADDR_SHIFT + stage, shift) for stage, shift in enumerate(config.shifts)]
        writes += [(hop, ADDR_LENGTH + stage, length) for stage, length in enumerate(config.lengths)]
        writes += [(hop, ADDR_GAIN + state, gain) for state, gain in enumerate(config.gain)]
        writes += [(hop, ADDR_INV_GAIN + state, gain) for state, gain in enumerate(config.inv_gain)]
    return writes


def write_lines(path, lines):
    path.write_text("".join(line + "\n" for line in lines))


def reference_word(sample):
    i, q = sample
    return f"{(q & 0xFFF) << 12 | (i & 0xFFF):06x}"


def rx_word(sample):
    i, q, gain, overrange = sample
    return f"{overrange << 36 | gain << 32 | (q & 0xFFFF) << 16 | (i & 0xFFFF):010x}"


def output_word(sample):
    gain, i, q = sample
    return f"{gain << 64 | (q & 0xFFFFFFFF) << 32 | (i & 0xFFFFFFFF):017x}"


# ------------------------------------------------------------------------------
#  Case generation
# ------------------------------------------------------------------------------

def residual_db(interference, start, end):
    """Input-referred residual interference over a window, relative to the leakage."""
    window = interference[max(start, 0):end]
    if len(window) == 0:
        return float("nan")
    power = numpy.mean(numpy.abs(window) ** 2)
    return 10 * numpy.log10(max(power, 1e-12) / signals.LEAKAGE_RMS ** 2)


def settling(error_power, event, window=64, before=256):
    """Samples after an event until a window mean of the input-referred error
    power is back within 1 dB of its mean before the event."""
    level = numpy.mean(error_power[max(event - before, 0):event])
    for end in range(event + 1, len(error_power) + 1):
        if numpy.mean(error_power[max(end - window, event + 1):end]) <= level * 10 ** 0.1:
            return end - event - 1
    return None


def visited_gains(setup):
    """Gain tables with unity outside the states that the lane visits, so that
    setup skips the registers whose reset value already serves."""
    visited = set(int(state) for state in setup.states)
    config = setup.config
    gain = tuple(value if state in visited else agave_model.UNITY_GAIN for state, value in enumerate(config.gain))
    inverse = tuple(value if state in visited else agave_model.UNITY_GAIN
                    for state, value in enumerate(config.inv_gain))
    return dataclasses.replace(config, gain=gain, inv_gain=inverse)


def check_placed(case, lane, setup, rx, state):
    """A placed component must meet an adapting lane and be the only cause
    of its sample's flag."""
    threshold = setup.config.threshold
    for sample, component, _ in setup.placed:
        i, q, _, overrange = rx[sample]
        other = q if component == "i" else i
        adapting = not state.trace[sample - 2][0] and not state.trace[sample - 1][0] and state.trace[sample - 1][1]
        if overrange or abs(other) >= threshold - 1 or not adapting:
            raise ValueError(f"case {case.name} lane {lane}: placed sample {sample} is not alone in an adapting lane")


def build_case(case):
    for setup in case.lanes:
        setup.config = visited_gains(setup)
    if case.uniform:
        reference = signals.uniform_reference(case.count, case.seed)
        table = signals.step_gain_table()
    else:
        reference = signals.reference_stream(case.count, case.seed)
        table = signals.gain_table()
    reference_samples = [(int(sample.real), int(sample.imag)) for sample in reference]
    gains = numpy.array(table, dtype=float) / agave_model.UNITY_GAIN

    results = []
    for lane, setup in enumerate(case.lanes):
        if case.uniform:
            channel = signals.hyperbolic_channel(case.seed * 16 + lane, setup.config.taps)
            noise = signals.uniform_noise(case.count, case.seed * 16 + 8 + lane)
        else:
            channel = signals.leakage_channel(reference, case.seed * 16 + lane, setup.config.taps)
            noise = signals.noise(case.count, case.seed * 16 + 8 + lane)
        leakage = signals.leakage(reference, channel, setup.config.delay, case.count)
        input_signal = leakage + noise
        if setup.blocker is not None:
            input_signal = input_signal + setup.blocker
        rx = signals.rx_stream(input_signal, setup.states, setup.overrange, setup.flag_clipping, table)
        for sample, component, value in setup.placed:
            i, q, gain, overrange = rx[sample]
            rx[sample] = (value, q, gain, overrange) if component == "i" else (i, value, gain, overrange)

        outputs, state = agave_model.run_lane(setup.config, reference_samples, rx)
        check_placed(case, lane, setup, rx, state)

        received = numpy.array([i + 1j * q for i, q, _, _ in rx])
        cleaned = numpy.array([i + 1j * q for _, i, q in outputs]) / 65536.0
        interference = leakage - (received - cleaned) / gains[setup.states]
        error_power = numpy.abs(cleaned / gains[setup.states]) ** 2
        results.append((rx, outputs, state, interference, error_power))
    return reference_samples, results


def reconvergence_lines(state):
    """RECONVERGE_LAST after each gain switch, with the sample whose record
    ends the count. A switch whose count never ends gets ffff for both."""
    ended = dict(state.reconvergences)
    lines = []
    for sample, *_ in state.switches:
        if sample in ended:
            lines.append(f"{sample:04x}{sample + ended[sample]:04x}{ended[sample]:04x}")
        else:
            lines.append(f"{sample:04x}ffffffff")
    if len(lines) > MAX_SWITCHES:
        raise ValueError(f"{len(lines)} gain switches in one lane, the testbench holds {MAX_SWITCHES}")
    return lines


def write_case(case, reference_samples, results):
    directory = CASES_DIR / case.name
    if directory.exists():
        shutil.rmtree(directory)
    directory.mkdir(parents=True)

    write_lines(directory / "setup.hex", [f"{hop:01x}{addr:02x}{data:04x}" for hop, addr, data in setup_writes(case)])
    write_lines(directory / "enable.hex", [f"{(1 << LANES) - 1:02x}"])
    write_lines(directory / "ctrl.hex", [f"{setup.config.ctrl | CTRL_ENABLE:04x}" for setup in case.lanes])
    write_lines(directory / "ref.hex", [reference_word(sample) for sample in reference_samples])

    timing = agave_model.Timing(case.lanes[0].config.taps)
    write_lines(directory / "timing.hex", [f"{getattr(timing, name):02x}" for name in TIMING_FIELDS])

    status = []
    for lane, (rx, outputs, state, *_) in enumerate(results):
        write_lines(directory / f"rx_{lane}.hex", [rx_word(sample) for sample in rx])
        write_lines(directory / f"out_{lane}.hex", [output_word(sample) for sample in outputs])
        write_lines(directory / f"trace_{lane}.hex",
                    [f"{int(flagged) << 17 | int(applied) << 16 | residual:05x}"
                     for flagged, applied, residual in state.trace])
        write_lines(directory / f"reconverge_{lane}.hex", reconvergence_lines(state))
        registers = state.registers()
        status += [f"{registers[name]:04x}" for name in STATUS_REGISTERS]
    write_lines(directory / "status.hex", status)

    counts = [len(reference_samples)] + [len(rx) for rx, *_ in results] + [len(outputs) for _, outputs, *_ in results]
    write_lines(directory / "counts.hex", [f"{count:04x}" for count in counts])


def summarize(case, results, detail):
    print(f"{case.name}: {case.count} samples per lane")
    for lane, (rx, outputs, state, interference, error_power) in enumerate(results):
        registers = state.registers()
        threshold = case.lanes[lane].config.threshold
        flagged = sum(1 for i, q, _, overrange in rx if overrange or max(abs(i), abs(q)) >= threshold)
        restores = sum(1 for switch in state.switches if switch[3] == "restore")
        rescales = len(state.switches) - restores
        early = residual_db(interference, 768, 1024)
        tail = residual_db(interference, case.count - 256, case.count)
        print(f"  lane {lane}  D {case.lanes[lane].config.delay:3d}  over {flagged:4d}"
              f"  restore {restores:2d}  rescale {rescales:2d}"
              f"  reconverge_last {registers['RECONVERGE_LAST']:4d}  valid {registers['SNAPSHOT_VALID']:04x}"
              f"  residual {early:6.1f} {tail:6.1f} dB")
        if detail:
            counted = dict(state.reconvergences)
            for sample, old, new, kind in state.switches:
                print(f"      {sample:5d}  {old:2d} -> {new:2d}  {kind:7s}  counter {counted.get(sample, '-')!s:>4}"
                      f"  settling {settling(error_power, sample)!s:>4}")


def main(arguments):
    detail = "--detail" in arguments
    names = [argument for argument in arguments if not argument.startswith("--")]
    for build in CASES:
        case = build()
        if names and case.name not in names:
            continue
        reference_samples, results = build_case(case)
        write_case(case, reference_samples, results)
        summarize(case, results, detail)


if __name__ == "__main__":
    main(sys.argv[1:])
