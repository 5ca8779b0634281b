# ==============================================================================
#  signals.py    Reference, leakage channel and rx stream synthesis
# ==============================================================================

import numpy

from agave_model import GAIN_STATES, TAPS, UNITY_GAIN

REFERENCE_RMS     = 600.0
REFERENCE_PEAK    = 2047
REFERENCE_BAND    = 0.45
REFERENCE_SHAPING = 15
LEAKAGE_RMS       = 4000.0
NOISE_RMS         = 20.0
CHANNEL_DECAY     = 3.0
RX_LIMIT          = 32767


# ------------------------------------------------------------------------------
#  Gain tables
# ------------------------------------------------------------------------------

def gain_table():
    return tuple(min(0xFFFF, round(UNITY_GAIN * 2.0 ** ((state - 8) / 2))) for state in range(GAIN_STATES))


def inverse_gain_table():
    return tuple(min(0xFFFF, round(UNITY_GAIN * UNITY_GAIN / gain)) for gain in gain_table())


# ------------------------------------------------------------------------------
#  Reference
# ------------------------------------------------------------------------------

def lowpass(band, length):
    index = numpy.arange(length) - (length - 1) / 2
    response = band * numpy.sinc(band * index) * numpy.hamming(length)
    return response / response.sum()


def reference_stream(count, seed):
    """Band-limited complex noise, 12-bit, per-component RMS near REFERENCE_RMS."""
    generator = numpy.random.default_rng(seed)
    response = lowpass(2 * REFERENCE_BAND, REFERENCE_SHAPING)
    white = generator.standard_normal(count + len(response)) + 1j * generator.standard_normal(count + len(response))
    shaped = numpy.convolve(white, response, mode="valid")[:count]
    shaped *= REFERENCE_RMS / numpy.sqrt(numpy.mean(shaped.real ** 2 + shaped.imag ** 2) / 2)
    i = numpy.clip(numpy.rint(shaped.real), -REFERENCE_PEAK, REFERENCE_PEAK).astype(int)
    q = numpy.clip(numpy.rint(shaped.imag), -REFERENCE_PEAK, REFERENCE_PEAK).astype(int)
    return i + 1j * q


# ------------------------------------------------------------------------------
#  Leakage channel
# ------------------------------------------------------------------------------

def leakage_channel(reference, seed, taps=TAPS):
    """Decaying complex taps scaled so that the leakage RMS is LEAKAGE_RMS at unity gain."""
    generator = numpy.random.default_rng(seed)
    envelope = numpy.exp(-numpy.arange(taps) / CHANNEL_DECAY)
    phase = numpy.exp(2j * numpy.pi * generator.random(taps))
    spread = 1.0 + 0.3 * generator.standard_normal(taps)
    channel = envelope * spread * phase
    leakage = numpy.convolve(reference, channel)[:len(reference)]
    return channel * LEAKAGE_RMS / numpy.sqrt(numpy.mean(numpy.abs(leakage) ** 2))


def leakage(reference, channel, delay, count):
    """Leakage on rx sample n from reference samples n - delay - k, zero before sample 0."""
    delayed = numpy.concatenate([numpy.zeros(delay, dtype=complex), reference])[:count]
    return numpy.convolve(delayed, channel)[:count]


# ------------------------------------------------------------------------------
#  Rx stream
# ------------------------------------------------------------------------------

def rx_stream(input_signal, states, overrange=None, flag_clipping=True, gain=None):
    """Apply the AGC gain of each sample's state, round and saturate to 16 bits.

    input_signal is input-referred (leakage, noise, blockers), so the noise
    keeps its level when the gain state changes. The overrange flag is raised
    on every clipped sample (unless flag_clipping is false) and wherever the
    overrange mask is set.
    """
    table = gain_table() if gain is None else gain
    gains = numpy.array(table, dtype=float)[states] / UNITY_GAIN
    scaled = input_signal * gains
    i = numpy.rint(scaled.real)
    q = numpy.rint(scaled.imag)
    clipped = (i > RX_LIMIT) | (q > RX_LIMIT) | (i < -RX_LIMIT - 1) | (q < -RX_LIMIT - 1)
    i = numpy.clip(i, -RX_LIMIT - 1, RX_LIMIT).astype(int)
    q = numpy.clip(q, -RX_LIMIT - 1, RX_LIMIT).astype(int)
    flags = clipped if flag_clipping else numpy.zeros(len(states), dtype=bool)
    if overrange is not None:
        flags = flags | overrange
    return [(int(a), int(b), int(state), int(flag)) for a, b, state, flag in zip(i, q, states, flags)]


def noise(count, seed, rms=NOISE_RMS):
    generator = numpy.random.default_rng(seed)
    return rms * (generator.standard_normal(count) + 1j * generator.standard_normal(count))


# ------------------------------------------------------------------------------
#  Gain-step stimulus
# ------------------------------------------------------------------------------

STEP_DB           = 6.0
STEP_NOISE_LIMIT  = 24.0


def step_gain(state):
    """Gain of a state in 6 dB steps from unity, repeating every four states."""
    return 10.0 ** (-STEP_DB * (state % 4) / 20.0)


def step_gain_table():
    return tuple(min(0xFFFF, round(UNITY_GAIN * step_gain(state))) for state in range(GAIN_STATES))


def step_inverse_gain_table():
    return tuple(min(0xFFFF, round(UNITY_GAIN / step_gain(state))) for state in range(GAIN_STATES))


def uniform_reference(count, seed):
    """Independent components, uniform over the full 12-bit range."""
    generator = numpy.random.default_rng(seed)
    samples = generator.integers(-REFERENCE_PEAK, REFERENCE_PEAK + 1, size=(count, 2))
    return samples[:, 0] + 1j * samples[:, 1]


def hyperbolic_channel(seed, taps=TAPS):
    """Tap k uniform within +-scale / (1 + k) per component, scale between 1 and 3."""
    generator = numpy.random.default_rng(seed)
    scale = generator.uniform(1.0, 3.0)
    envelope = scale / (1.0 + numpy.arange(taps))
    return envelope * (generator.uniform(-1.0, 1.0, taps) + 1j * generator.uniform(-1.0, 1.0, taps))


def uniform_noise(count, seed, limit=STEP_NOISE_LIMIT):
    generator = numpy.random.default_rng(seed)
    return limit * (generator.uniform(-1.0, 1.0, count) + 1j * generator.uniform(-1.0, 1.0, count))
