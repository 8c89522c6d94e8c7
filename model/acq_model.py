# ============================================================================
# acq_model.py : bit-exact reference model of acq_engine
# ============================================================================
import numpy as np

POINTS         = 2048
LOG2_POINTS    = 11
CAPTURE_LENGTH = 4 * POINTS
WORD_MASK      = 0xFFFFFFFF
GRID_MAX       = 0xFFFFFFFF
INT16_MIN      = -32768
INT16_MAX      = 32767
WIPE_AMPLITUDE = 4095

RESET_EXCLUSION  = 2
RESET_IFFT_SCALE = 0x554
RESET_THRESHOLD  = 0x80

OPCODE_SEARCH  = 0x20
OPCODE_MONITOR = 0x21


# ----------------------------------------------------------------------------
# Arithmetic
# ----------------------------------------------------------------------------
def sat16(value):
    return np.clip(value, INT16_MIN, INT16_MAX)


def bitrev11(index):
    index = np.asarray(index, dtype=np.int64)
    result = np.zeros_like(index)
    for bit in range(LOG2_POINTS):
        result |= ((index >> bit) & 1) << (LOG2_POINTS - 1 - bit)
    return result


def round_half_away(value):
    value = np.asarray(value, dtype=np.float64)
    return (np.sign(value) * np.floor(np.abs(value) + 0.5)).astype(np.int64)


def to_signed16(field):
    field = np.asarray(field, dtype=np.int64) & 0xFFFF
    return np.where(field >= 0x8000, field - 0x10000, field)


# ----------------------------------------------------------------------------
# Samples
# ----------------------------------------------------------------------------
def decode_component(code):
    code = np.asarray(code, dtype=np.int64)
    magnitude = np.where(code & 1, 3, 1)
    return np.where(code & 2, -magnitude, magnitude)


def decode_samples(nibbles):
    nibbles = np.asarray(nibbles, dtype=np.int64)
    return decode_component(nibbles >> 2), decode_component(nibbles & 3)


def encode_component(value):
    value = np.asarray(value, dtype=np.int64)
    if np.any((np.abs(value) != 1) & (np.abs(value) != 3)):
        raise ValueError("sample values must be +1, +3, -1 or -3")
    return np.where(value < 0, 2, 0) | np.where(np.abs(value) == 3, 1, 0)


def encode_samples(in_phase, quadrature):
    return (encode_component(in_phase) << 2) | encode_component(quadrature)


# ----------------------------------------------------------------------------
# Tables
# ----------------------------------------------------------------------------
def wipe_tables():
    angle = 2.0 * np.pi * np.arange(64) / 64.0
    cosine = round_half_away(WIPE_AMPLITUDE * np.cos(angle))
    sine = round_half_away(WIPE_AMPLITUDE * np.sin(angle))
    return cosine, sine


def twiddle_payload():
    angle = 2.0 * np.pi * np.arange(1, 257) / POINTS
    cosine = np.minimum(32767, np.floor(32768.0 * np.cos(angle) + 0.5)).astype(np.int64)
    sine = np.minimum(32767, np.floor(32768.0 * np.sin(angle) + 0.5)).astype(np.int64)
    return ((cosine & 0xFFFF) << 16) | (sine & 0xFFFF)


def twiddle_octants(payload):
    payload = np.asarray(payload, dtype=np.int64)
    if payload.shape != (256,):
        raise ValueError("twiddle payload must hold 256 words")

    # k = 0 is exact and not stored
    table_cos = np.concatenate(([32768], (payload >> 16) & 0xFFFF))
    table_sin = np.concatenate(([0], payload & 0xFFFF))

    k = np.arange(1024)
    cosine = np.empty(1024, dtype=np.int64)
    sine = np.empty(1024, dtype=np.int64)

    first = k <= 256
    cosine[first] = table_cos[k[first]]
    sine[first] = table_sin[k[first]]

    second = (k >= 257) & (k <= 512)
    cosine[second] = table_sin[512 - k[second]]
    sine[second] = table_cos[512 - k[second]]

    third = (k >= 513) & (k <= 768)
    cosine[third] = -table_sin[k[third] - 512]
    sine[third] = table_cos[k[third] - 512]

    fourth = k >= 769
    cosine[fourth] = -table_cos[1024 - k[fourth]]
    sine[fourth] = table_sin[1024 - k[fourth]]

    return cosine, sine


