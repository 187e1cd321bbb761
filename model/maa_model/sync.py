"""Burst synchronization, bit-exact with maa_sync."""

import math

import numpy as np

from . import tables

# lag index 0 is 20 half symbols early; centres 4 .. 36 are the lags -8 .. +8 symbols
LAGS = 40
FIRST_LAG = -20
CENTRE_LOW = 4
CENTRE_HIGH = 36

# training symbol 0 of a burst at timing 160 sits at output 142
TRAINING_OUTPUT = 142

CORE = range(5, 21)
EARLY = range(2, 18)
LATE = range(8, 24)
FULL = range(2, 24)

# No data lifts a window within 13 lags of the true one above it, so the true
# window is the largest of any 14-lag segment that holds it.
SEGMENT = 14
SEGMENTS = 3

CORDIC_STEPS = 16
ATAN = [int(round(math.atan(2.0 ** -i) * 32768 / math.pi)) for i in range(CORDIC_STEPS)]
CORDIC_GAIN = math.prod(math.sqrt(1 + 2.0 ** (-2 * i)) for i in range(CORDIC_STEPS))

# The windows' ISI terms do not cancel once the carrier turns, which shifts each
# window's phase by an amount set by the training code (imbalance below) and by
# cos(theta). We divide the turn by the effective spacing rather than by 6 symbols.
PULSE_ONE = float(tables.combined_c0(np.array([1.0]))[0])


def _freq_scale(modulation, step):
    # imbalance step 1 stands for 32, and the centres move by imbalance / 16 symbols
    spacing = 6 + PULSE_ONE * math.cos(tables.SYMBOL_ROTATION[modulation]) * 2 * step
    return int(round(4096 * 16 / spacing))


FREQ_SCALE = [[_freq_scale(m, step) for step in range(-4, 5)] for m in range(4)]


def imbalance(t):
    """Difference of the neighbour-weighted centres of the late and early windows."""
    total = 0
    for k in range(2, 24):
        v = (t[k] * t[k - 1] + t[k] * t[k + 1]) // 2
        if k < 8:
            weight = 19 - 2 * k
        elif k < 18:
            weight = -12
        else:
            weight = 2 * k - 31
        total += weight * v
    return total


# derotation turn per 1/16 symbol, in units of 256 x 2 pi / 65536
ROTATION = (4, 3, 2, -2)


def _energy(c, x):
    return float(tables.combined_c0(np.array([c - x]))[0]) ** 2


def _threshold(j):
    # parabolic estimate, in 1/256 symbol, for a peak (j - 1/2)/16 symbol from the grid
    x = (j - 0.5) / 16
    minus = _energy(-0.5, x)
    centre = _energy(0.0, x)
    plus = _energy(0.5, x)
    return int(math.ceil(64 * (plus - minus) / (2 * centre - plus - minus)))


FINE_THRESHOLD = [_threshold(j) for j in range(1, 5)]

# gain = magnitude sum x GAIN_SCALE[q] / 2^20, with magnitudes rounded to 1/128 first
GAIN_SCALE = [int(round(2 ** 20 / (32 * CORDIC_GAIN * tables.PULSE0[q] / 16384))) for q in range(5)]


def sat(value, bits):
    low = -(1 << (bits - 1))
    high = (1 << (bits - 1)) - 1
    return max(low, min(high, value))


def wrap16(value):
    return ((value + 32768) & 0xFFFF) - 32768


def cordic(x, y):
    """Angle in 2 pi / 65536 and magnitude times CORDIC_GAIN, vectoring mode."""
    z = 0
    if x < 0:
        x, y, z = -x, -y, 32768
    for i in range(CORDIC_STEPS):
        if y >= 0:
            x, y, z = x + (y >> i), y - (x >> i), z + ATAN[i]
        else:
            x, y, z = x - (y >> i), y + (x >> i), z - ATAN[i]
    return z & 0xFFFF, x


def sync(out, modulation, tsc_bits):
    r = np.asarray(out, dtype=np.int64)
    t = [1 - 2 * int(b) for b in tsc_bits]

    def sample(k, lag):
        return r[TRAINING_OUTPUT + 2 * k + lag]

    # core correlation and energy on the half-symbol grid
    energy = []
    for index in range(LAGS):
        lag = FIRST_LAG + index
        total = sum(t[k] * sample(k, lag) for k in CORE)
        ci = sat(int(total[0]) >> 4, 16)
        cq = sat(int(total[1]) >> 4, 16)
        energy.append(ci * ci + cq * cq)

    # 5-lag energy window, first largest wins, overall and in each segment
    best_window = -1
    best = CENTRE_LOW
    segment_window = [-1] * SEGMENTS
    candidates = [CENTRE_LOW] * SEGMENTS
    for centre in range(CENTRE_LOW, CENTRE_HIGH + 1):
        window = sum(energy[centre - 2:centre + 3])
        segment = (centre - CENTRE_LOW) // SEGMENT
        if window > segment_window[segment]:
            segment_window[segment] = window
            candidates[segment] = centre
        if window > best_window:
            best_window = window
            best = centre

    # A window that beats the true one lies at least a segment from it, so only
    # candidates that far from the best are checked. One takes over only with a
    # larger 22-symbol energy, the earlier segment on a tie.
    def full_energy(index):
        total = sum(t[k] * sample(k, FIRST_LAG + index) for k in FULL)
        return (int(total[0]) >> 5) ** 2 + (int(total[1]) >> 5) ** 2

    chosen = best
    chosen_energy = full_energy(best)
    for candidate in candidates:
        if abs(candidate - best) >= SEGMENT:
            value = full_energy(candidate)
            if value > chosen_energy:
                chosen = candidate
                chosen_energy = value
    best = chosen
    minus, centre_energy, plus = energy[best - 1], energy[best], energy[best + 1]

    # fine timing from the parabola through the three energies
    n = plus - minus
    d = 2 * centre_energy - plus - minus
    ratio = min(127, (64 * abs(n)) // d) if d > 0 else 0
    fine = sum(1 for threshold in FINE_THRESHOLD if ratio >= threshold)
    if n < 0:
        fine = -fine
    lag = FIRST_LAG + best
    timing = 160 + 8 * lag + fine

    # two 16-symbol windows of the training sequence, 6 symbols apart, and the signal energy
    early = sum(t[k] * sample(k, lag) for k in EARLY)
    late = sum(t[k] * sample(k, lag) for k in LATE)
    power = sum(int(sample(k, lag)[0]) ** 2 + int(sample(k, lag)[1]) ** 2 for k in CORE)
    ok = 32 * centre_energy > power

    early_angle, early_size = cordic(int(early[0]), int(early[1]))
    late_angle, late_size = cordic(int(late[0]), int(late[1]))

    # phase at symbol 73.5, corrected for the derotation between grid and fine timing
    turn = wrap16(late_angle - early_angle)
    phase = (early_angle + (turn >> 1) - 256 * ROTATION[modulation] * fine) & 0xFFFF
    step = max(-4, min(4, (imbalance(t) + 16) >> 5))
    freq = sat((turn * FREQ_SCALE[modulation][step + 4] + (1 << 11)) >> 12, 16)

    size = (early_size + late_size + 64) >> 7
    # size is at most 19,076, so the gain stays below 48,870
    gain = (size * GAIN_SCALE[abs(fine)] + (1 << 12)) >> 13

    return dict(ok=int(ok), timing=timing, gain=gain, phase=phase, freq=freq)
