"""Symbol detection, bit-exact with maa_detector."""

import math

import numpy as np

SYMBOLS = 148
TRAINING_FIRST = 61
TRAINING_LAST = 86
HALF_ONE = tuple(range(60, -1, -1))
HALF_TWO = tuple(range(87, 148))

STATES = 16
METRIC_BITS = 20
SAMPLE_BITS = 11
FRACTION = 16

# quarter-wave sine in Q14, 256 steps per turn
QUARTER_SINE = tuple(round(16384 * math.sin(2 * math.pi * r / 256)) for r in range(65))

# normalization numerators, so that a level-1 component comes out as FRACTION
# (GMSK level 8 = 1.0, 8PSK level 10 = 1.0, QAM level 1 = d)
UNIT_LEVEL = (1 / 8, 1 / 10, 1 / math.sqrt(10), 1 / math.sqrt(20))
NORMALIZE = tuple(round(FRACTION * 65536 / unit) for unit in UNIT_LEVEL)

# magnitude codes 1 to 3 are alphabet levels, code 4 is a training symbol
LEVELS = ((8, 0, 0), (7, 10, 0), (1, 3, 0), (1, 3, 5))
TRAINING_LEVEL = tuple(round(FRACTION / unit) for unit in UNIT_LEVEL)

EIGHT_PSK = ((10, 0), (7, 7), (0, 10), (-7, 7), (-10, 0), (-7, -7), (0, -10), (7, -7))


def _qam32_points():
    points = []
    for q in range(6):
        for i in range(6):
            if i in (0, 5) and q in (0, 5):
                continue
            points.append((i, q))
    return points


QAM32_GRID = _qam32_points()
QAM32_INDEX = {grid: index for index, grid in enumerate(QAM32_GRID)}