def code_payload(replica):
    """Pack the conjugate spectrum of a sampled +/-1 replica as LOAD_CODE words.

    The spectrum is scaled by the largest power of two that keeps every real
    and imaginary part within 32,767 after rounding half away from zero, so
    the strongest line uses between half and all of the 16-bit range.
    Returns the 2,048 words and the exponent of the scale.
    """
    replica = np.asarray(replica, dtype=np.float64)
    if replica.shape != (POINTS,):
        raise ValueError("replica must hold 2,048 samples")
    spectrum = np.conj(np.fft.fft(replica))
    largest = max(np.max(np.abs(spectrum.real)), np.max(np.abs(spectrum.imag)))

    exponent = 0
    while np.floor(largest * 2.0 ** (exponent + 1) + 0.5) <= INT16_MAX:
        exponent += 1
    while np.floor(largest * 2.0 ** exponent + 0.5) > INT16_MAX:
        exponent -= 1

    real = round_half_away(spectrum.real * 2.0 ** exponent)
    imag = round_half_away(spectrum.imag * 2.0 ** exponent)
    order = bitrev11(np.arange(POINTS))
    return pack_complex(real[order], imag[order]), exponent


def pack_complex(real, imag):
    real = np.asarray(real, dtype=np.int64)
    imag = np.asarray(imag, dtype=np.int64)
    return ((real & 0xFFFF) << 16) | (imag & 0xFFFF)


def unpack_complex(words):
    words = np.asarray(words, dtype=np.int64)
    return to_signed16(words >> 16), to_signed16(words)


# ----------------------------------------------------------------------------
# Carrier wipe
# ----------------------------------------------------------------------------
def carrier_wipe(in_phase, quadrature, frequency_word, first_sample=0):
    cosine, sine = wipe_tables()
    count = np.asarray(in_phase).shape[-1]
    n = np.arange(first_sample, first_sample + count, dtype=np.int64)
    phase = ((frequency_word & WORD_MASK) * n) & WORD_MASK
    index = phase >> 26
    real = in_phase * cosine[index] + quadrature * sine[index]
    imag = quadrature * cosine[index] - in_phase * sine[index]
    return real, imag


# ----------------------------------------------------------------------------
# Twiddle multiplication
# ----------------------------------------------------------------------------
def twiddle_multiply(data_real, data_imag, cosine, sine):
    real = sat16((data_real * cosine + data_imag * sine + 16384) >> 15)
    imag = sat16((data_imag * cosine - data_real * sine + 16384) >> 15)
    return real, imag


def twiddle_multiply_conjugate(data_real, data_imag, cosine, sine):
    real = sat16((data_real * cosine - data_imag * sine + 16384) >> 15)
    imag = sat16((data_imag * cosine + data_real * sine + 16384) >> 15)
    return real, imag


