"""Symbol detection, bit-exact with maa_detector."""

import math

import numpy as np

from . import tables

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

# symbol rotation per symbol in 1/256 turn
ROTATION = (64, 48, 32, -32)

# The interpolator's weights end short of 20/16 symbol. At fraction -4 the
# window reaches 20/16 on one side only, and a weight there would tilt it.
INTERPOLATOR_REACH = 20

# Feedback magnitudes in 1/16 level, by code 1 to 10. For 8PSK they are
# cos(i pi/8) of a unit symbol. For QAM, codes 1 to 3 are the levels 1, 3 and 5,
# codes 4 to 8 the diagonal values 2 to 10 over sqrt(2), code 9 a training
# symbol and code 10 a training symbol turned onto a diagonal.
FEEDBACK_MAGNITUDE = (
    (128,),
    (160, 148, 113, 61),
    (16, 48, 80, 23, 45, 68, 91, 113, 51, 36),
    (16, 48, 80, 23, 45, 68, 91, 113, 72, 51),
)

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


def interpolator_design(reach=INTERPOLATOR_REACH, lags=4):
    """Interpolator weight by distance from the symbol centre, in 1/16 symbol.

    The taps on the half-symbol grid at fraction f then carry the weights at
    |8 j - f|. The weights are the least-squares choice over every f and lags
    -4 to 4 that makes the response at k symbols equal the pulse at k symbols.
    """
    rows = []
    target = []
    for offset in range(-4, 4):
        for k in range(-lags, lags + 1):
            row = np.zeros(reach)
            for j in range(-3, 4):
                distance = abs(8 * j - offset)
                if distance < reach:
                    row[distance] += tables.combined_c0(np.array([(8 * j - offset) / 16 + k]))[0]
            rows.append(row)
            target.append(tables.combined_c0(np.array([float(k)]))[0])
    weights, *_ = np.linalg.lstsq(np.array(rows), np.array(target), rcond=None)
    return weights


INTERPOLATOR = tuple(int(round(16384 * w)) for w in interpolator_design())


