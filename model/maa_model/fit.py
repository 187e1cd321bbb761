"""Reference regeneration, three-pass fit and result values, bit-exact with maa_fit."""

import argparse
import math
import pathlib

from . import tables

SYMBOLS = 148
TRAINING_FIRST = 61
TRAINING_LAST = 86

# statistics and fit cover the useful part, tail symbols excluded
FIRST = 3
LAST = 144
COUNT = LAST - FIRST + 1

# front-end derotation step per output, in pi/16
ROTATION_STEP = (4, 3, 2, 30)

CORDIC_STEPS = 24
CORDIC_GAIN = math.prod(math.sqrt(1 + 4.0 ** -i) for i in range(CORDIC_STEPS))

WORD = 64

# symbols on either side that reach a sample through the pulse tables
MAIN_SPAN = 3
SECOND_SPAN = 1


# tables

def _q(value):
    return int(round(value))


QUARTER_SINE = tuple(_q(32767 * math.sin(i * math.pi / 64)) for i in range(33))
QUARTER_SINE_2PI = tuple(_q(2 * math.pi * 4096 * math.sin(i * math.pi / 64)) for i in range(33))
ATAN = tuple(_q(math.atan(2.0 ** -i) * 2 ** 32 / (2 * math.pi)) for i in range(CORDIC_STEPS))

# 1/x for a mantissa in [2^14, 2^15), times 180/pi in 1/1024 degree, 2^13 scale
RECIPROCAL = tuple(_q(180 / math.pi * 1024 * 8192 / ((i + 128.5) * 128)) for i in range(128))

INVERSE_GAIN = _q(65536 / CORDIC_GAIN)
GAIN_Q16 = _q(65536 * CORDIC_GAIN)

# frequency and droop scales of the t-weighted correlation, against sum t^2 |R|^2 / 2^11
FREQ_SCALE = _q(2 ** 35 / (4 * math.pi * CORDIC_GAIN))
DROOP_SCALE = _q(2 ** 21 / (2 * CORDIC_GAIN))


def quarter(table, index):
    """Full-turn lookup of a quarter-wave table, 128 steps a turn."""
    index &= 127
    step = index & 31
    half = index >> 6
    rising = ((index >> 5) & 1) == 0
    value = table[step] if rising else table[32 - step]
    return -value if half else value


def sine(index):
    return quarter(QUARTER_SINE, index)


def cosine(index):
    return quarter(QUARTER_SINE, index + 32)


def sat(value, bits):
    top = (1 << (bits - 1)) - 1
    return max(-top - 1, min(top, value))


def check(value, bits):
    assert -(1 << (bits - 1)) <= value < (1 << (bits - 1)), (value, bits)
    return value


# symbols

def points(modulation, tsc_bits, symbols):
    table = tables.constellation(modulation)
    out = []
    for n in range(SYMBOLS):
        if TRAINING_FIRST <= n <= TRAINING_LAST:
            out.append((4096 * (1 - 2 * tsc_bits[n - TRAINING_FIRST]), 0))
        else:
            out.append(table[symbols[n]])
    return out


def rotated_points(modulation, tsc_bits, symbols):
    """Symbols turned by the modulation's own rotation, Q14."""
    step = 8 * ROTATION_STEP[modulation]
    w = []
    for n, (si, sq) in enumerate(points(modulation, tsc_bits, symbols)):
        angle = step * n
        c = cosine(angle)
        s = sine(angle)
        wi = (si * c - sq * s + (1 << 12)) >> 13
        wq = (si * s + sq * c + (1 << 12)) >> 13
        w.append((wi, wq))
    return w


# reference

def geometry(timing):
    first_output = (timing + 4) >> 3
    offset = 8 * first_output - timing
    return first_output, offset


def pulse_coefficients(modulation, timing, gain, pulse_c0, pulse_c1):
    """Pulse and slope taps for symbols n-3 .. n+3 (C0) and n-1 .. n+1 (C1), times the gain."""
    _, offset = geometry(timing)
    gain = min(gain, 32767)

    def tap(table, q):
        q = abs(q)
        return table[q] if q < len(table) else 0

    def scaled(value):
        return sat((value * gain + (1 << 13)) >> 14, 16)

    c0 = []
    d0 = []
    for k in range(-MAIN_SPAN, MAIN_SPAN + 1):
        q = offset - 16 * k
        c0.append(scaled(tap(pulse_c0, q)))
        d0.append(scaled(sat(tap(pulse_c0, q + 1) - tap(pulse_c0, q - 1), 16)))
    c1 = []
    d1 = []
    for k in range(-SECOND_SPAN, SECOND_SPAN + 1):
        q = offset - 16 * k
        if modulation == 0:
            c1.append(scaled(tap(pulse_c1, q)))
            d1.append(scaled(sat(tap(pulse_c1, q + 1) - tap(pulse_c1, q - 1), 16)))
        else:
            c1.append(0)
            d1.append(0)
    return c0, d0, c1, d1


def reference(modulation, tsc_bits, symbols, timing, gain, pulse_c0, pulse_c1):
    """Reference word per symbol: (R_I, R_Q, D_I, D_Q) in burst-buffer units."""
    c0, d0, c1, d1 = pulse_coefficients(modulation, timing, gain, pulse_c0, pulse_c1)
    w = rotated_points(modulation, tsc_bits, symbols)
    real = [p[0] for p in points(modulation, tsc_bits, symbols)]

    def main(n):
        return w[n] if 0 <= n < SYMBOLS else (0, 0)

    def second(n):
        # GMSK second pulse, pseudo-symbol w_n b_{n-1} b_n+1
        if n < 1 or n > SYMBOLS - 2:
            return (0, 0)
        sign = 1 if (real[n - 1] > 0) == (real[n + 1] > 0) else -1
        return (sign * w[n][0], sign * w[n][1])

    words = []
    for n in range(SYMBOLS):
        acc = [0, 0, 0, 0]
        for j, k in enumerate(range(-MAIN_SPAN, MAIN_SPAN + 1)):
            wi, wq = main(n + k)
            acc[0] += c0[j] * wi
            acc[1] += c0[j] * wq
            acc[2] += d0[j] * wi
            acc[3] += d0[j] * wq
        for j, k in enumerate(range(-SECOND_SPAN, SECOND_SPAN + 1)):
            vi, vq = second(n + k)
            acc[0] += c1[j] * vi
            acc[1] += c1[j] * vq
            acc[2] += d1[j] * vi
            acc[3] += d1[j] * vq
        words.append(tuple(sat((a + (1 << 13)) >> 14, 16) for a in acc))
    return words