# ----------------------------------------------------------------------------
# Forward transform
# ----------------------------------------------------------------------------
def forward_fft(real, imag, twiddles):
    """Decimation in frequency over the last axis; output in memory order."""
    cosine, sine = twiddles
    batch = real.shape[:-1]
    real = np.array(real, dtype=np.int64)
    imag = np.array(imag, dtype=np.int64)

    for stage in range(LOG2_POINTS):
        span = 1024 >> stage
        shape = batch + (POINTS // (2 * span), 2, span)
        real = real.reshape(shape)
        imag = imag.reshape(shape)
        k = np.arange(span) << stage

        upper_real = real[..., 0, :]
        upper_imag = imag[..., 0, :]
        lower_real = real[..., 1, :]
        lower_imag = imag[..., 1, :]

        sum_real = (upper_real + lower_real + 1) >> 1
        sum_imag = (upper_imag + lower_imag + 1) >> 1
        difference_real = sat16((upper_real - lower_real + 1) >> 1)
        difference_imag = sat16((upper_imag - lower_imag + 1) >> 1)
        product_real, product_imag = twiddle_multiply(
            difference_real, difference_imag, cosine[k], sine[k])

        real = np.stack((sum_real, product_real), axis=-2)
        imag = np.stack((sum_imag, product_imag), axis=-2)

    return real.reshape(batch + (POINTS,)), imag.reshape(batch + (POINTS,))


# ----------------------------------------------------------------------------
# Product with the code spectrum
# ----------------------------------------------------------------------------
def code_product(real, imag, code_real, code_imag):
    product_real = sat16((real * code_real - imag * code_imag + 16384) >> 15)
    product_imag = sat16((real * code_imag + imag * code_real + 16384) >> 15)
    return product_real, product_imag


# ----------------------------------------------------------------------------
# Inverse transform
# ----------------------------------------------------------------------------
def inverse_fft(real, imag, twiddles, ifft_scale):
    """Decimation in time over the last axis; input in memory order."""
    cosine, sine = twiddles
    batch = real.shape[:-1]
    real = np.array(real, dtype=np.int64)
    imag = np.array(imag, dtype=np.int64)

    for stage in range(LOG2_POINTS):
        span = 1 << stage
        shape = batch + (POINTS // (2 * span), 2, span)
        real = real.reshape(shape)
        imag = imag.reshape(shape)
        k = np.arange(span) << (10 - stage)

        upper_real = real[..., 0, :]
        upper_imag = imag[..., 0, :]
        rotated_real, rotated_imag = twiddle_multiply_conjugate(
            real[..., 1, :], imag[..., 1, :], cosine[k], sine[k])

        if (ifft_scale >> stage) & 1:
            sum_real = (upper_real + rotated_real + 1) >> 1
            sum_imag = (upper_imag + rotated_imag + 1) >> 1
            difference_real = sat16((upper_real - rotated_real + 1) >> 1)
            difference_imag = sat16((upper_imag - rotated_imag + 1) >> 1)
        else:
            sum_real = sat16(upper_real + rotated_real)
            sum_imag = sat16(upper_imag + rotated_imag)
            difference_real = sat16(upper_real - rotated_real)
            difference_imag = sat16(upper_imag - rotated_imag)

        real = np.stack((sum_real, difference_real), axis=-2)
        imag = np.stack((sum_imag, difference_imag), axis=-2)

    return real.reshape(batch + (POINTS,)), imag.reshape(batch + (POINTS,))


# ----------------------------------------------------------------------------
# Power and grid
# ----------------------------------------------------------------------------
def power(real, imag):
    return real * real + imag * imag


def accumulate(block_powers):
    """Add the powers of successive blocks (first axis) with saturation.

    Returns the grid and, for each point, whether a sum passed 2^32 - 1,
    which is the carry out of the grid adder.
    """
    grid = np.zeros(block_powers.shape[1:], dtype=np.int64)
    clipped = np.zeros(block_powers.shape[1:], dtype=bool)
    for block_power in block_powers:
        total = grid + block_power
        clipped |= total > GRID_MAX
        grid = np.minimum(total, GRID_MAX)
    return grid, clipped


# ----------------------------------------------------------------------------
# Peak finder
# ----------------------------------------------------------------------------
def find_peak(grid, exclusion):
    grid = np.asarray(grid, dtype=np.int64)
    exclusion &= 0x7FF

    delay = int(np.argmax(grid))
    peak = int(grid[delay])

    distance = np.abs(np.arange(POINTS) - delay)
    distance = np.minimum(distance, POINTS - distance)
    outside = grid[distance > exclusion]
    runner_up = int(outside.max()) if outside.size else 0

    if runner_up == 0:
        return delay, peak, 0, 0xFFFF, 1
    ratio = min(65535, (256 * peak) // runner_up)
    return delay, peak, runner_up, ratio, 0


# ----------------------------------------------------------------------------
# Monitor statistics
# ----------------------------------------------------------------------------
def monitor_statistics(spectrum, threshold):
    spectrum = np.asarray(spectrum, dtype=np.int64)
    mean = int(spectrum.sum()) // POINTS
    flagged = np.nonzero(16 * spectrum > (threshold & 0xFF) * mean)[0]
    return mean, flagged


# ----------------------------------------------------------------------------
# Engine
# ----------------------------------------------------------------------------
class SearchResult:
    def __init__(self, words, grid, bins, clipped):
        self.words = words
        self.grid = grid
        self.bins = bins
        self.clipped = clipped

    @property
    def delay(self):
        return self.words[0]

    @property
    def bin(self):
        return self.words[1]

    @property
    def ratio(self):
        return (self.words[4] & 0xFFFF) / 256.0

    @property
    def zero_flag(self):
        return (self.words[4] >> 16) & 1

    @property
    def clip_flag(self):
        return (self.words[4] >> 17) & 1


class MonitorResult:
    def __init__(self, words, grid, flagged):
        self.words = words
        self.grid = grid
        self.flagged = flagged


class AcqEngine:
    def __init__(self, twiddle_words=None, code_words=None,
                 exclusion=RESET_EXCLUSION, ifft_scale=RESET_IFFT_SCALE,
                 threshold=RESET_THRESHOLD):
        if twiddle_words is None:
            twiddle_words = twiddle_payload()
        self.twiddles = twiddle_octants(twiddle_words)
        self.code = None if code_words is None else unpack_complex(code_words)
        self.exclusion = exclusion & 0x7FF
        self.ifft_scale = ifft_scale & 0x7FF
        self.threshold = threshold & 0xFF

    def load_twiddle(self, words):
        self.twiddles = twiddle_octants(words)

    def load_code(self, words):
        self.code = unpack_complex(words)

    def blocks(self, capture, block_count):
        capture = np.asarray(capture, dtype=np.int64)
        if capture.size < block_count * POINTS:
            raise ValueError("capture shorter than the blocks asked for")
        in_phase, quadrature = decode_samples(capture[:block_count * POINTS])
        return in_phase, quadrature

    def correlate_bin(self, in_phase, quadrature, frequency_word, block_count):
        wiped_real, wiped_imag = carrier_wipe(in_phase, quadrature, frequency_word)
        shape = (block_count, POINTS)
        spectrum = forward_fft(wiped_real.reshape(shape), wiped_imag.reshape(shape),
                               self.twiddles)
        product = code_product(spectrum[0], spectrum[1], self.code[0], self.code[1])
        delay = inverse_fft(product[0], product[1], self.twiddles, self.ifft_scale)
        return accumulate(power(delay[0], delay[1]))

    def search(self, capture, first_word, step_word, bin_count, block_count,
               start_count=0):
        if self.code is None:
            raise ValueError("code spectrum not loaded")
        if not 1 <= bin_count <= 255 or not 1 <= block_count <= 4:
            raise ValueError("bin or block count out of range")
        in_phase, quadrature = self.blocks(capture, block_count)

        best = None
        bins = []
        grid = None
        clipped = np.zeros((bin_count, POINTS), dtype=bool)
        for j in range(bin_count):
            frequency_word = (first_word + j * step_word) & WORD_MASK
            grid, clipped[j] = self.correlate_bin(in_phase, quadrature, frequency_word,
                                                  block_count)
            delay, peak, runner_up, ratio, zero = find_peak(grid, self.exclusion)
            entry = (j, delay, peak, runner_up, ratio, zero, frequency_word)
            bins.append(entry)
            if best is None or peak > best[2]:
                best = entry

        j, delay, peak, runner_up, ratio, zero, frequency_word = best
        words = [
            delay,
            j,
            peak,
            runner_up,
            ratio | (zero << 16) | (int(clipped.any()) << 17),
            start_count & WORD_MASK,
            frequency_word,
        ]
        return SearchResult(words, grid, bins, clipped)

    def monitor(self, capture, block_count):
        if not 1 <= block_count <= 4:
            raise ValueError("block count out of range")
        in_phase, quadrature = self.blocks(capture, block_count)

        wiped_real, wiped_imag = carrier_wipe(in_phase, quadrature, 0)
        shape = (block_count, POINTS)
        spectrum = forward_fft(wiped_real.reshape(shape), wiped_imag.reshape(shape),
                               self.twiddles)
        by_memory, _ = accumulate(power(spectrum[0], spectrum[1]))
        grid = np.empty(POINTS, dtype=np.int64)
        grid[bitrev11(np.arange(POINTS))] = by_memory

        mean, flagged = monitor_statistics(grid, self.threshold)
        words = [mean, len(flagged)]
        for slot in range(8):
            if slot < len(flagged):
                words += [int(flagged[slot]), int(grid[flagged[slot]])]
            else:
                words += [0xFFFFFFFF, 0]
        return MonitorResult(words, grid, flagged)
