# ==============================================================================
#  agave_model.py    Bit-exact sample model of one canceller lane
# ==============================================================================

import collections
import dataclasses

TAPS              = 12
GAIN_STATES       = 16
DELAY_ROWS        = 256
UNITY_GAIN        = 4096

CTRL_ENABLE         = 0x1
CTRL_ADAPT_ENABLE   = 0x2
CTRL_RESTORE_ENABLE = 0x4

COEFFICIENT_BITS  = 24
FILTER_BITS       = 18
SNAPSHOT_BITS     = 16
OUTPUT_BITS       = 32
ERROR_BITS        = 16
LAST_STAGE        = 3
RECONVERGE_BLOCK  = 64
SAMPLE_CYCLES     = 18


# ------------------------------------------------------------------------------
#  Cycle timing
# ------------------------------------------------------------------------------

class Timing:
    """Core cycles of one sample's schedule, counted from the cycle of its pop."""

    readable     = 2
    ratio        = 3
    first_tap    = 5
    first_load   = 7
    square       = 5
    commit       = 6
    symbol       = 2

    # The load sequence leaves out its fifteenth cycle, where the gain ratio of
    # the next switch may fall, so more than 14 taps finish one cycle later.
    # A ratio that falls on a later load holds the sequence for one cycle.
    load_gap     = 14

    def __init__(self, taps=TAPS):
        late = int(taps > self.load_gap)
        self.taps = taps
        self.output = taps + 10
        self.scale = taps + 12
        self.restore_done = taps + 10 + late
        self.last_tap = self.first_tap + taps - 1
        self.last_load = self.first_load + taps - 1 + late

    def restore_last(self, readable, pop, held=False):
        return pop + self.restore_done + int(held) - readable

    def held(self, pop, next_pop):
        """Whether the gain ratio of the switch popped in next_pop holds the
        load sequence of the switch popped in pop for one cycle."""
        offset = next_pop + self.ratio - pop
        return self.first_load <= offset <= self.last_load and offset != self.first_load + self.load_gap

    def busy(self, cycle, others):
        """Whether a fixed operation of another sample, given as (pop, applied,
        change) in the order of their pops, holds the update multiplier in
        this cycle."""
        switches = [pop for pop, _, change in others if change]
        for pop, applied, change in others:
            if pop >= cycle:
                break
            offset = cycle - pop
            if applied and self.first_tap <= offset <= self.last_tap:
                return True
            if change and offset == self.ratio:
                return True
            if change and self.first_load <= offset <= self.last_load and offset != self.first_load + self.load_gap:
                return True
            if change and offset == self.last_load + 1 and any(self.held(pop, later) for later in switches):
                return True
        return False

    def residual_chain(self, samples):
        """Cycle in which P takes each record, None for a flagged one, from
        every sample as (pop, applied, change, flagged). A record waits for
        the monitor's scale and square stages to be left by the record
        before it, and a flagged record passes them with no multiplier cycle.
        Every later sample popped before a cycle can hold it, not only the
        next three, because a run of switches leaves one free cycle in 18."""
        taken = []
        scale_free = scale_wait = square_free = commit_free = 0
        for index, (pop, _, _, flagged) in enumerate(samples):
            others = [sample[:3] for sample in samples[index + 1:]]
            cycle = max(pop + self.scale, scale_free)
            if flagged:
                enter = max(cycle, square_free)
                leave = max(enter + 1, commit_free)
                scale_free, scale_wait, square_free, commit_free = enter + 2, leave + 1, leave + 1, leave + 3
                taken.append(None)
                continue
            cycle = max(cycle, scale_wait)
            while self.busy(cycle, others):
                cycle += 1
            scale = cycle
            cycle += self.square
            while self.busy(cycle, others):
                cycle += 1
            scale_free, scale_wait, square_free, commit_free = scale + 6, cycle + 1, cycle + 5, cycle + 7
            taken.append(cycle + self.commit)
        return taken

    def residual_taken(self, pop, others):
        """Cycle in which P takes the record of an unflagged sample."""
        cycle = pop + self.scale
        while self.busy(cycle, others):
            cycle += 1
        cycle += self.square
        while self.busy(cycle, others):
            cycle += 1
        return cycle + self.commit