# phasor and rotation

def phasor(alpha):
    """exp(j alpha) in Q15, alpha in 2 pi / 2^32, from the table and a first-order step."""
    alpha &= 0xFFFFFFFF
    index = ((alpha + (1 << 24)) >> 25) & 127
    rest = (alpha - (index << 25)) & 0xFFFFFFFF
    if rest >= 1 << 31:
        rest -= 1 << 32
    step = rest >> 9
    c = cosine(index)
    s = sine(index)
    c2 = quarter(QUARTER_SINE_2PI, index + 32)
    s2 = quarter(QUARTER_SINE_2PI, index)
    ei = sat(c - ((s2 * step + (1 << 19)) >> 20), 16)
    eq = sat(s + ((c2 * step + (1 << 19)) >> 20), 16)
    return ei, eq


def rotate(y, e):
    zi = sat((y[0] * e[0] - y[1] * e[1] + (1 << 14)) >> 15, 16)
    zq = sat((y[0] * e[1] + y[1] * e[0] + (1 << 14)) >> 15, 16)
    return zi, zq


def measured(out, timing):
    first_output, _ = geometry(timing)
    return [(int(out[first_output + 2 * n][0]), int(out[first_output + 2 * n][1])) for n in range(SYMBOLS)]


def angles(modulation, timing, phase, freq):
    """Phase accumulator per symbol: undo the derotation, remove phase and frequency."""
    first_output, _ = geometry(timing)
    r = ROTATION_STEP[modulation]
    start = ((first_output * r) << 27) - phase + ((147 * freq) >> 1)
    step = ((2 * r) << 27) - freq
    return [(start + n * step) & 0xFFFFFFFF for n in range(SYMBOLS)]


# passes

def accumulate(values):
    """Sum and the sum of running sums, as the hardware reads its accumulators."""
    total = 0
    running = 0
    for v in values:
        total += v
        running += total
    return total, running


def accumulate_twice(values):
    """Sum of the running sums of the running sums, each taken >> 8 as it is added."""
    total = 0
    running = 0
    second = 0
    for v in values:
        total += v
        running += total
        second += running >> 8
    return second


def corrected(y, alpha):
    return [rotate(y[n], phasor(alpha[n])) for n in range(SYMBOLS)]


def pass_one(y, ref, alpha):
    """Correlation with the reference, and the reference's own sums."""
    z = corrected(y, alpha)
    span = range(FIRST, LAST + 1)
    x_re = [z[n][0] * ref[n][0] + z[n][1] * ref[n][1] for n in span]
    x_im = [z[n][1] * ref[n][0] - z[n][0] * ref[n][1] for n in span]
    power = [ref[n][0] ** 2 + ref[n][1] ** 2 for n in span]
    a_re, c_re = accumulate(x_re)
    a_im, c_im = accumulate(x_im)
    p, c_p = accumulate(power)
    c2_p = accumulate_twice(power)
    rd_re, c_rd_re = accumulate([ref[n][2] * ref[n][0] + ref[n][3] * ref[n][1] for n in span])
    sr_i, c_sr_i = accumulate([ref[n][0] for n in span])
    sr_q, c_sr_q = accumulate([ref[n][1] for n in span])
    return {
        "a_re": check(a_re, 40), "a_im": check(a_im, 40), "c_re": check(c_re, 48), "c_im": check(c_im, 48),
        "p": check(p, 40), "c_p": check(c_p, 48), "c2_p": check(c2_p, 43),
        "pd": check(sum(ref[n][2] ** 2 + ref[n][3] ** 2 for n in span), 40),
        "rd_re": check(rd_re, 40), "c_rd_re": check(c_rd_re, 48),
        "sz_i": sum(z[n][0] for n in span), "sz_q": sum(z[n][1] for n in span),
        "sr_i": sr_i, "sr_q": sr_q, "c_sr_i": check(c_sr_i, 48), "c_sr_q": check(c_sr_q, 48),
        "sd_i": sum(ref[n][2] for n in span), "sd_q": sum(ref[n][3] for n in span),
    }


def pass_two(y, ref, alpha):
    """Correlation again, now also with the slope."""
    z = corrected(y, alpha)
    span = range(FIRST, LAST + 1)
    x_re = [z[n][0] * ref[n][0] + z[n][1] * ref[n][1] for n in span]
    x_im = [z[n][1] * ref[n][0] - z[n][0] * ref[n][1] for n in span]
    a_re, c_re = accumulate(x_re)
    a_im, c_im = accumulate(x_im)
    rd_im, c_rd_im = accumulate([ref[n][3] * ref[n][0] - ref[n][2] * ref[n][1] for n in span])
    return {
        "a_re": check(a_re, 40), "a_im": check(a_im, 40), "c_re": check(c_re, 48), "c_im": check(c_im, 48),
        "x_re": check(sum(z[n][0] * ref[n][2] + z[n][1] * ref[n][3] for n in span), 40),
        "rd_im": check(rd_im, 40), "c_rd_im": check(c_rd_im, 48),
        "sz_i": sum(z[n][0] for n in span), "sz_q": sum(z[n][1] for n in span),
    }