def wrap(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def sat(value, bits):
    top = (1 << (bits - 1)) - 1
    return max(-top - 1, min(top, value))


def rounded_shift(value, shift):
    return (value + (1 << (shift - 1))) >> shift


def sine_lookup(index):
    quadrant = (index >> 6) & 3
    r = index & 63
    low = QUARTER_SINE[r]
    high = QUARTER_SINE[64 - r]
    return ((high, low), (-low, high), (-high, -low), (low, -high))[quadrant]


def matched_taps(pulse_c0, timing):
    base = (timing + 4) >> 3
    offset = ((timing + 4) & 7) - 4
    taps = [int(pulse_c0[abs(8 * j - offset)]) for j in range(-2, 3)]
    return base, taps


def reciprocal(modulation, gain, energy):
    scale = ((gain >> 1) * (energy >> 15)) >> 14
    if scale == 0:
        return 32767
    return min(32767, NORMALIZE[modulation] // scale)


def metric_inputs(out, modulation, pulse_c0, sync):
    out = np.asarray(out, dtype=np.int64)
    base, taps = matched_taps(pulse_c0, int(sync["timing"]))
    energy = sum(w * w for w in taps)
    assert energy >> 15 < 32768
    scale = reciprocal(modulation, int(sync["gain"]), energy)

    phase = int(sync["phase"])
    freq = wrap(int(sync["freq"]), 16)
    angle = ((phase << 5) - 147 * freq) & ((1 << 21) - 1)

    samples = {}
    for n in range(SYMBOLS):
        first = base + 2 * n - 2
        acc_i = sum(taps[j] * int(out[first + j, 0]) for j in range(5))
        acc_q = sum(taps[j] * int(out[first + j, 1]) for j in range(5))
        u_i = sat(rounded_shift(acc_i, 16), 16)
        u_q = sat(rounded_shift(acc_q, 16), 16)

        index = ((angle + (1 << 12)) >> 13) & 255
        c, s = sine_lookup(index)
        z_i = sat(rounded_shift(u_i * c + u_q * s, 14), 16)
        z_q = sat(rounded_shift(u_q * c - u_i * s, 14), 16)

        y_i = sat(rounded_shift(z_i * scale, 16), SAMPLE_BITS)
        y_q = sat(rounded_shift(z_q * scale, 16), SAMPLE_BITS)
        samples[n] = (y_i, y_q)
        angle = (angle + 2 * freq) & ((1 << 21) - 1)
    return samples, scale


def feedback_table(modulation, isi_terms):
    magnitude = [FRACTION * level for level in LEVELS[modulation]] + [TRAINING_LEVEL[modulation]]
    table = []
    for k in range(1, 5):
        row = [0] + [rounded_shift(int(isi_terms[k]) * m, 14) for m in magnitude]
        table.append(row)
    return table


def level_code(modulation, level):
    if level == 0:
        return (0, 0)
    magnitude = abs(level)
    code = LEVELS[modulation].index(magnitude) + 1
    return (1 if level < 0 else 0, code)


def qam_slice(y_i, y_q, subset, size):
    def nearest(y):
        g = (y + (size - 1) * FRACTION + FRACTION) >> 5
        g = max(0, min(size - 1, g))
        return g, y - (2 * g - (size - 1)) * FRACTION

    def step(g, e):
        g = g + 1 if e >= 0 else g - 1
        if g < 0:
            return 1
        if g > size - 1:
            return size - 2
        return g

    g_i, e_i = nearest(y_i)
    g_q, e_q = nearest(y_q)
    if (g_i + g_q) & 1 != subset:
        if abs(e_i) >= abs(e_q):
            g_i = step(g_i, e_i)
        else:
            g_q = step(g_q, e_q)
    if size == 6 and g_i in (0, 5) and g_q in (0, 5):
        g_i = 1 if g_i == 0 else 4
        g_q = 1 if g_q == 0 else 4
    return g_i, g_q


def slice_point(modulation, y_i, y_q, subset):
    """Best point of a subset: (symbol index, I level, Q level)."""
    if modulation == 0:
        return subset, 8 - 16 * subset, 0
    if modulation == 1:
        if subset == 0:
            if abs(y_i) >= abs(y_q):
                k = 0 if y_i >= 0 else 4
            else:
                k = 2 if y_q >= 0 else 6
        else:
            k = (1, 3, 7, 5)[(1 if y_i < 0 else 0) | (2 if y_q < 0 else 0)]
        return (k,) + EIGHT_PSK[k]
    size = 4 if modulation == 2 else 6
    g_i, g_q = qam_slice(y_i, y_q, subset, size)
    if size == 4:
        index = (g_q << 2) | g_i
    else:
        index = QAM32_INDEX[(g_i, g_q)]
    return index, 2 * g_i - (size - 1), 2 * g_q - (size - 1)


def subset_of(modulation, index):
    if modulation == 0:
        return index
    if modulation == 1:
        return index & 1
    if modulation == 2:
        return ((index >> 2) + index) & 1
    g_i, g_q = QAM32_GRID[index]
    return (g_i + g_q) & 1


def branch_metric(y_i, y_q, level_i, level_q):
    return 2 * (level_i * y_i + level_q * y_q) - FRACTION * (level_i * level_i + level_q * level_q)


def run_half(modulation, samples, order, edge_bits, table, stats):
    # every state starts on the training symbols beside the half
    training = [(bit, 4) for bit in edge_bits]
    metric = [0] * STATES
    exact = [0] * STATES
    survivor = [[(code, (0, 0)) for code in training] for _ in range(STATES)]
    decisions = []

    for n in order:
        z_i, z_q = samples[n]

        # branch preparation per predecessor
        branch = {}
        for state in range(STATES):
            feedback_i = 0
            feedback_q = 0
            for k in range(4):
                (sign_i, code_i), (sign_q, code_q) = survivor[state][k]
                term_i = table[k][code_i]
                term_q = table[k][code_q]
                feedback_i += -term_i if sign_i else term_i
                feedback_q += -term_q if sign_q else term_q
            y_i = sat(z_i - feedback_i, SAMPLE_BITS)
            y_q = sat(z_q - feedback_q, SAMPLE_BITS)
            for subset in (0, 1):
                index, level_i, level_q = slice_point(modulation, y_i, y_q, subset)
                metric_value = branch_metric(y_i, y_q, level_i, level_q)
                stats["branch_min"] = min(stats["branch_min"], metric_value)
                stats["branch_max"] = max(stats["branch_max"], metric_value)
                branch[state, subset] = (index, level_i, level_q, metric_value)

        # add, compare, select
        new_metric = [0] * STATES
        new_exact = [0] * STATES
        new_survivor = [None] * STATES
        word = [0] * STATES
        for state in range(STATES):
            subset = state >> 3
            candidates = []
            for x in (0, 1):
                previous = ((state & 7) << 1) | x
                index, level_i, level_q, metric_value = branch[previous, subset]
                candidates.append((previous, index, level_i, level_q, metric_value))
            sum_0 = metric[candidates[0][0]] + candidates[0][4]
            sum_1 = metric[candidates[1][0]] + candidates[1][4]
            true_0 = exact[candidates[0][0]] + candidates[0][4]
            true_1 = exact[candidates[1][0]] + candidates[1][4]
            difference = wrap(sum_1 - sum_0, METRIC_BITS)
            assert difference == true_1 - true_0, "metric spread exceeds the modulo range"
            stats["compare_max"] = max(stats["compare_max"], abs(true_1 - true_0))
            x = 1 if difference > 0 else 0
            previous, index, level_i, level_q, _ = candidates[x]
            new_metric[state] = wrap(sum_1 if x else sum_0, METRIC_BITS)
            new_exact[state] = true_1 if x else true_0
            head = (level_code(modulation, level_i), level_code(modulation, level_q))
            new_survivor[state] = [head] + survivor[previous][:3]
            word[state] = (x << 5) | index
        metric = new_metric
        exact = new_exact
        survivor = new_survivor
        decisions.append(word)
        stats["spread_max"] = max(stats["spread_max"], max(exact) - min(exact))

    # best final state by the sign of the difference
    best = 0
    for state in range(1, STATES):
        if wrap(metric[state] - metric[best], METRIC_BITS) > 0:
            best = state

    # traceback
    decided = {}
    state = best
    for step in range(len(order) - 1, -1, -1):
        word = decisions[step][state]
        decided[order[step]] = word & 31
        state = ((state & 7) << 1) | (word >> 5)
    return decided, decisions


def training_bits(tsc_bits):
    bits = [int(b) for b in tsc_bits]
    assert len(bits) == 26
    return bits


def new_stats():
    return {"branch_min": 0, "branch_max": 0, "compare_max": 0, "spread_max": 0}


def detect(out, modulation, tsc_bits, isi_terms, pulse_c0, sync, stats=None, trace=None):
    bits = training_bits(tsc_bits)
    if stats is None:
        stats = new_stats()
    samples, scale = metric_inputs(out, modulation, pulse_c0, sync)
    table = feedback_table(modulation, isi_terms)

    # symbols 61 to 64 lie next to half one, 86 down to 83 next to half two
    first, first_decisions = run_half(modulation, samples, HALF_ONE, bits[:4], table, stats)
    second, second_decisions = run_half(modulation, samples, HALF_TWO, bits[::-1][:4], table, stats)

    symbols = []
    for n in range(SYMBOLS):
        if TRAINING_FIRST <= n <= TRAINING_LAST:
            symbols.append(bits[n - TRAINING_FIRST])
        elif n < TRAINING_FIRST:
            symbols.append(first[n])
        else:
            symbols.append(second[n])

    if trace is not None:
        trace["samples"] = samples
        trace["scale"] = scale
        trace["table"] = table
        trace["decisions"] = (first_decisions, second_decisions)
    return symbols
