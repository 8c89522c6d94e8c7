# ============================================================================
# selftest.py : self-test of the reference model and code generators
# ============================================================================
import sys
import time

import numpy as np

import acq_model
import codes
import signals

POINTS = acq_model.POINTS

rows = []


def record(name, passed, detail):
    rows.append((name, bool(passed), detail))


def circular_distance(first, second):
    distance = abs(first - second) % POINTS
    return min(distance, POINTS - distance)


# ----------------------------------------------------------------------------
# Code generators
# ----------------------------------------------------------------------------
def test_codes():
    for name, passed, detail in codes.check_codes():
        record(name, passed, detail)


# ----------------------------------------------------------------------------
# Acquisition with the reset registers
# ----------------------------------------------------------------------------
LABELS = {"gps": "GPS", "beidou": "BeiDou", "glonass": "GLONASS"}

ACQUISITIONS = (
    # system    prn   channel  delay    doppler  cn0   blocks  seed
    ("gps",     19,   0,       1234.25, -3000.0, 44.0, 4,      201),
    ("beidou",  6,    0,       377.5,   1750.0,  44.0, 4,      202),
    ("glonass", None, -1,      1900.75, 2250.0,  44.0, 4,      203),
)


def test_acquisition():
    step = signals.frequency_word(500.0)
    bin_count = 5
    for system, prn, channel, delay, doppler, cn0, blocks, seed in ACQUISITIONS:
        chips = codes.chips_of(system, prn)
        offset = channel * codes.GLONASS_CHANNEL_SPACING
        planted = codes.sample_code(chips, delay=delay)
        capture = signals.capture(seed, planted, delay=0, doppler=offset + doppler + 40.0,
                                  cn0_dbhz=cn0, blocks=4)
        code, exponent = acq_model.code_payload(codes.sample_code(chips))

        first = signals.frequency_word(offset + doppler - 1000.0)
        engine = acq_model.AcqEngine(code_words=code)
        started = time.perf_counter()
        result = engine.search(capture, first, step, bin_count, blocks)
        elapsed = time.perf_counter() - started

        peak_amplitude = np.sqrt(result.words[2] / blocks)
        found = circular_distance(result.delay, delay) <= 1.0 and result.bin == 2
        record("%s acquisition" % LABELS[system], found,
               "delay %d (planted %.2f), bin %d of %d, ratio %.2f, |y| %.0f, "
               "code scale 2^%d, %.3f s" % (
                   result.delay, delay, result.bin, bin_count, result.ratio,
                   peak_amplitude, exponent, elapsed))


# ----------------------------------------------------------------------------
# Monitor
# ----------------------------------------------------------------------------
def test_monitor():
    interferer_bin = 613
    capture = signals.capture(301, tones=((interferer_bin * 1000.0, 0.5),), noise=1.0)
    result = acq_model.AcqEngine().monitor(capture, 2)
    listed = [result.words[2 + 2 * slot] for slot in range(8)]
    record("monitor interferer", interferer_bin in listed,
           "bin %d flagged among %d, power %d, mean %d" % (
               interferer_bin, result.words[1], result.grid[interferer_bin], result.words[0]))

    counts = []
    for blocks in (1, 2, 4):
        noise_only = signals.capture(302 + blocks, noise=1.0)
        counts.append(acq_model.AcqEngine().monitor(noise_only, blocks).words[1])
    record("monitor noise flags", max(counts) <= 2,
           "THRESHOLD 8.0 flags %d, %d and %d noise bins with 1, 2 and 4 blocks" % tuple(counts))