def phase_error(e, m):
    """Per-symbol phase error in 1/1024 degree from Im(e m*) / |m|^2."""
    im = e[1] * m[0] - e[0] * m[1]
    mm = m[0] ** 2 + m[1] ** 2
    if mm == 0:
        return 0
    shift = mm.bit_length() - 15
    if shift >= 0:
        mantissa = mm >> shift
        scaled = im >> shift
    else:
        mantissa = mm << -shift
        scaled = im << -shift
    scaled = sat(scaled, 16)
    return sat((scaled * RECIPROCAL[(mantissa >> 7) - 128] + (1 << 12)) >> 13, 16)


def pass_three(modulation, y, ref, alpha, p):
    """Apply every term, give the trace words and the error statistics."""
    gmsk = modulation == 0
    trace = []
    total = 0
    peak = 0
    slope = p["droop"] * -147
    for n in range(SYMBOLS):
        zi, zq = rotate(y[n], phasor(alpha[n]))
        g = sat(p["gain"] + (slope >> 11), 16)
        slope += 2 * p["droop"]
        mi = (g * ref[n][0] + p["timing"] * ref[n][2] + (1 << 13)) >> 14
        mq = (g * ref[n][1] + p["timing"] * ref[n][3] + (1 << 13)) >> 14
        if not gmsk:
            mi += p["offset_i"]
            mq += p["offset_q"]
        mi = sat(mi, 16)
        mq = sat(mq, 16)
        ei = sat(zi - mi, 16)
        eq = sat(zq - mq, 16)
        if gmsk:
            theta = phase_error((ei, eq), (mi, mq))
            trace.append(theta & 0x3FFFFFFF)
            value = theta * theta
            magnitude = abs(theta)
        else:
            vi = sat((ei * p["inverse"] + (1 << 12)) >> 13, 15)
            vq = sat((eq * p["inverse"] + (1 << 12)) >> 13, 15)
            trace.append(((vi & 0x7FFF) << 15) | (vq & 0x7FFF))
            value = ei * ei + eq * eq
            magnitude = value
        if FIRST <= n <= LAST:
            total += value
            peak = max(peak, magnitude)
    return trace, {"total": check(total, 48), "peak": peak}


# solve: a short program on 64-bit words kept in the reference memory

def divide(numerator, denominator):
    """Quotient toward zero, clamped to 40 bits; a divisor below 1 counts as 1."""
    q = abs(numerator) // max(denominator, 1)
    q = min(q, (1 << 39) - 1)
    return -q if numerator < 0 else q


def cordic_vector(x, y):
    """Angle of (x, y) in 2 pi / 2^32 and CORDIC_GAIN times its length."""
    z = 0
    if x < 0:
        x, y = -x, -y
        z = 1 << 31
    for i in range(CORDIC_STEPS):
        if y >= 0:
            x, y, z = x + (y >> i), y - (x >> i), z + ATAN[i]
        else:
            x, y, z = x - (y >> i), y + (x >> i), z - ATAN[i]
    z &= 0xFFFFFFFF
    if z >= 1 << 31:
        z -= 1 << 32
    return z, x


def cordic_rotate(x, y, angle):
    """(x, y) turned by angle (2 pi / 2^32), times CORDIC_GAIN."""
    z = angle & 0xFFFFFFFF
    if z >= 1 << 31:
        z -= 1 << 32
    if z > 1 << 30 or z < -(1 << 30):
        x, y = -x, -y
        z = z - (1 << 31) if z > 0 else z + (1 << 31)
    for i in range(CORDIC_STEPS):
        if z >= 0:
            x, y, z = x - (y >> i), y + (x >> i), z - ATAN[i]
        else:
            x, y, z = x + (y >> i), y - (x >> i), z + ATAN[i]
    return x, y


# operation codes of the solve program
OPS = ("add", "sub", "mul", "div", "shl", "shr", "sat", "sqrt", "vector", "turn_x", "turn_y", "wrap")

# constants the program can take as an operand
CONSTANTS = (
    ("zero", 0),
    ("count", COUNT),
    ("span", 143),
    ("inverse_gain", INVERSE_GAIN),
    ("gain_q16", GAIN_Q16),
    ("freq_scale", FREQ_SCALE),
    ("droop_scale", DROOP_SCALE),
    ("span_squared", 143 * 143),
    ("running_weight", 576),
    ("radian", _q(2 ** 32 / (2 * math.pi))),
    ("two_pi", _q(2 * math.pi * 2 ** 12)),
    ("percent", 3125),
    ("unit", 1 << 39),
    ("per_count", _q(2 ** 32 / COUNT)),
    ("turn", None),
)
CONSTANT = {name: value for name, value in CONSTANTS}

# Words of the reference memory from 256 up hold the pass results, the state
# and the temporaries of the program.
NAMES = (
    "timing", "sync_gain",
    "a_re", "a_im", "c_re", "c_im", "p", "c_p", "pd", "rd_re", "c_rd_re", "rd_im", "c_rd_im", "x_re",
    "sz_i", "sz_q", "sr_i", "sr_q", "c_sr_i", "c_sr_q", "sd_i", "sd_q", "c2_p", "total", "peak",
    "time_p", "centre", "time_power", "time_r_i", "time_r_q", "centred_r_i", "centred_r_q", "time_rd", "slope_time", "rest_i", "rest_q", "e_i", "e_q",
    "phase", "freq", "gain", "offset_i", "offset_q", "slope", "droop", "inverse",
    "rms", "peak_value", "origin", "freq_out", "phase_out", "fine_timing", "amplitude", "droop_out",
    "den_s", "mu_re", "mu_im",
    "t0", "t1", "t2", "t3", "t4", "t5", "t6",
)

SUMMARY_WORDS = ("rms", "peak_value", "origin", "freq_out", "phase_out", "fine_timing", "amplitude", "droop_out")


# A multiply takes one step for every eight bits of b, so b is the narrower
# operand wherever that one stays below 2^39 for every burst.
def op(code, dst, a, b="zero", k=0):
    return (code, dst, a, b, k)