# ------------------------------------------------------------------------------
#  Integer arithmetic
# ------------------------------------------------------------------------------

def saturate(value, bits):
    limit = 1 << (bits - 1)
    return max(-limit, min(limit - 1, value))


def floor_shift(value, amount):
    return value >> amount


def round_shift(value, amount):
    """Shift right with the half LSB added first, so ties round up."""
    if amount == 0:
        return value
    return floor_shift(value + (1 << (amount - 1)), amount)


def filter_value(coefficient):
    return floor_shift(coefficient, COEFFICIENT_BITS - FILTER_BITS)


def snapshot_value(coefficient):
    return floor_shift(coefficient, COEFFICIENT_BITS - SNAPSHOT_BITS)


# ------------------------------------------------------------------------------
#  Register configuration
# ------------------------------------------------------------------------------

@dataclasses.dataclass
class LaneConfig:
    ctrl:      int   = 0x0006
    delay:     int   = 0
    threshold: int   = 0x7FFF
    shifts:    tuple = (8, 9, 10, 12)
    lengths:   tuple = (128, 256, 512)
    gain:      tuple = (UNITY_GAIN,) * GAIN_STATES
    inv_gain:  tuple = (UNITY_GAIN,) * GAIN_STATES
    taps:      int   = TAPS

    @property
    def adapt_enable(self):
        return bool(self.ctrl & CTRL_ADAPT_ENABLE)

    @property
    def restore_enable(self):
        return bool(self.ctrl & CTRL_RESTORE_ENABLE)


# ------------------------------------------------------------------------------
#  Lane state and per-sample rules
# ------------------------------------------------------------------------------