# ----------------------------------------------------------------------------
# Transforms against numpy
# ----------------------------------------------------------------------------
def test_transforms():
    generator = np.random.default_rng(401)
    twiddles = acq_model.twiddle_octants(acq_model.twiddle_payload())
    order = acq_model.bitrev11(np.arange(POINTS))

    real = generator.integers(-17000, 17001, POINTS)
    imag = generator.integers(-17000, 17001, POINTS)
    spectrum = acq_model.forward_fft(real, imag, twiddles)
    reference = np.fft.fft(real + 1j * imag)[order] / POINTS
    error = np.abs(spectrum[0] + 1j * spectrum[1] - reference)
    rms = np.sqrt(np.mean(error ** 2))
    record("forward transform", rms < 1.5 and error.max() < 6.0,
           "error %.2f rms, %.2f max, on %.0f rms" % (
               rms, error.max(), np.sqrt(np.mean(np.abs(reference) ** 2))))

    for scale, halvings in ((0x7FF, 11), (0x155, 5)):
        size = 32767 if halvings == 11 else 1200
        product_real = generator.integers(-size, size + 1, POINTS)
        product_imag = generator.integers(-size, size + 1, POINTS)
        delay = acq_model.inverse_fft(product_real, product_imag, twiddles, scale)
        natural = np.empty(POINTS, dtype=np.complex128)
        natural[order] = product_real + 1j * product_imag
        reference = np.fft.ifft(natural) * POINTS / 2.0 ** halvings
        error = np.abs(delay[0] + 1j * delay[1] - reference)
        rms = np.sqrt(np.mean(error ** 2))
        limit = (1.5, 6.0) if halvings == 11 else (4.0, 64.0)
        record("inverse transform 0x%03X" % scale, rms < limit[0] and error.max() < limit[1],
               "error %.2f rms, %.2f max, on %.0f rms" % (
                   rms, error.max(), np.sqrt(np.mean(np.abs(reference) ** 2))))

    # Each halving rounds half up, a mean error of +0.25 in both parts of
    # every point, and the later stages add that constant into delay 0. With
    # IFFT_SCALE 0x155 the expected sum is 0.25 (64 + 32 + 16 + 8 + 4) = 31.
    bias = np.zeros(2)
    trials = 20
    for _ in range(trials):
        product_real = generator.integers(-1200, 1201, POINTS)
        product_imag = generator.integers(-1200, 1201, POINTS)
        delay = acq_model.inverse_fft(product_real, product_imag, twiddles, 0x155)
        natural = np.empty(POINTS, dtype=np.complex128)
        natural[order] = product_real + 1j * product_imag
        reference = np.fft.ifft(natural) * POINTS / 32.0
        bias += [delay[0][0] - reference[0].real, delay[1][0] - reference[0].imag]
    bias /= trials
    record("delay 0 rounding bias", np.all(np.abs(bias - 31.0) < 6.0),
           "%.1f and %.1f LSB mean error at delay 0 with 0x155, 31 expected" % tuple(bias))

    # forward errors of about 1 LSB grow by sqrt(2,048) through an
    # unscaled inverse transform
    delay = acq_model.inverse_fft(spectrum[0], spectrum[1], twiddles, 0)
    error = np.abs(delay[0] + 1j * delay[1] - (real + 1j * imag))
    rms = np.sqrt(np.mean(error ** 2))
    record("round trip", rms < 2.0 * np.sqrt(POINTS),
           "error %.1f rms on %.0f rms" % (rms, np.sqrt(np.mean(real ** 2 + imag ** 2))))


# ----------------------------------------------------------------------------
# Twiddle octants
# ----------------------------------------------------------------------------
def test_octants():
    payload = acq_model.twiddle_payload()
    cosine, sine = acq_model.twiddle_octants(payload)
    angle = 2.0 * np.pi * np.arange(1024) / POINTS
    error = max(np.abs(cosine - 32768.0 * np.cos(angle)).max(),
                np.abs(sine - 32768.0 * np.sin(angle)).max())
    record("twiddle octants", error <= 1.0, "largest error %.3f LSB over k = 0 to 1,023" % error)

    # the folding fault of review finding R2 must change the twiddle case
    capture = signals.capture(104, tones=((-1000.0, 1.0),), noise=0.0)
    flat = acq_model.pack_complex(np.full(POINTS, 32767), np.zeros(POINTS))
    good = acq_model.AcqEngine(payload, flat).search(capture, 0, 0, 1, 1)
    faulty = acq_model.AcqEngine(payload, flat)
    for k in (256, 768):
        faulty.twiddles[0][k] = 32768
        faulty.twiddles[1][k] = 0
    bad = faulty.search(capture, 0, 0, 1, 1)
    changed = np.count_nonzero(good.grid != bad.grid)
    record("folded twiddle fault", changed > 0, "%d grid values change" % changed)