# den = N P - |SR|^2, from the reference alone, so pass 2 keeps it
DENOMINATOR = [
    op("mul", "t0", "sr_i", "sr_i"),
    op("mul", "t1", "sr_q", "sr_q"),
    op("add", "t0", "t0", "t1"),
    op("mul", "t2", "p", "count"),
    op("sub", "t2", "t2", "t0"),
    op("shr", "den_s", "t2", k=14),
]

# t-weighted reference sums, with t = n - 73.5: time_p = 2 sum t |R|^2,
# centre = time_p 2^8 / P, time_r = 2 sum t R and centred_r = 2 sum (t - c) R
# with c = centre / 2^9. time_power is sum t^2 |R|^2 less its part in the joint
# gain-and-offset fit, (sum t |R|^2)^2 / P + |sum (t - c) R|^2 P / den, over
# 2^11, with 2^32 P / den = (P << 18) / den_s in t2.
# The second running sum C2 gives 4 sum t^2 |R|^2 = 8 C2 + 143^2 P - 576 C.
REFERENCE_TIME = [
    op("shl", "t0", "c2_p", k=11),
    op("mul", "t1", "p", "span_squared"),
    op("add", "t0", "t0", "t1"),
    op("mul", "t1", "c_p", "running_weight"),
    op("sub", "t0", "t0", "t1"),
    op("mul", "t1", "p", "span"),
    op("shl", "t2", "c_p", k=1),
    op("sub", "time_p", "t1", "t2"),
    op("shl", "t1", "time_p", k=8),
    op("div", "centre", "t1", "p"),
    op("mul", "t1", "time_p", "centre", k=8),
    op("sub", "t0", "t0", "t1"),
    op("mul", "t1", "sr_i", "span"),
    op("shl", "t2", "c_sr_i", k=1),
    op("sub", "time_r_i", "t1", "t2"),
    op("mul", "t1", "sr_i", "centre", k=8),
    op("sub", "centred_r_i", "time_r_i", "t1"),
    op("mul", "t1", "sr_q", "span"),
    op("shl", "t2", "c_sr_q", k=1),
    op("sub", "time_r_q", "t1", "t2"),
    op("mul", "t1", "sr_q", "centre", k=8),
    op("sub", "centred_r_q", "time_r_q", "t1"),
    op("mul", "t1", "centred_r_i", "centred_r_i", k=16),
    op("mul", "t2", "centred_r_q", "centred_r_q", k=16),
    op("add", "t1", "t1", "t2"),
    op("shl", "t2", "p", k=18),
    op("div", "t2", "t2", "den_s"),
    op("mul", "t1", "t1", "t2", k=16),
    op("sub", "t0", "t0", "t1"),
    op("shr", "time_power", "t0", k=13),
]

# num = N A - SZ conj(SR), V0 = num / den in Q24, in t4 and t5
CORRELATION = [
    op("mul", "t0", "sz_i", "sr_i"),
    op("mul", "t1", "sz_q", "sr_q"),
    op("add", "t0", "t0", "t1"),
    op("mul", "t2", "a_re", "count"),
    op("sub", "t2", "t2", "t0"),
    op("mul", "t0", "sz_q", "sr_i"),
    op("mul", "t1", "sz_i", "sr_q"),
    op("sub", "t0", "t0", "t1"),
    op("mul", "t3", "a_im", "count"),
    op("sub", "t3", "t3", "t0"),
    op("shl", "t2", "t2", k=10),
    op("div", "t4", "t2", "den_s"),
    op("shl", "t3", "t3", k=10),
    op("div", "t5", "t3", "den_s"),
]


def residuals(part, other, sign):
    """N O0 = SZ - V0 SR and E = SD - mu SR, one component."""
    combine = "sub" if sign < 0 else "add"
    return [
        op("mul", "t0", "t4", "sr_" + part),
        op("mul", "t1", "sr_" + other, "t5"),
        op(combine, "t0", "t0", "t1"),
        op("shr", "t0", "t0", k=24),
        op("sub", "rest_" + part, "sz_" + part, "t0"),
        op("mul", "t0", "sr_" + part, "mu_re"),
        op("mul", "t1", "mu_im", "sr_" + other),
        op(combine, "t0", "t0", "t1"),
        op("shr", "t0", "t0", k=24),
        op("sub", "e_" + part, "sd_" + part, "t0"),
    ]


# mu in Q24 with C = sum D R*, Re mu = Re C / P and Im mu = Im(N C - conj(SR) SD)
# / den; the residuals of the gain-and-offset fit, of the samples (N O0) and of
# the slope (E). Im mu is the joint fit's, so that V = V0 - H mu also takes back
# the phase share that the fit gave to the offset. The real part of that share
# would move the gain by two LSB at most, so Re mu stays Re C / P. t6 keeps
# P >> 16 for the slope's denominator.
MU = [
    op("shr", "t6", "p", k=16),
    op("shl", "t1", "rd_re", k=8),
    op("div", "mu_re", "t1", "t6"),
    op("mul", "t1", "rd_im", "count"),
    op("mul", "t2", "sr_i", "sd_q"),
    op("mul", "t3", "sr_q", "sd_i"),
    op("sub", "t2", "t2", "t3"),
    op("sub", "t1", "t1", "t2"),
    op("shl", "t1", "t1", k=10),
    op("div", "mu_im", "t1", "den_s"),
] + residuals("i", "q", -1) + residuals("q", "i", 1)