class Lane:
    """State of one enabled lane, cleared as at the rising edge of ENABLE."""

    def __init__(self, config):
        self.config = config
        taps = config.taps

        # datapath
        self.coefficients = [(0, 0)] * taps
        self.tap_line = [(0, 0)] * (taps + 2)
        self.delay_rows = [(0, 0)] * DELAY_ROWS
        self.reference_count = 0

        # detector and adaptation history
        self.sample_count = 0
        self.gain_current = 0
        self.history = collections.deque(maxlen=2)
        self.pairing_fault = False

        # step schedule
        self.stage = 0
        self.stage_count = 0

        # snapshot rows
        self.snapshot = [(0, 0)] * DELAY_ROWS
        self.valid = 0
        self.refresh_index = 0
        self.first_pass = True

        # residual monitor
        self.power = 0
        self.power_reference = 0
        self.counting = False
        self.reconverge_count = 0
        self.reconverge_last = 0
        self.symbol_residual = 0
        self.symbol_count = 0
        self.change_sample = 0
        self.block_sum = 0
        self.block_length = 0

        # event record for reports and the testbench, not registers
        self.switches = []
        self.reconvergences = []
        self.trace = []

    # pairing by count
    def pair_reference(self, n, reference):
        self.delay_rows[n % DELAY_ROWS] = reference
        self.reference_count = min(self.reference_count + 1, DELAY_ROWS)
        delay = self.config.delay
        if self.reference_count > delay:
            paired = self.delay_rows[(n - delay) % DELAY_ROWS]
        else:
            paired = (0, 0)
        self.tap_line = [paired] + self.tap_line[:-1]

    # transient detector
    def detect(self, n, rx_i, rx_q, gain, overrange):
        magnitude = max(abs(rx_i), abs(rx_q))
        over = bool(overrange) or magnitude >= self.config.threshold
        if n == 0:
            self.gain_current = gain
        change = n > 0 and gain != self.gain_current
        return over, change

    # leakage estimate, full precision
    def estimate(self):
        sum_i = 0
        sum_q = 0
        for (coefficient_i, coefficient_q), (x_i, x_q) in zip(self.coefficients, self.tap_line):
            c_i = filter_value(coefficient_i)
            c_q = filter_value(coefficient_q)
            sum_i += c_i * x_i - c_q * x_q
            sum_q += c_i * x_q + c_q * x_i
        return sum_i, sum_q

    # cleaned sample and error, the estimate in Q.13
    @staticmethod
    def output(rx_i, rx_q, estimate_i, estimate_q):
        out_i = saturate((rx_i << 16) - (estimate_i << 3), OUTPUT_BITS)
        out_q = saturate((rx_q << 16) - (estimate_q << 3), OUTPUT_BITS)
        return out_i, out_q

    @staticmethod
    def error(out_i, out_q):
        return saturate(floor_shift(out_i, 16), ERROR_BITS), saturate(floor_shift(out_q, 16), ERROR_BITS)

    # input-referred residual power and reconvergence count
    def monitor_residual(self, error, gain, flagged, change):
        if change:
            self.change_sample = self.sample_count
            self.power_reference = self.power
            self.counting = True
            self.reconverge_count = 0
            self.block_sum = 0
            self.block_length = 0
            return

        if self.counting:
            self.reconverge_count = min(self.reconverge_count + 1, 0xFFFF)

        # The error is taken at the middle of its LSB (2e + 1) and kept in half
        # LSBs until it is squared, and the average is rounded. A floored error,
        # which a shift to whole LSBs gives at INV_GAIN below 2.0, or a floored
        # average would bias the level.
        if not flagged:
            inverse = self.config.inv_gain[gain]
            scaled_i = saturate(floor_shift((2 * error[0] + 1) * inverse, 12), 17)
            scaled_q = saturate(floor_shift((2 * error[1] + 1) * inverse, 12), 17)
            power = floor_shift(scaled_i * scaled_i + scaled_q * scaled_q, 2)
            self.power += round_shift(power - self.power, 6)
            if self.counting:
                self.block_sum += power
                self.block_length += 1

        # The check uses the mean of whole 64-sample blocks, because the slow average alone
        # passes on the first sample after nearly any switch.
        if self.counting and self.block_length == RECONVERGE_BLOCK:
            limit = RECONVERGE_BLOCK * (self.power_reference + (self.power_reference >> 2))
            if self.block_sum <= limit:
                self.counting = False
                self.reconverge_last = self.reconverge_count
                self.reconvergences.append((self.change_sample, self.reconverge_count))
            else:
                self.block_sum = 0
                self.block_length = 0

    # delayed LMS update, error of sample n - 2
    def update(self, n, over, change):
        if not self.config.adapt_enable or self.pairing_fault or n < 2 or over or change:
            return False
        error, flagged, gain = self.history[0]
        if flagged or gain != self.gain_current:
            return False

        shift = self.config.shifts[self.stage]
        error_i, error_q = error
        updated = []
        for k, (coefficient_i, coefficient_q) in enumerate(self.coefficients):
            x_i, x_q = self.tap_line[k + 2]
            product_i = error_i * x_i + error_q * x_q
            product_q = error_q * x_i - error_i * x_q
            updated.append((saturate(coefficient_i + round_shift(product_i, shift), COEFFICIENT_BITS),
                            saturate(coefficient_q + round_shift(product_q, shift), COEFFICIENT_BITS)))
        self.coefficients = updated
        return True

    # background snapshot refresh
    def refresh_snapshot(self, applied, coefficients_read):
        if not applied or self.stage != LAST_STAGE:
            return
        index = self.refresh_index
        coefficient_i, coefficient_q = coefficients_read[index]
        self.snapshot[self.gain_current * 16 + index] = (snapshot_value(coefficient_i), snapshot_value(coefficient_q))

        mask = 1 << self.gain_current
        if self.first_pass and index == 0:
            self.valid &= ~mask
        if index == self.config.taps - 1:
            self.valid |= mask
            self.first_pass = False
        self.refresh_index = (index + 1) % self.config.taps

    # restore or rescale at a gain switch
    def switch_gain(self, gain, coefficients_read):
        if self.config.restore_enable and self.valid & (1 << gain):
            rows = self.snapshot[gain * 16:gain * 16 + self.config.taps]
            self.coefficients = [(stored_i << 8, stored_q << 8) for stored_i, stored_q in rows]
            self.switches.append((self.sample_count, self.gain_current, gain, "restore"))
        else:
            ratio = min(0xFFFF, (self.config.gain[gain] * self.config.inv_gain[self.gain_current]) >> 12)
            self.coefficients = [
                (saturate(floor_shift(snapshot_value(coefficient_i) * ratio, 4), COEFFICIENT_BITS),
                 saturate(floor_shift(snapshot_value(coefficient_q) * ratio, 4), COEFFICIENT_BITS))
                for coefficient_i, coefficient_q in coefficients_read]
            self.switches.append((self.sample_count, self.gain_current, gain, "rescale"))
        self.gain_current = gain

    # step schedule
    def advance_schedule(self, event):
        if event:
            self.stage = 0
            self.stage_count = 0
        elif self.stage < LAST_STAGE:
            self.stage_count += 1
            if self.stage_count >= max(self.config.lengths[self.stage], 1):
                self.stage += 1
                self.stage_count = 0

    # symbol-start latch
    def symbol_start(self):
        self.symbol_residual = (self.power >> 16) & 0xFFFF
        self.symbol_count = (self.symbol_count + 1) & 0xFFFF

    # pairing lost
    def set_pairing_fault(self):
        self.pairing_fault = True
        self.valid = 0

    # one consumed rx sample
    def step(self, rx_sample, reference):
        rx_i, rx_q, gain, overrange = rx_sample
        n = self.sample_count

        self.pair_reference(n, reference)
        over, change = self.detect(n, rx_i, rx_q, gain, overrange)
        flagged = over or change

        estimate_i, estimate_q = self.estimate()
        out_i, out_q = self.output(rx_i, rx_q, estimate_i, estimate_q)
        error = self.error(out_i, out_q)
        self.monitor_residual(error, gain, flagged, change)

        coefficients_read = self.coefficients
        applied = self.update(n, over, change)
        self.refresh_snapshot(applied, coefficients_read)
        if change:
            self.switch_gain(gain, coefficients_read)
        self.advance_schedule(flagged)
        if flagged:
            self.refresh_index = 0
            self.first_pass = True

        self.history.append((error, flagged, gain))
        self.sample_count += 1
        self.trace.append((flagged, applied, (self.power >> 16) & 0xFFFF))
        return gain, out_i, out_q

    def registers(self):
        return {
            "RECONVERGE_LAST": self.reconverge_last,
            "RESIDUAL":        (self.power >> 16) & 0xFFFF,
            "SNAPSHOT_VALID":  self.valid,
            "SAMPLE_COUNT":    self.sample_count & 0xFFFF,
            "SYMBOL_RESIDUAL": self.symbol_residual,
            "SYMBOL_COUNT":    self.symbol_count,
        }


# ------------------------------------------------------------------------------
#  Whole-stream run
# ------------------------------------------------------------------------------

def run_lane(config, reference, rx, symbol_starts=(), fault_from=None):
    """Run one lane from enable over rx (i, q, gain, ovr) and reference (i, q).

    Returns the (gain, out_i, out_q) of every sample and the final Lane, whose
    registers() gives the register values at the end of the run.

    symbol_starts holds the sample indices before which a symbol-start pulse
    arrives. Outputs after fault_from are not defined by the hardware and are
    returned only for inspection.
    """
    if len(reference) < len(rx):
        raise ValueError("reference stream shorter than rx stream")
    lane = Lane(config)
    starts = set(symbol_starts)
    outputs = []
    for n, sample in enumerate(rx):
        if n in starts:
            lane.symbol_start()
        if fault_from is not None and n == fault_from:
            lane.set_pairing_fault()
        outputs.append(lane.step(sample, reference[n]))
    return outputs, lane
