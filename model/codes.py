# ============================================================================
# codes.py : GPS, BeiDou and GLONASS ranging code generators
# ============================================================================
import numpy as np

SAMPLES_PER_MS = 2048

# ----------------------------------------------------------------------------
# GPS L1 C/A
# ----------------------------------------------------------------------------
# IS-GPS-200 interface specification, section 3.2.1.3 and Table 3-Ia.
# G1 = 1 + x^3 + x^10, G2 = 1 + x^2 + x^3 + x^6 + x^8 + x^9 + x^10, both
# started at all ones. The code is G1 stage 10 added to the sum of the two
# G2 stages that the PRN's phase selector names.
GPS_CHIPS = 1023

GPS_G2_TAPS = {
     1: (2, 6),   2: (3, 7),   3: (4, 8),   4: (5, 9),
     5: (1, 9),   6: (2, 10),  7: (1, 8),   8: (2, 9),
     9: (3, 10), 10: (2, 3),  11: (3, 4),  12: (5, 6),
    13: (6, 7),  14: (7, 8),  15: (8, 9),  16: (9, 10),
    17: (1, 4),  18: (2, 5),  19: (3, 6),  20: (4, 7),
    21: (5, 8),  22: (6, 9),  23: (1, 3),  24: (4, 6),
    25: (5, 7),  26: (6, 8),  27: (7, 9),  28: (8, 10),
    29: (1, 6),  30: (2, 7),  31: (3, 8),  32: (4, 9),
}

# first 10 chips in octal, Table 3-Ia
GPS_FIRST_CHIPS = {
     1: 0o1440,
     2: 0o1620,
     7: 0o1131,
    11: 0o1642,
    19: 0o1633,
    23: 0o1063,
    32: 0o1712,
}


def shift_register(state, feedback_stages):
    feedback = 0
    for stage in feedback_stages:
        feedback ^= state[stage - 1]
    return [feedback] + state[:-1]


def gps_ca(prn):
    first, second = GPS_G2_TAPS[prn]
    g1 = [1] * 10
    g2 = [1] * 10
    chips = []
    for _ in range(GPS_CHIPS):
        chips.append(g1[9] ^ g2[first - 1] ^ g2[second - 1])
        g1 = shift_register(g1, (3, 10))
        g2 = shift_register(g2, (2, 3, 6, 8, 9, 10))
    return np.array(chips, dtype=np.int64)


# ----------------------------------------------------------------------------
# BeiDou B1I
# ----------------------------------------------------------------------------
# BeiDou open service B1I interface control document, section 5.2.
# G1 = 1 + x + x^7 + x^8 + x^9 + x^10 + x^11 and
# G2 = 1 + x + x^2 + x^3 + x^4 + x^5 + x^8 + x^9 + x^11, both started at
# 01010101010. The 2,047-chip Gold code is cut to 2,046 chips by dropping
# its last chip.
BEIDOU_CHIPS = 2046

BEIDOU_INITIAL = [0, 1, 0, 1, 0, 1, 0, 1, 0, 1, 0]

BEIDOU_G2_TAPS = {
     1: (1, 3),   2: (1, 4),   3: (1, 5),   4: (1, 6),
     5: (1, 8),   6: (1, 9),   7: (1, 10),  8: (1, 11),
     9: (2, 7),  10: (3, 4),  11: (3, 5),  12: (3, 6),
    13: (3, 8),  14: (3, 9),  15: (3, 10), 16: (3, 11),
    17: (4, 5),  18: (4, 6),  19: (4, 8),  20: (4, 9),
    21: (4, 10), 22: (4, 11), 23: (5, 6),  24: (5, 8),
    25: (5, 9),  26: (5, 10), 27: (5, 11), 28: (6, 8),
    29: (6, 9),  30: (6, 10), 31: (6, 11), 32: (8, 9),
    33: (8, 10), 34: (8, 11), 35: (9, 10), 36: (9, 11),
    37: (10, 11),
}

BEIDOU_G1_FEEDBACK = (1, 7, 8, 9, 10, 11)
BEIDOU_G2_FEEDBACK = (1, 2, 3, 4, 5, 8, 9, 11)


def beidou_gold(prn, length=2047):
    first, second = BEIDOU_G2_TAPS[prn]
    g1 = list(BEIDOU_INITIAL)
    g2 = list(BEIDOU_INITIAL)
    chips = []
    for _ in range(length):
        chips.append(g1[10] ^ g2[first - 1] ^ g2[second - 1])
        g1 = shift_register(g1, BEIDOU_G1_FEEDBACK)
        g2 = shift_register(g2, BEIDOU_G2_FEEDBACK)
    return np.array(chips, dtype=np.int64)