# H = (Re X - Re(conj(mu) A) - Re(O0 conj(E))) / (PD - |C|^2 / P), V = V0 - H mu
SLOPE = [
    op("shr", "t0", "p", k=12),
    op("shr", "t1", "a_re", k=12),
    op("mul", "t1", "rd_re", "t1"),
    op("shr", "t2", "a_im", k=12),
    op("mul", "t2", "rd_im", "t2"),
    op("add", "t1", "t1", "t2"),
    op("div", "t1", "t1", "t0"),
    op("sub", "t1", "x_re", "t1"),
    op("mul", "t2", "rest_i", "e_i", k=16),
    op("mul", "t3", "rest_q", "e_q", k=16),
    op("add", "t2", "t2", "t3"),
    op("mul", "t2", "per_count", "t2", k=16),
    op("sub", "t1", "t1", "t2"),
    op("shl", "t1", "t1", k=14),
    op("shr", "t2", "rd_re", k=8),
    op("mul", "t2", "t2", "t2"),
    op("shr", "t3", "rd_im", k=8),
    op("mul", "t3", "t3", "t3"),
    op("add", "t2", "t2", "t3"),
    op("div", "t2", "t2", "t6"),
    op("sub", "t2", "pd", "t2"),
    op("div", "slope", "t1", "t2"),
    op("sat", "slope", "slope", k=16),
    # slope_time = K2 2^8 / (CORDIC_GAIN PD'), the slope's share of a frequency
    # step, with K2 = 2 Im sum t D R* - 2 sum t |R|^2 Im mu
    op("mul", "t1", "rd_im", "span"),
    op("shl", "t3", "c_rd_im", k=1),
    op("sub", "time_rd", "t1", "t3"),
    op("mul", "t3", "time_p", "mu_im", k=24),
    op("sub", "t3", "time_rd", "t3"),
    op("mul", "t3", "t3", "inverse_gain", k=8),
    op("div", "slope_time", "t3", "t2"),
    op("mul", "t1", "mu_re", "slope"),
    op("shr", "t1", "t1", k=14),
    op("sub", "t4", "t4", "t1"),
    op("mul", "t1", "mu_im", "slope"),
    op("shr", "t1", "t1", k=14),
    op("sub", "t5", "t5", "t1"),
]

# phase and gain from V
GAIN = [
    op("vector", "t6", "t4", "t5"),
    op("mul", "t6", "t6", "inverse_gain"),
    op("shr", "t6", "t6", k=26),
    op("sat", "gain", "t6", k=16),
]

# Frequency and slope are solved together: the frequency step divides by
# time_power less the slope's share, K2 Im sum t D R* / PD' / 2^11, kept in t4.
TIME_SLOPE = [
    op("mul", "t4", "time_rd", "slope_time", k=16),
    op("mul", "t4", "t4", "gain_q16", k=21),
    op("sub", "t4", "time_power", "t4"),
]

# O = (N O0 - H E) / N in the frame of pass 2, kept in Q8 in rest_i and rest_q
# for the t-weighted sum, and turned into the next frame. The extra bits keep
# the CORDIC steps from turning a small offset by a wrong angle.
OFFSET = [
    op("mul", "t0", "e_i", "slope", k=14),
    op("sub", "t0", "rest_i", "t0"),
    op("mul", "rest_i", "per_count", "t0", k=24),
    op("mul", "t0", "e_q", "slope", k=14),
    op("sub", "t0", "rest_q", "t0"),
    op("mul", "rest_q", "per_count", "t0", k=24),
    op("turn_x", "t0", "rest_i", "rest_q"),
    op("mul", "t0", "t0", "inverse_gain", k=24),
    op("sat", "offset_i", "t0", k=16),
    op("turn_y", "t0", "rest_i", "rest_q"),
    op("mul", "t0", "t0", "inverse_gain", k=24),
    op("sat", "offset_q", "t0", k=16),
]


# t-weighted correlation 2 sum (n - 73.5) Z R* = 143 A - 2 C
WEIGHTED = [
    op("mul", "t0", "a_re", "span"),
    op("shl", "t1", "c_re", k=1),
    op("sub", "t0", "t0", "t1"),
    op("mul", "t1", "a_im", "span"),
    op("shl", "t2", "c_im", k=1),
    op("sub", "t1", "t1", "t2"),
]

# less the offset's share, O 2 sum (n - 73.5) R*
WEIGHTED_OFFSET = [
    op("mul", "t2", "time_r_i", "rest_i", k=8),
    op("mul", "t3", "time_r_q", "rest_q", k=8),
    op("add", "t2", "t2", "t3"),
    op("sub", "t0", "t0", "t2"),
    op("mul", "t2", "time_r_i", "rest_q", k=8),
    op("mul", "t3", "time_r_q", "rest_i", k=8),
    op("sub", "t2", "t2", "t3"),
    op("sub", "t1", "t1", "t2"),
]

# less the slope term's share, H 2 sum (n - 73.5) D R*
WEIGHTED_SLOPE = [
    op("mul", "t2", "rd_re", "span"),
    op("shl", "t3", "c_rd_re", k=1),
    op("sub", "t2", "t2", "t3"),
    op("mul", "t2", "t2", "slope"),
    op("shr", "t2", "t2", k=14),
    op("sub", "t0", "t0", "t2"),
    op("mul", "t2", "time_rd", "slope"),
    op("shr", "t2", "t2", k=14),
    op("sub", "t1", "t1", "t2"),
]


def frequency(denominator):
    """Frequency from the t-weighted correlation, turned by the phase found into t5 and t6."""
    return [
        op("turn_x", "t5", "t0", "t1"),
        op("turn_y", "t6", "t0", "t1"),
        op("shr", "t0", "t6", k=16),
        op("mul", "t0", "freq_scale", "t0"),
        op("mul", "t1", denominator, "gain"),
        op("shr", "t1", "t1", k=16),
        op("div", "t0", "t0", "t1"),
        op("add", "freq", "freq", "t0"),
        op("sat", "freq", "freq", k=32),
        op("add", "phase", "phase", "turn"),
        op("wrap", "phase", "phase"),
    ]