# ----------------------------------------------------------------------------
# Circular exclusion and zero runner-up
# ----------------------------------------------------------------------------
def test_exclusion():
    grid = np.full(POINTS, 10, dtype=np.int64)
    grid[[2046, 2047, 0, 1, 2, 3]] = [800, 900, 1000, 700, 600, 50]
    delay, peak, runner_up, ratio, zero = acq_model.find_peak(grid, 2)
    record("exclusion at delay 0", (delay, runner_up, ratio) == (0, 50, 5120),
           "D %d, P2 %d, ratio 0x%04X" % (delay, runner_up, ratio))

    grid = np.full(POINTS, 10, dtype=np.int64)
    grid[[2044, 2045, 2046, 2047, 0, 1, 2]] = [40, 800, 900, 1000, 700, 600, 30]
    delay, peak, runner_up, ratio, zero = acq_model.find_peak(grid, 2)
    record("exclusion at delay 2047", (delay, runner_up) == (2047, 40),
           "D %d, P2 %d, ratio 0x%04X" % (delay, runner_up, ratio))

    delay, peak, runner_up, ratio, zero = acq_model.find_peak(grid, 1024)
    record("zero runner-up", (runner_up, ratio, zero) == (0, 0xFFFF, 1),
           "W 1024 gives P2 %d, ratio 0x%04X, flag %d" % (runner_up, ratio, zero))

    # P1 at several delays: D is the lowest of them, at each delay of a row
    passed = True
    for first in range(1000, 1004):
        grid = np.full(POINTS, 10, dtype=np.int64)
        grid[first:first + 3] = 5000
        delay, peak, runner_up, ratio, zero = acq_model.find_peak(grid, 2)
        passed = passed and (delay, peak) == (first, 5000)
    record("tie at the peak", passed, "D is the lowest of three delays with P1, from 1000 to 1003")

    grid = np.zeros(POINTS, dtype=np.int64)
    grid[[5, 700]] = [70000, 200]
    delay, peak, runner_up, ratio, zero = acq_model.find_peak(grid, 2)
    record("ratio limit", ratio == 65535 and zero == 0, "ratio 0x%04X" % ratio)

    # signals on either side of the wrap through the whole model
    chips = codes.gps_ca(7)
    code = acq_model.code_payload(codes.sample_code(chips))[0]
    engine = acq_model.AcqEngine(code_words=code)
    for planted, seed in ((0, 501), (2047, 502)):
        capture = signals.capture(seed, codes.sample_code(chips, delay=planted - 0.4),
                                  cn0_dbhz=56.0, blocks=4)
        result = engine.search(capture, 0, 0, 1, 1)
        grid = result.grid
        linear = np.array([d for d in range(POINTS) if abs(d - result.delay) > 2])
        linear_best = int(linear[np.argmax(grid[linear])])
        passed = (circular_distance(result.delay, planted) <= 1
                  and circular_distance(linear_best, result.delay) <= 2
                  and result.words[3] < grid[linear_best])
        record("wrap at delay %d" % planted, passed,
               "D %d, P2 %d, a linear window would take %d at delay %d" % (
                   result.delay, result.words[3], grid[linear_best], linear_best))


# ----------------------------------------------------------------------------
# Headroom of the reset registers
# ----------------------------------------------------------------------------
def test_headroom():
    # noise-free full-scale GPS code in both components, the strongest input
    chips = codes.gps_ca(7)
    replica = codes.sample_code(chips)
    code = acq_model.code_payload(replica)[0]
    levels = 3 * np.tile(np.roll(replica, 100), 4)
    capture = acq_model.encode_samples(levels, levels)
    result = acq_model.AcqEngine(code_words=code).search(capture, 0, 0, 1, 1)
    amplitude = np.sqrt(result.words[2])
    record("full-scale signal", amplitude < 32767 and result.delay == 100,
           "peak |y| %.0f of 32,767 with IFFT_SCALE 0x554" % amplitude)


# ----------------------------------------------------------------------------
# Clip flag
# ----------------------------------------------------------------------------
def test_clipping():
    # a sum of exactly 2^32 - 1 fits, one more carries out of the adder
    half = 1 << 31
    block_powers = np.array([[half, half, 5], [half - 1, half, 7]], dtype=np.int64)
    grid, clipped = acq_model.accumulate(block_powers)
    record("grid clip edge", list(clipped) == [False, True, False]
           and list(grid) == [acq_model.GRID_MAX, acq_model.GRID_MAX, 12],
           "2^32 - 1 kept, 2^32 clipped to 0x%08X" % int(grid[1]))


# ----------------------------------------------------------------------------
# Case files
# ----------------------------------------------------------------------------
def test_cases():
    import filecmp
    import os
    import tempfile

    import gen_cases

    committed = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "tests", "cases")
    with tempfile.TemporaryDirectory() as scratch:
        for name, writer in gen_cases.CASES.items():
            writer(scratch)
        stale = []
        for name in gen_cases.CASES:
            for file in sorted(os.listdir(os.path.join(scratch, name))):
                ours = os.path.join(committed, name, file)
                if not os.path.exists(ours) or not filecmp.cmp(
                        ours, os.path.join(scratch, name, file), shallow=False):
                    stale.append(name + "/" + file)
    record("case files current", not stale,
           "%d cases regenerated, %s" % (len(gen_cases.CASES),
                                         "differ: " + " ".join(stale) if stale else "identical"))


def main():
    started = time.perf_counter()
    test_codes()
    test_acquisition()
    test_monitor()
    test_transforms()
    test_octants()
    test_exclusion()
    test_headroom()
    test_clipping()
    test_cases()
    elapsed = time.perf_counter() - started

    width = max(len(name) for name, _, _ in rows)
    for name, passed, detail in rows:
        print("%-*s  %-4s  %s" % (width, name, "pass" if passed else "FAIL", detail))
    failures = sum(1 for _, passed, _ in rows if not passed)
    print("%d checks, %d failed, %.1f s" % (len(rows), failures, elapsed))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
