#!/usr/bin/env python3
# ============================================================================
# search_core_model.py : reference arithmetic and unit test cases
# ============================================================================
"""Writes the inputs and expected outputs of the search core unit cases.

The arithmetic follows section 10 of the interface specification bit for
bit. Each case is a folder of hex files read by tb_search_core.sv.
"""

import math
import os
import sys

import numpy as np

POINTS = 2048
STAGES = 11


# ============================================================================
# Arithmetic
# ============================================================================

def round_away(value):
    return int(math.floor(abs(value) + 0.5)) * (1 if value >= 0 else -1)


WIPE_COS = np.array([round_away(4095 * math.cos(2 * math.pi * t / 64)) for t in range(64)], dtype=np.int64)
WIPE_SIN = np.array([round_away(4095 * math.sin(2 * math.pi * t / 64)) for t in range(64)], dtype=np.int64)


def bit_reverse(value, bits=STAGES):
    result = 0
    for j in range(bits):
        if value & (1 << j):
            result |= 1 << (bits - 1 - j)
    return result


BIT_REVERSED = np.array([bit_reverse(p) for p in range(POINTS)], dtype=np.int64)


def sat16(value):
    return np.clip(value, -32768, 32767)


def sign_magnitude(code):
    magnitude = np.where(code & 1, 3, 1)
    return np.where(code & 2, -magnitude, magnitude)


def twiddle_words():
    words = []
    for m in range(1, 257):
        cos_value = min(32767, math.floor(32768 * math.cos(2 * math.pi * m / 2048) + 0.5))
        sin_value = min(32767, math.floor(32768 * math.sin(2 * math.pi * m / 2048) + 0.5))
        words.append((cos_value << 16) | sin_value)
    return words


def twiddle_factors(words):
    table_cos = np.zeros(257, dtype=np.int64)
    table_sin = np.zeros(257, dtype=np.int64)
    table_cos[0] = 32768
    for m in range(1, 257):
        table_cos[m] = words[m - 1] >> 16
        table_sin[m] = words[m - 1] & 0xFFFF
    factor_cos = np.zeros(1024, dtype=np.int64)
    factor_sin = np.zeros(1024, dtype=np.int64)
    for k in range(1024):
        if k <= 256:
            factor_cos[k], factor_sin[k] = table_cos[k], table_sin[k]
        elif k <= 512:
            factor_cos[k], factor_sin[k] = table_sin[512 - k], table_cos[512 - k]
        elif k <= 768:
            factor_cos[k], factor_sin[k] = -table_sin[k - 512], table_cos[k - 512]
        else:
            factor_cos[k], factor_sin[k] = -table_cos[1024 - k], table_sin[1024 - k]
    return factor_cos, factor_sin