# kappa = (N T1 - conj(SR) ST) / den is the share of b t R that the joint
# gain-and-offset fit gave V0, c less conj(SR) ST' / den. Re kappa goes into t4
# and -Im kappa into t6, both in 2^-15 symbol.
SHARE = [
    op("mul", "t1", "centred_r_i", "sr_i"),
    op("mul", "t2", "centred_r_q", "sr_q"),
    op("add", "t1", "t1", "t2"),
    op("div", "t1", "t1", "den_s"),
    op("shl", "t4", "centre", k=6),
    op("sub", "t4", "t4", "t1"),
    op("sat", "t4", "t4", k=24),
    op("mul", "t1", "centred_r_q", "sr_i"),
    op("mul", "t2", "centred_r_i", "sr_q"),
    op("sub", "t1", "t1", "t2"),
    op("div", "t6", "t1", "den_s"),
    op("sat", "t6", "t6", k=24),
]

# t3 keeps the step on the droop word's scale, as gain x step x 2 pi / 2^22.
# The slope drops its share of the step, G omega Q / PD' = t3 slope_time K /
# 2^19, and the phase the share that moves with the slope, (H / G) Im mu,
# taking G as 1 because it is already close. V took up the step times kappa,
# so the phase also drops step x Re kappa.
SLOPE_FREQUENCY = [
    op("mul", "t3", "t0", "gain"),
    op("mul", "t3", "t3", "two_pi", k=34),
    op("mul", "t2", "t0", "t4", k=15),
    op("mul", "t0", "slope_time", "t3"),
    op("mul", "t0", "t0", "gain_q16", k=35),
    op("sub", "t1", "slope", "t0"),
    op("sat", "slope", "t1", k=16),
    op("mul", "t1", "radian", "mu_im", k=24),
    op("mul", "t1", "t1", "t0", k=14),
    op("sub", "t1", "t1", "t2"),
    op("add", "t1", "phase", "t1"),
    op("wrap", "phase", "t1"),
]

# droop from the real part, less the reference's own t-weighted power
DROOP = [
    op("mul", "t1", "gain_q16", "gain", k=16),
    op("mul", "t0", "time_p", "t1", k=14),
    op("sub", "t0", "t5", "t0"),
    op("shr", "t0", "t0", k=8),
    op("mul", "t0", "t0", "droop_scale"),
    op("div", "t0", "t0", "time_power"),
    op("sat", "droop", "t0", k=24),
    # gain and phase drop b kappa with b = (droop, t3), the phase with G as 1,
    # and the step gains droop x the phase's part, since W was turned by V
    op("mul", "t0", "droop", "t4"),
    op("mul", "t1", "t3", "t6"),
    op("add", "t0", "t0", "t1"),
    op("shr", "t0", "t0", k=25),
    op("sub", "t0", "gain", "t0"),
    op("sat", "gain", "t0", k=16),
    op("mul", "t0", "t6", "droop", k=14),
    op("mul", "t0", "radian", "t0", k=25),
    op("add", "t1", "phase", "t0"),
    op("wrap", "phase", "t1"),
    op("mul", "t0", "t0", "droop", k=24),
    op("sub", "t0", "freq", "t0"),
    op("sat", "freq", "t0", k=32),
    # and the offset b lambda, lambda = ST' P / den
    op("shl", "t2", "p", k=18),
    op("div", "t2", "t2", "den_s"),
    op("mul", "t0", "centred_r_i", "droop", k=24),
    op("mul", "t6", "centred_r_q", "t3", k=24),
    op("sub", "t0", "t0", "t6"),
    op("mul", "t0", "t0", "t2", k=33),
    op("sub", "t0", "offset_i", "t0"),
    op("sat", "offset_i", "t0", k=16),
    op("mul", "t0", "centred_r_q", "droop", k=24),
    op("mul", "t6", "centred_r_i", "t3", k=24),
    op("add", "t0", "t0", "t6"),
    op("mul", "t0", "t0", "t2", k=33),
    op("sub", "t0", "offset_q", "t0"),
    op("sat", "offset_q", "t0", k=16),
    # error trace scale, 2^39 / (gain x sync gain)
    op("mul", "t0", "gain", "sync_gain"),
    op("div", "t0", "unit", "t0"),
    op("sat", "inverse", "t0", k=16),
]

# result values common to every modulation
RESULTS = [
    op("mul", "t0", "gain", "gain"),
    op("shr", "t0", "t0", k=14),
    op("mul", "t0", "p", "t0"),
    op("shr", "t6", "t0", k=28),
    op("mul", "t0", "offset_i", "offset_i"),
    op("mul", "t1", "offset_q", "offset_q"),
    op("add", "t0", "t0", "t1"),
    op("mul", "t0", "count", "t0"),
    op("shl", "t0", "t0", k=14),
    op("div", "t0", "t0", "t6"),
    op("sat", "origin", "t0", k=31),
    op("shr", "freq_out", "freq", k=2),
    op("shr", "phase_out", "phase", k=2),
    op("shl", "t0", "timing", k=6),
    op("shl", "t1", "slope", k=7),
    op("div", "t1", "t1", "gain"),
    op("sub", "fine_timing", "t0", "t1"),
    op("mul", "t0", "gain", "sync_gain"),
    op("shr", "amplitude", "t0", k=10),
    op("shl", "t0", "droop", k=14),
    op("div", "droop_out", "t0", "gain"),
]

RESULTS_GMSK = [
    op("div", "t0", "total", "count"),
    op("sqrt", "rms", "t0"),
    op("add", "peak_value", "peak", "zero"),
]


def percent(dst, src, scale):
    steps = [op("mul", "t0", src, "count")] if scale else [op("add", "t0", src, "zero")]
    return steps + [
        op("shl", "t0", "t0", k=18),
        op("div", "t0", "t0", "t6"),
        op("sat", "t0", "t0", k=33),
        op("sqrt", "t0", "t0"),
        op("mul", "t0", "percent", "t0"),
        op("shr", dst, "t0", k=11),
    ]


RESULTS_LINEAR = percent("rms", "total", False) + percent("peak_value", "peak", True)

TEMPORARIES = ("t0", "t1", "t2", "t3", "t4", "t5", "t6")