def interpolator_taps(timing, modulation):
    """Interpolator taps in complex form, which undoes the symbol rotation."""
    base = (timing + 4) >> 3
    offset = ((timing + 4) & 7) - 4
    complex_taps = []
    for j in range(-2, 3):
        distance = abs(8 * j - offset)
        weight = INTERPOLATOR[distance] if distance < INTERPOLATOR_REACH else 0
        c, s = sine_lookup((ROTATION[modulation] // 16 * (8 * j - offset)) & 255)
        complex_taps.append((rounded_shift(weight * c, 14), rounded_shift(weight * s, 14)))
    return base, complex_taps


def reciprocal(modulation, gain):
    scale = gain >> 1
    if scale == 0:
        return 32767
    return min(32767, NORMALIZE[modulation] // scale)


def metric_inputs(out, modulation, sync):
    out = np.asarray(out, dtype=np.int64)
    base, complex_taps = interpolator_taps(int(sync["timing"]), modulation)
    scale = reciprocal(modulation, int(sync["gain"]))

    phase = int(sync["phase"])
    freq = wrap(int(sync["freq"]), 16)
    angle = ((phase << 5) - 147 * freq) & ((1 << 21) - 1)

    samples = {}
    for n in range(SYMBOLS):
        first = base + 2 * n - 2
        acc_i = 0
        acc_q = 0
        for j, (w_re, w_im) in enumerate(complex_taps):
            d_i = int(out[first + j, 0])
            d_q = int(out[first + j, 1])
            acc_i += w_re * d_i - w_im * d_q
            acc_q += w_re * d_q + w_im * d_i
        u_i = sat(rounded_shift(acc_i, 15), 16)
        u_q = sat(rounded_shift(acc_q, 15), 16)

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
    magnitude = list(FEEDBACK_MAGNITUDE[modulation]) + [0] * (10 - len(FEEDBACK_MAGNITUDE[modulation]))
    table = []
    for k in range(1, 5):
        row = [0] + [rounded_shift(int(isi_terms[k]) * m, 14) for m in magnitude]
        table.append(row)
    return table


def cosine_code(i):
    """Sign and code of cos(i pi/8) for the 8PSK feedback."""
    i &= 15
    magnitude = (1, 2, 3, 4, 0, 4, 3, 2, 1)[i if i <= 8 else 16 - i]
    return (1 if 4 < i < 12 else 0, magnitude)


def grid_code(value):
    return (1 if value < 0 else 0, (abs(value) + 1) // 2) if value else (0, 0)


def diagonal_code(value):
    return (1 if value < 0 else 0, 3 + abs(value) // 2) if value else (0, 0)


def rotated_codes(modulation, entry, k, half):
    """Feedback codes of a stored symbol k steps back, rotated by the symbol rotation.

    entry is (training, index); a training entry's index is its bit. Half one runs
    towards earlier symbols, so its ISI terms turn the other way.
    """
    training, index = entry
    turn = k if half == 0 else -k
    if modulation == 0:
        sign = index
        quarter = turn & 3
        if quarter == 0:
            return (sign, 1), (0, 0)
        if quarter == 1:
            return (0, 0), (sign, 1)
        if quarter == 2:
            return (1 - sign, 1), (0, 0)
        return (0, 0), (1 - sign, 1)
    if modulation == 1:
        i = (8 * index if training else 2 * index) + 3 * turn
        return cosine_code(i), cosine_code(i - 4)

    eighth = (turn if modulation == 2 else -turn) & 7
    if training:
        x, y = (1 - 2 * index), 0
    else:
        size = 4 if modulation == 2 else 6
        if size == 4:
            g_i, g_q = index & 3, index >> 2
        else:
            g_i, g_q = QAM32_GRID[index]
        x, y = 2 * g_i - (size - 1), 2 * g_q - (size - 1)
    for _ in range(eighth >> 1):
        x, y = -y, x
    if training:
        def code(v, diagonal):
            return (1 if v < 0 else 0, 10 if diagonal else 9) if v else (0, 0)
        if eighth & 1:
            return code(x - y, True), code(x + y, True)
        return code(x, False), code(y, False)
    if eighth & 1:
        return diagonal_code(x - y), diagonal_code(x + y)
    return grid_code(x), grid_code(y)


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


def branch_metric(y_i, y_q, level_i, level_q):
    return 2 * (level_i * y_i + level_q * y_q) - FRACTION * (level_i * level_i + level_q * level_q)


def run_half(modulation, samples, order, edge_bits, table, stats, half):
    # every state starts on the training symbols beside the half
    metric = [0] * STATES
    exact = [0] * STATES
    survivor = [[(1, bit) for bit in edge_bits] for _ in range(STATES)]
    decisions = []

    for n in order:
        z_i, z_q = samples[n]

        # branch preparation per predecessor
        branch = {}
        for state in range(STATES):
            feedback_i = 0
            feedback_q = 0
            for k in range(4):
                (sign_i, code_i), (sign_q, code_q) = rotated_codes(modulation, survivor[state][k], k + 1, half)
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
            new_survivor[state] = [(0, index)] + survivor[previous][:3]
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


def detect(out, modulation, tsc_bits, isi_terms, sync, stats=None, trace=None):
    bits = training_bits(tsc_bits)
    if stats is None:
        stats = new_stats()
    samples, scale = metric_inputs(out, modulation, sync)
    table = feedback_table(modulation, isi_terms)

    # symbols 61 to 64 lie next to half one, 86 down to 83 next to half two
    first, first_decisions = run_half(modulation, samples, HALF_ONE, bits[:4], table, stats, 0)
    second, second_decisions = run_half(modulation, samples, HALF_TWO, bits[::-1][:4], table, stats, 1)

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


def write_quarter_sine(path):
    lines = [
        "// Generated by model/maa_model/detector.py (write_quarter_sine), do not edit",
        "module maa_quarter_sine (",
        "  input  logic [6:0]  step,",
        "  output logic [14:0] value",
        ");",
        "",
        "  always_comb begin",
        "    case (step)",
    ]
    for r, v in enumerate(QUARTER_SINE):
        lines.append(f"      7'd{r}: value = 15'd{v};")
    lines += [
        "      default: value = 15'd16384;",
        "    endcase",
        "  end",
        "",
        "endmodule",
    ]
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


# unit bench vectors

def ideal_sync(burst, out):
    """Sync results from the generator's own parameters, gain fitted to the buffer."""
    from . import signal

    m = np.arange(len(out))
    t = (m - 20) / 2 - burst.lag
    values = signal.symbol_values(burst.modulation, signal.burst_symbols(burst))
    ideal = np.zeros(len(m), dtype=complex)
    theta = tables.SYMBOL_ROTATION[burst.modulation]
    for n in range(SYMBOLS):
        ideal += values[n] * tables.combined_c0(t - n) * np.exp(-1j * theta * (t - n))
    omega = 2 * math.pi * burst.frequency / tables.SYMBOL_RATE
    ideal *= np.exp(1j * (burst.phase + omega * (t - 73.5)))
    measured = out[:, 0] + 1j * out[:, 1]
    gain = float(np.real(np.vdot(ideal, measured)) / np.real(np.vdot(ideal, ideal)))
    return {
        "ok": 1,
        "timing": int(round(160 + 16 * burst.lag)),
        "gain": int(round(gain)),
        "phase": int(round(burst.phase / (2 * math.pi) * 65536)) % 65536,
        "freq": int(round(omega / (2 * math.pi) * (1 << 20))),
    }


def bench_case(burst):
    from . import frontend, signal

    window = signal.window(burst)
    out = frontend.frontend(window, burst.modulation, tables.FILTER)
    sync = ideal_sync(burst, out)
    tsc_bits = list(tables.TSC[burst.tsc])
    isi_terms = tables.ISI[burst.modulation]
    stats = new_stats()
    trace = {}
    symbols = detect(out, burst.modulation, tsc_bits, isi_terms, sync, stats, trace)
    return out, sync, symbols, trace, stats


def write_case(path, burst):
    out, sync, symbols, trace, stats = bench_case(burst)
    words = [0] * 1024
    words[0] = burst.modulation
    words[1] = burst.tsc
    words[2] = sync["timing"]
    words[3] = sync["gain"]
    words[4] = sync["phase"]
    words[5] = sync["freq"] & 0xFFFF
    for t, bits in enumerate(tables.TSC):
        words[8 + t] = tables.tsc_word(bits)
    for m in range(4):
        for k in range(5):
            words[16 + 5 * m + k] = tables.ISI[m][k] & 0xFFFF
    for a in range(168):
        fields = [out[2 * a, 0], out[2 * a, 1], out[2 * a + 1, 0], out[2 * a + 1, 1]]
        word = 0
        for value in fields:
            word = (word << 16) | (int(value) & 0xFFFF)
        words[128 + a] = word
    for n, symbol in enumerate(symbols):
        words[320 + n] = symbol
    for n, (y_i, y_q) in trace["samples"].items():
        words[512 + n] = ((y_i & 0x7FF) << 11) | (y_q & 0x7FF)
    for half, decisions in enumerate(trace["decisions"]):
        for step, word in enumerate(decisions):
            for memory in range(2):
                value = 0
                for state in range(8):
                    value |= word[8 * memory + state] << (6 * state)
                words[768 + 128 * half + 2 * step + memory] = value
    with open(path, "w") as handle:
        handle.write("\n".join(f"{w:016x}" for w in words) + "\n")
    return symbols, stats


def bench_bursts():
    from .signal import Burst

    bursts = []
    for modulation in range(4):
        bursts.append(Burst(modulation, tsc=modulation, seed=11 + modulation))
        bursts.append(Burst(modulation, tsc=(modulation + 5) % 8, seed=21 + modulation, lag=-3.3125,
                            phase=2.5, frequency=150.0, amplitude=5000.0))
        bursts.append(Burst(modulation, tsc=7, seed=31 + modulation, lag=6.8, phase=-1.0,
                            frequency=-199.0, amplitude=12000.0, pattern="alternate"))

    # full scale
    for modulation in (0, 1):
        bursts.append(Burst(modulation, tsc=3, seed=41 + modulation, lag=-7.9, phase=0.7,
                            frequency=60.0, amplitude=30000.0, pattern="peak"))

    # window edges, every timing fraction, phase near the wrap, and a weak
    # GMSK burst whose reciprocal saturates
    bursts.append(Burst(0, tsc=4, seed=51, lag=8.0, phase=3.1, frequency=199.0, amplitude=100.0))
    bursts.append(Burst(1, tsc=5, seed=52, lag=-8.0, phase=-3.1, frequency=-199.0))
    for number, lag in enumerate((0.0625, 0.125, 0.1875, -0.25, -0.0625, -0.125, -0.1875)):
        bursts.append(Burst(number % 4, tsc=number, seed=61 + number, lag=lag, phase=0.3 * number,
                            frequency=25.0 * number))
    return bursts


def main():
    import sys

    from . import signal

    directory = sys.argv[1]
    for number, burst in enumerate(bench_bursts()):
        symbols, stats = write_case(f"{directory}/case_{number}.hex", burst)
        errors = sum(1 for a, b in zip(symbols, signal.burst_symbols(burst)) if a != b)
        print(f"case {number} modulation {burst.modulation} symbol errors {errors} "
              f"compare {stats['compare_max']} spread {stats['spread_max']}")


if __name__ == "__main__":
    main()