def wipe(capture, freq, block):
    index = np.arange(POINTS, dtype=np.int64) + POINTS * block
    words = np.array(capture, dtype=np.int64)[index // 8]
    codes = (words >> (4 * (index % 8))) & 0xF
    sample_i = sign_magnitude(codes >> 2)
    sample_q = sign_magnitude(codes & 3)
    phase = (freq * index) % (1 << 32)
    t = phase >> 26
    real = sample_i * WIPE_COS[t] + sample_q * WIPE_SIN[t]
    imag = sample_q * WIPE_COS[t] - sample_i * WIPE_SIN[t]
    return real, imag


def forward(real, imag, factor_cos, factor_sin):
    real = real.copy()
    imag = imag.copy()
    points = np.arange(POINTS)
    for stage in range(STAGES):
        span = 1024 >> stage
        upper = points[(points & span) == 0]
        lower = upper + span
        k = (upper & (span - 1)) << stage
        a_real, a_imag = real[upper], imag[upper]
        b_real, b_imag = real[lower], imag[lower]
        real[upper] = (a_real + b_real + 1) >> 1
        imag[upper] = (a_imag + b_imag + 1) >> 1
        d_real = sat16((a_real - b_real + 1) >> 1)
        d_imag = sat16((a_imag - b_imag + 1) >> 1)
        c, s = factor_cos[k], factor_sin[k]
        real[lower] = sat16((d_real * c + d_imag * s + 16384) >> 15)
        imag[lower] = sat16((d_imag * c - d_real * s + 16384) >> 15)
    return real, imag


def product(real, imag, code):
    code = np.array(code, dtype=np.int64)
    code_real = ((code >> 16) ^ 0x8000) - 0x8000
    code_imag = ((code & 0xFFFF) ^ 0x8000) - 0x8000
    out_real = sat16((real * code_real - imag * code_imag + 16384) >> 15)
    out_imag = sat16((real * code_imag + imag * code_real + 16384) >> 15)
    return out_real, out_imag


def inverse(real, imag, factor_cos, factor_sin, scale):
    real = real.copy()
    imag = imag.copy()
    points = np.arange(POINTS)
    for stage in range(STAGES):
        span = 1 << stage
        upper = points[(points & span) == 0]
        lower = upper + span
        k = (upper & (span - 1)) << (10 - stage)
        c, s = factor_cos[k], factor_sin[k]
        b_real, b_imag = real[lower], imag[lower]
        t_real = sat16((b_real * c - b_imag * s + 16384) >> 15)
        t_imag = sat16((b_imag * c + b_real * s + 16384) >> 15)
        a_real, a_imag = real[upper], imag[upper]
        if (scale >> stage) & 1:
            real[upper] = (a_real + t_real + 1) >> 1
            imag[upper] = (a_imag + t_imag + 1) >> 1
            real[lower] = sat16((a_real - t_real + 1) >> 1)
            imag[lower] = sat16((a_imag - t_imag + 1) >> 1)
        else:
            real[upper] = sat16(a_real + t_real)
            imag[upper] = sat16(a_imag + t_imag)
            real[lower] = sat16(a_real - t_real)
            imag[lower] = sat16(a_imag - t_imag)
    return real, imag


def accumulate(grid, power, first):
    if first:
        return power.copy()
    return np.minimum(grid + power, 0xFFFFFFFF)


def peak(grid, exclusion):
    best = int(np.argmax(grid))
    best_value = int(grid[best])
    delays = np.arange(POINTS)
    difference = np.abs(delays - best)
    distance = np.minimum(difference, POINTS - difference)
    outside = grid[distance > exclusion]
    runner = int(outside.max()) if outside.size else 0
    return best, best_value, runner


def search(settings, capture, twiddles, code):
    factor_cos, factor_sin = twiddle_factors(twiddles)
    best = None
    grid = None
    for j in range(settings["bins"]):
        freq = (settings["freq_first"] + j * settings["freq_step"]) % (1 << 32)
        grid = None
        for block in range(settings["blocks"]):
            real, imag = wipe(capture, freq, block)
            real, imag = forward(real, imag, factor_cos, factor_sin)
            real, imag = product(real, imag, code)
            real, imag = inverse(real, imag, factor_cos, factor_sin, settings["scale"])
            grid = accumulate(grid, real * real + imag * imag, block == 0)
        delay, peak_value, runner = peak(grid, settings["exclusion"])
        if best is None or peak_value > best["peak"]:
            best = {"delay": delay, "bin": j, "peak": peak_value, "runner": runner, "freq": freq}
    if best["runner"] == 0:
        best["ratio"], best["zero"] = 0xFFFF, 1
    else:
        best["ratio"], best["zero"] = min(0xFFFF, (256 * best["peak"]) // best["runner"]), 0
    return grid, best


def monitor(settings, capture, twiddles):
    factor_cos, factor_sin = twiddle_factors(twiddles)
    grid = None
    for block in range(settings["blocks"]):
        real, imag = wipe(capture, 0, block)
        real, imag = forward(real, imag, factor_cos, factor_sin)
        power = np.zeros(POINTS, dtype=np.int64)
        power[BIT_REVERSED] = real * real + imag * imag
        grid = accumulate(grid, power, block == 0)
    mean = int(grid.sum()) >> 11
    flagged = [k for k in range(POINTS) if 16 * int(grid[k]) > settings["threshold"] * mean]
    return grid, {"mean": mean, "count": len(flagged), "flagged": flagged[:8]}


# ============================================================================
# Cases
# ============================================================================

def code_spectrum(template):
    """Conjugate spectrum of a template, scaled to Q1.15 and stored by address."""
    spectrum = np.fft.fft(template)
    spectrum = spectrum / np.abs(spectrum).max() * 32000
    words = []
    for p in range(POINTS):
        value = np.conj(spectrum[bit_reverse(p)])
        real = int(round(value.real)) & 0xFFFF
        imag = int(round(value.imag)) & 0xFFFF
        words.append((real << 16) | imag)
    return words


def pack_capture(sample_i, sample_q):
    """Sign and magnitude codes of +-1 and +-3 samples, eight to a word."""
    def code(value):
        return (2 if value < 0 else 0) | (1 if abs(value) == 3 else 0)
    words = []
    for w in range(len(sample_i) // 8):
        word = 0
        for i in range(8):
            n = 8 * w + i
            word |= ((code(sample_i[n]) << 2) | code(sample_q[n])) << (4 * i)
        words.append(word)
    return words


def delayed_code_capture(rng, chips, delay, echo, freq):
    """Four blocks of the code at one delay with an echo three chips later."""
    total = 4 * POINTS
    n = np.arange(total)
    main = chips[(n - delay) % POINTS]
    late = chips[(n - delay - echo) % POINTS]
    amplitude = 2 * main + late
    phase = 2 * math.pi * freq / 2 ** 32 * n
    sample_i = np.where(np.cos(phase) >= 0, amplitude, -amplitude)
    sample_q = np.where(rng.random(total) < 0.5, 1, -1) * np.where(rng.random(total) < 0.25, 3, 1)
    return pack_capture(sample_i, sample_q)


def write_case(folder, settings, capture, twiddles, code, grid, result):
    os.makedirs(folder, exist_ok=True)

    def dump(name, values):
        with open(os.path.join(folder, name), "w") as handle:
            for value in values:
                handle.write("%08x\n" % (int(value) & 0xFFFFFFFF))

    dump("capture.hex", capture)
    dump("twiddle.hex", twiddles)
    dump("code.hex", code)
    dump("settings.hex", [settings["monitor"], settings["freq_first"], settings["freq_step"],
                          settings["bins"], settings["blocks"], settings["exclusion"],
                          settings["scale"], settings["threshold"]])
    dump("grid.hex", grid)
    if settings["monitor"]:
        bins = result["flagged"] + [0x7FF] * (8 - len(result["flagged"]))
        powers = [int(grid[k]) for k in result["flagged"]] + [0] * (8 - len(result["flagged"]))
        dump("result.hex", [0, 0, 0, 0, 0, 0, 0,
                            result["mean"], result["count"], len(result["flagged"])] + bins + powers)
    else:
        dump("result.hex", [result["delay"], result["bin"], result["peak"], result["runner"],
                            result["ratio"], result["zero"], result["freq"],
                            0, 0, 0] + [0] * 16)


def main():
    root = sys.argv[1] if len(sys.argv) > 1 else "build/datapath/cases"
    rng = np.random.default_rng(2048)
    twiddles = twiddle_words()
    chips = np.where(rng.random(POINTS) < 0.5, 1, -1)
    code = code_spectrum(chips.astype(float))
    base = {"monitor": 0, "freq_first": 0, "freq_step": 0, "bins": 1, "blocks": 1,
            "exclusion": 2, "scale": 0x554, "threshold": 0x80}

    # two bins of two blocks, peak at 2047 and its echo at 2 across the wrap
    settings = dict(base, freq_first=(-0x00400000) % (1 << 32), freq_step=0x00400000, bins=2, blocks=2)
    capture = delayed_code_capture(rng, chips, 2047, 3, 0)
    grid, result = search(settings, capture, twiddles, code)
    assert result["delay"] == 2047 and result["bin"] == 1
    second = np.argsort(grid)[-2]
    assert second == 2, second
    write_case(os.path.join(root, "search"), settings, capture, twiddles, code, grid, result)
    print("search", result)

    # runner-up window covers the whole grid, so the runner-up is zero
    settings = dict(base, exclusion=1024, freq_first=0x00123456, scale=0x7FF)
    capture = delayed_code_capture(rng, chips, 0, 5, 0x00123456)
    grid, result = search(settings, capture, twiddles, code)
    assert result["zero"] == 1 and result["delay"] == 0
    write_case(os.path.join(root, "zero"), settings, capture, twiddles, code, grid, result)
    print("zero", result)

    # monitor of a carrier at 96 kHz on noise, with a low threshold
    settings = dict(base, monitor=1, blocks=2, threshold=0x30)
    n = np.arange(4 * POINTS)
    tone = np.cos(2 * math.pi * 96e3 / 2.048e6 * n + 0.3)
    sample_i = np.where(tone >= 0, 3, -3) * np.where(rng.random(4 * POINTS) < 0.8, 1, -1)
    sample_i = np.where(np.abs(sample_i) == 3, sample_i, np.sign(sample_i))
    sample_q = np.where(rng.random(4 * POINTS) < 0.5, 1, -1)
    capture = pack_capture(sample_i, sample_q)
    grid, result = monitor(settings, capture, twiddles)
    assert result["count"] > 8
    write_case(os.path.join(root, "monitor"), settings, capture, twiddles, code, grid, result)
    print("monitor", result)


if __name__ == "__main__":
    main()