def dead_after(program, index, name):
    """A temporary is dead once the rest of its program writes it before reading it."""
    for code, dst, a, b, k in program[index + 1:]:
        if name in (a, b):
            return False
        if dst == name:
            return True
    return True


def fuse(program):
    """Fold a shift into the multiply before it or the divide after it."""
    out = []
    i = 0
    while i < len(program):
        code, dst, a, b, k = program[i]
        if i + 1 < len(program) and dst in TEMPORARIES:
            code2, dst2, a2, b2, k2 = program[i + 1]
            if code == "mul" and k == 0 and code2 == "shr" and a2 == dst and dead_after(program, i + 1, dst) | (dst2 == dst):
                out.append(op("mul", dst2, a, b, k2))
                i += 2
                continue
            if code == "shl" and code2 == "div" and a2 == dst and b2 != dst and (dead_after(program, i + 1, dst) or dst2 == dst):
                out.append(op("div", dst2, a, b2, k))
                i += 2
                continue
        out.append(program[i])
        i += 1
    return out


PROGRAM_ONE = fuse(DENOMINATOR + REFERENCE_TIME + CORRELATION + GAIN + WEIGHTED + frequency("time_power"))
PROGRAM_TWO = fuse(CORRELATION + MU + SLOPE + GAIN + TIME_SLOPE + OFFSET + WEIGHTED + WEIGHTED_OFFSET + WEIGHTED_SLOPE
                   + frequency("t4") + SHARE + SLOPE_FREQUENCY + DROOP)
PROGRAM_GMSK = fuse(RESULTS + RESULTS_GMSK)
PROGRAM_LINEAR = fuse(RESULTS + RESULTS_LINEAR)


class Solver:
    """Runs solve programs on named 64-bit words, as the serial unit does."""

    def __init__(self):
        self.word = {}
        self.turn = 0
        self.turned = None
        self.turned_y = 0

    def value(self, name):
        if name in CONSTANT:
            return self.turn if name == "turn" else CONSTANT[name]
        return self.word[name]

    def run(self, program):
        for code, dst, a_name, b_name, k in program:
            a = self.value(a_name)
            b = self.value(b_name)
            if code == "add":
                r = a + b
            elif code == "sub":
                r = a - b
            elif code == "mul":
                assert -(1 << 39) <= b < (1 << 39), (dst, b)
                r = check(a * b, WORD) >> k
            elif code == "div":
                assert 0 <= b < (1 << 40), (dst, b)
                r = divide(check(a << k, WORD), b)
                # the unit forms the divide's magnitudes on the CORDIC registers
                self.turned = None
            elif code == "shl":
                r = a << k
            elif code == "shr":
                r = a >> k
            elif code == "sat":
                r = sat(a, k)
            elif code == "sqrt":
                r = math.isqrt(max(a, 0))
            elif code == "vector":
                self.turn, r = cordic_vector(a, b)
            elif code == "turn_x":
                r, self.turned_y = cordic_rotate(a, b, -self.turn)
                self.turned = (a_name, b_name)
            elif code == "turn_y":
                # the other half of the last turn_x, which turned the same operands
                assert self.turned == (a_name, b_name), (dst, a_name, b_name)
                r = self.turned_y
            elif code == "wrap":
                r = a & 0xFFFFFFFF
            else:
                raise ValueError(code)
            self.word[dst] = check(r, WORD)


def fit(out, modulation, tsc_bits, pulse_c0, pulse_c1, sync, symbols):
    timing = int(sync["timing"])
    sync_gain = min(int(sync["gain"]), 32767)
    r = ROTATION_STEP[modulation]

    ref = reference(modulation, tsc_bits, symbols, timing, sync_gain, pulse_c0, pulse_c1)
    y = measured(out, timing)

    solver = Solver()
    word = solver.word
    word.update({
        "timing": timing,
        "sync_gain": sync_gain,
        "phase": ((int(sync["phase"]) << 16) + ((r * timing) << 24)) & 0xFFFFFFFF,
        "freq": int(sync["freq"]) << 12,
        "offset_i": 0,
        "offset_q": 0,
    })

    # pass 1: phase, frequency, amplitude
    alpha = angles(modulation, timing, word["phase"], word["freq"])
    word.update(pass_one(y, ref, alpha))
    solver.run(PROGRAM_ONE)

    # pass 2: again, with timing, droop and origin offset
    alpha = angles(modulation, timing, word["phase"], word["freq"])
    word.update(pass_two(y, ref, alpha))
    solver.run(PROGRAM_TWO)

    # pass 3: apply all terms, error trace and statistics
    alpha = angles(modulation, timing, word["phase"], word["freq"])
    terms = {
        "gain": word["gain"],
        "droop": word["droop"],
        "timing": word["slope"],
        "offset_i": word["offset_i"],
        "offset_q": word["offset_q"],
        "inverse": word["inverse"],
    }
    trace, statistics = pass_three(modulation, y, ref, alpha, terms)
    word.update(statistics)
    solver.run(PROGRAM_GMSK if modulation == 0 else PROGRAM_LINEAR)

    summary = [word[name] & ((1 << 30) - 1) for name in SUMMARY_WORDS]
    return summary, trace


# generated SystemVerilog tables

def encode(instruction):
    code, dst, a, b, k = instruction

    def operand(name):
        if name in CONSTANT:
            return 64 | [n for n, _ in CONSTANTS].index(name)
        return NAMES.index(name)

    return (OPS.index(code) << 28) | (NAMES.index(dst) << 22) | (operand(a) << 15) | (operand(b) << 8) | k