def beidou_b1i(prn):
    return beidou_gold(prn)[:BEIDOU_CHIPS]


# ----------------------------------------------------------------------------
# GLONASS L1 standard accuracy
# ----------------------------------------------------------------------------
# GLONASS interface control document, section 3.3.1.3. A 9-stage register
# with 1 + x^5 + x^9, started at all ones, read at stage 7. The code starts
# with the group 111111100.
GLONASS_CHIPS = 511

GLONASS_FIRST_CHIPS = [1, 1, 1, 1, 1, 1, 1, 0, 0]

GLONASS_CHANNEL_SPACING = 562500.0


def glonass_st():
    state = [1] * 9
    chips = []
    for _ in range(GLONASS_CHIPS):
        chips.append(state[6])
        state = shift_register(state, (5, 9))
    return np.array(chips, dtype=np.int64)


# ----------------------------------------------------------------------------
# Sampling
# ----------------------------------------------------------------------------
def to_levels(chips):
    return 1 - 2 * np.asarray(chips, dtype=np.int64)


def sample_code(chips, delay=0.0, count=SAMPLES_PER_MS):
    """Levels of a 1 ms code at 2.048 Msps, delayed by a number of samples.

    Chip index floor(n * chips_per_ms / 2048) of the undelayed replica.
    """
    length = len(chips)
    levels = to_levels(chips)
    if float(delay).is_integer():
        n = (np.arange(count, dtype=np.int64) - int(delay)) % SAMPLES_PER_MS
        return levels[(n * length) // SAMPLES_PER_MS]
    time = np.mod(np.arange(count) - delay, SAMPLES_PER_MS)
    return levels[np.floor(time * length / SAMPLES_PER_MS).astype(np.int64) % length]


def replica(system, prn=None):
    if system == "gps":
        return sample_code(gps_ca(prn))
    if system == "beidou":
        return sample_code(beidou_b1i(prn))
    if system == "glonass":
        return sample_code(glonass_st())
    raise ValueError("unknown system " + system)


def chips_of(system, prn=None):
    if system == "gps":
        return gps_ca(prn)
    if system == "beidou":
        return beidou_b1i(prn)
    if system == "glonass":
        return glonass_st()
    raise ValueError("unknown system " + system)


# ----------------------------------------------------------------------------
# Checks against the documents
# ----------------------------------------------------------------------------
def first_chips_octal(chips, count=10):
    value = 0
    for chip in chips[:count]:
        value = (value << 1) | int(chip)
    return value


def period(feedback_stages, initial):
    start = list(initial)
    state = shift_register(start, feedback_stages)
    steps = 1
    while state != start:
        state = shift_register(state, feedback_stages)
        steps += 1
    return steps


def check_codes():
    """Return a list of (name, passed, detail) rows."""
    rows = []

    for prn, expected in GPS_FIRST_CHIPS.items():
        got = first_chips_octal(gps_ca(prn))
        rows.append(("GPS PRN %d first chips" % prn, got == expected,
                     "%04o, table %04o" % (got, expected)))

    g1_period = period((3, 10), [1] * 10)
    g2_period = period((2, 3, 6, 8, 9, 10), [1] * 10)
    rows.append(("GPS G1 and G2 periods", g1_period == g2_period == 1023,
                 "%d and %d" % (g1_period, g2_period)))

    g1_period = period(BEIDOU_G1_FEEDBACK, BEIDOU_INITIAL)
    g2_period = period(BEIDOU_G2_FEEDBACK, BEIDOU_INITIAL)
    rows.append(("BeiDou G1 and G2 periods", g1_period == g2_period == 2047,
                 "%d and %d" % (g1_period, g2_period)))

    # the uncut codes form a Gold family, so periodic cross-correlations
    # take only the values -1, -65 and 63
    levels = [to_levels(beidou_gold(prn)) for prn in sorted(BEIDOU_G2_TAPS)]
    spectra = [np.fft.fft(level) for level in levels]
    values = set()
    for first in range(len(levels)):
        for second in range(first + 1, len(levels)):
            spectrum = spectra[first] * np.conj(spectra[second])
            values |= set(np.rint(np.fft.ifft(spectrum).real).astype(int).tolist())
    rows.append(("BeiDou cross-correlation", values <= {-1, -65, 63},
                 "values " + " ".join(str(v) for v in sorted(values))))

    glonass = glonass_st()
    rows.append(("GLONASS first chips", list(glonass[:9]) == GLONASS_FIRST_CHIPS,
                 "".join(str(c) for c in glonass[:9])))
    glonass_period = period((5, 9), [1] * 9)
    rows.append(("GLONASS period", glonass_period == 511, str(glonass_period)))
    return rows
