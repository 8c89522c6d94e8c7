# ============================================================================
# signals.py : synthetic 2-bit I/Q captures for model tests
# ============================================================================
import numpy as np

import acq_model

SAMPLE_RATE = 2.048e6
WORD_SCALE  = 2.0 ** 32 / SAMPLE_RATE


def frequency_word(hertz):
    return int(np.floor(hertz * WORD_SCALE + 0.5)) & acq_model.WORD_MASK


def word_hertz(word):
    word &= acq_model.WORD_MASK
    if word >= 1 << 31:
        word -= 1 << 32
    return word / WORD_SCALE


def quantize(values, threshold):
    magnitude = np.where(np.abs(values) > threshold, 3, 1)
    return np.where(values < 0, -magnitude, magnitude)


def signal_amplitude(cn0_dbhz):
    """Carrier amplitude for a C/N0 against complex noise of unit variance per component."""
    return np.sqrt(2.0 * 10.0 ** (cn0_dbhz / 10.0) / SAMPLE_RATE)


def capture(seed, code_levels=None, delay=0, doppler=0.0, cn0_dbhz=45.0,
            tones=(), blocks=4, noise=1.0):
    """Return 2,048 x blocks sample nibbles of code, tones and Gaussian noise.

    code_levels holds one millisecond of the +/-1 replica at 2.048 Msps and
    is rolled by delay samples. Each tone is (frequency in Hz, amplitude).
    The frequency is applied as exp(+j 2 pi f n / fs), which a search bin of
    the same frequency word removes.
    """
    generator = np.random.default_rng(seed)
    count = blocks * acq_model.POINTS
    n = np.arange(count)
    baseband = np.zeros(count, dtype=np.complex128)
    power = 0.0

    if code_levels is not None:
        amplitude = signal_amplitude(cn0_dbhz)
        phase = generator.uniform(0.0, 2.0 * np.pi)
        code = np.tile(np.roll(code_levels, delay), blocks)
        baseband += amplitude * code * np.exp(1j * (2.0 * np.pi * doppler * n / SAMPLE_RATE + phase))
        power += amplitude ** 2

    for hertz, amplitude in tones:
        phase = generator.uniform(0.0, 2.0 * np.pi)
        baseband += amplitude * np.exp(1j * (2.0 * np.pi * hertz * n / SAMPLE_RATE + phase))
        power += amplitude ** 2

    if noise > 0.0:
        baseband += noise * (generator.standard_normal(count) + 1j * generator.standard_normal(count))
        power += 2.0 * noise ** 2

    # threshold at one sigma of each component
    threshold = np.sqrt(power / 2.0)
    in_phase = quantize(baseband.real, threshold)
    quadrature = quantize(baseband.imag, threshold)
    return acq_model.encode_samples(in_phase, quadrature)