def package_text():
    def literal(width, value):
        return f"{width}'sd{value}" if value >= 0 else f"-{width}'sd{-value}"

    def table(name, width, index_width, values, note):
        lines = [f"  // {note}",
                 f"  function automatic logic signed [{width - 1}:0] {name}(input logic [{index_width - 1}:0] index);",
                 "    case (index)"]
        lines += [f"      {index_width}'d{i}: return {literal(width, v)};" for i, v in enumerate(values)]
        lines += [f"      default: return {literal(width, 0)};", "    endcase", "  endfunction", ""]
        return lines

    programs = (("ONE", PROGRAM_ONE), ("TWO", PROGRAM_TWO), ("GMSK", PROGRAM_GMSK), ("LINEAR", PROGRAM_LINEAR))
    words = []
    lines = ["// Generated by model/maa_model/fit.py, do not edit", "package maa_fit_pkg;", ""]
    for name, program in programs:
        lines.append(f"  localparam int PROGRAM_{name} = {len(words)};")
        words += [encode(i) for i in program]
    lines.append(f"  localparam int PROGRAM_END = {len(words)};")
    lines.append(f"  localparam int CONSTANT_TURN = {len(CONSTANTS) - 1};")
    lines.append("")
    lines += table("quarter_sine", 17, 6, QUARTER_SINE, "sin(i pi/64), Q15")
    lines += table("quarter_sine_2pi", 17, 6, QUARTER_SINE_2PI, "2 pi sin(i pi/64), Q12")
    lines += table("atan_step", 33, 5, ATAN, "atan(2^-i) in 2 pi / 2^32")
    lines += table("reciprocal_value", 17, 7, RECIPROCAL, "1024 180/pi 2^13 / mantissa, mantissa (i + 128.5) 2^7")
    point_i = [p[0] for m in range(4) for p in tables.constellation(m)]
    point_q = [p[1] for m in range(4) for p in tables.constellation(m)]
    lines += table("point_i", 16, 6, point_i, "alphabets of GMSK, 8PSK, 16QAM, 32QAM in turn, Q12")
    lines += table("point_q", 16, 6, point_q, "the same points, Q component")
    lines += table("constant_value", 65, 4, [v if v is not None else 0 for _, v in CONSTANTS],
                   "constant operands; the last entry stands for the phase found")
    lines += ["  // solve program", "  function automatic logic [31:0] program_word(input logic [8:0] index);", "    case (index)"]
    lines += [f"      9'd{i}: return 32'h{w:08x};" for i, w in enumerate(words)]
    lines += ["      default: return 32'h0;", "    endcase", "  endfunction", ""]
    lines += [f"  localparam int OP_{code.upper()} = {i};" for i, code in enumerate(OPS)]
    lines.append("")
    lines += [f"  localparam int WORD_{name.upper()} = {i};" for i, name in enumerate(NAMES)]
    lines += ["", "endpackage", ""]
    return "\n".join(lines)


# unit bench vectors

BENCH_CASES = {
    "gmsk_perfect": dict(modulation=0, tsc=0, seed=1, phase=0.4),
    "gmsk_lag": dict(modulation=0, tsc=5, seed=2, lag=-5.3, phase=-2.0, frequency=120.0),
    "gmsk_phase_noise": dict(modulation=0, tsc=2, seed=3, phase_noise=3.0, droop=0.0004),
    "8psk_perfect": dict(modulation=1, tsc=1, seed=4, lag=2.0),
    "8psk_leakage": dict(modulation=1, tsc=0, seed=5, origin_offset=-30.0, phase=1.1),
    "8psk_noise": dict(modulation=1, tsc=6, seed=6, evm=0.04, lag=7.4),
    "16qam_frequency": dict(modulation=2, tsc=3, seed=7, frequency=-199.0, lag=-7.9),
    "32qam_droop": dict(modulation=3, tsc=7, seed=8, droop=-0.0005, amplitude=12000.0, lag=0.25),
}


def write_case(folder, settings):
    """Inputs and expected words of one unit bench case, as hex files."""
    from . import frontend, signal, sync

    burst = signal.Burst(**settings)
    out = frontend.frontend(signal.window(burst), burst.modulation, tables.FILTER)
    bits = list(tables.TSC[burst.tsc])
    found = sync.sync(out, burst.modulation, bits)
    symbols = signal.burst_symbols(burst)
    summary, trace = fit(out, burst.modulation, bits, tables.PULSE0, tables.PULSE1, found, symbols)

    folder = pathlib.Path(folder)
    folder.mkdir(parents=True, exist_ok=True)

    def write(name, values, digits):
        mask = (1 << (4 * digits)) - 1
        (folder / name).write_text("".join(f"{int(v) & mask:0{digits}x}\n" for v in values))

    words = []
    for a in range(168):
        word = 0
        for m in (2 * a, 2 * a + 1):
            word = (word << 32) | ((int(out[m][0]) & 0xFFFF) << 16) | (int(out[m][1]) & 0xFFFF)
        words.append(word)
    write("buffer.hex", words, 16)
    write("symbols.hex", symbols, 2)
    write("params.hex", [burst.modulation, burst.tsc, found["timing"], found["gain"], found["phase"], found["freq"]], 4)
    write("pulse0.hex", tables.PULSE0, 4)
    write("pulse1.hex", tables.PULSE1, 4)
    write("tsc.hex", tables.TSC_WORDS, 7)
    write("summary.hex", summary, 8)
    write("trace.hex", trace, 8)
    return found["ok"]


def main():
    parser = argparse.ArgumentParser()
    root = pathlib.Path(__file__).resolve().parents[2]
    parser.add_argument("--out", default=str(root / "rtl" / "maa_fit_pkg.sv"), help="generated package")
    parser.add_argument("--vectors", help="write the unit bench cases into this folder instead")
    args = parser.parse_args()
    if args.vectors:
        names = []
        for name, settings in BENCH_CASES.items():
            if not write_case(pathlib.Path(args.vectors) / name, settings):
                raise SystemExit(f"case {name}: sync found no burst")
            names.append(name)
        (pathlib.Path(args.vectors) / "list").write_text("\n".join(names) + "\n")
        return
    pathlib.Path(args.out).write_text(package_text())


if __name__ == "__main__":
    main()
