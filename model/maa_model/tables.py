"""Default tables of the measurement: training codes, alphabets, filter, pulses, ISI terms."""

import argparse
import functools
import math
import pathlib

import numpy as np

SYMBOL_RATE = 1625000.0 / 6.0
SAMPLES_PER_SYMBOL = 4
MODULATIONS = ("GMSK", "8PSK", "16QAM", "32QAM")

# symbol rotation per symbol after mapping, 3GPP TS 45.004
SYMBOL_ROTATION = (math.pi / 2, 3 * math.pi / 8, math.pi / 4, -math.pi / 4)

# normal burst training sequences, TSC 0 to 7, first sent first
TSC = (
    (0, 0, 1, 0, 0, 1, 0, 1, 1, 1, 0, 0, 0, 0, 1, 0, 0, 0, 1, 0, 0, 1, 0, 1, 1, 1),
    (0, 0, 1, 0, 1, 1, 0, 1, 1, 1, 0, 1, 1, 1, 1, 0, 0, 0, 1, 0, 1, 1, 0, 1, 1, 1),
    (0, 1, 0, 0, 0, 0, 1, 1, 1, 0, 1, 1, 1, 0, 1, 0, 0, 1, 0, 0, 0, 0, 1, 1, 1, 0),
    (0, 1, 0, 0, 0, 1, 1, 1, 1, 0, 1, 1, 0, 1, 0, 0, 0, 1, 0, 0, 0, 1, 1, 1, 1, 0),
    (0, 0, 0, 1, 1, 0, 1, 0, 1, 1, 1, 0, 0, 1, 0, 0, 0, 0, 0, 1, 1, 0, 1, 0, 1, 1),
    (0, 1, 0, 0, 1, 1, 1, 0, 1, 0, 1, 1, 0, 0, 0, 0, 0, 1, 0, 0, 1, 1, 1, 0, 1, 0),
    (1, 0, 1, 0, 0, 1, 1, 1, 1, 1, 0, 1, 1, 0, 0, 0, 1, 0, 1, 0, 0, 1, 1, 1, 1, 1),
    (1, 1, 1, 0, 1, 1, 1, 1, 0, 0, 0, 1, 0, 0, 1, 0, 1, 1, 1, 0, 1, 1, 1, 1, 0, 0),
)

# measurement filter design
FILTER_BANDWIDTH = 90000.0
FILTER_ROLLOFF = 0.25
FILTER_WINDOW_HALF = 2.0

# Gaussian phase pulse
GMSK_BT = 0.3
GMSK_SPAN = 4
FINE = 256

PULSE0_TAPS = 57
PULSE1_TAPS = 25
ISI_TERMS = 5


def tsc_word(bits):
    word = 0
    for bit in bits:
        word = (word << 1) | bit
    return word


def check_tsc(codes):
    """Each code is a 16-bit core with 5 bits repeated cyclically on either side.

    The core's periodic autocorrelation is 16 at shift 0 and 0 at shifts 1 to 5.
    """
    for t, bits in enumerate(codes):
        if len(bits) != 26:
            raise ValueError(f"TSC {t} has {len(bits)} bits")
        if list(bits[0:5]) != list(bits[16:21]) or list(bits[21:26]) != list(bits[5:10]):
            raise ValueError(f"TSC {t} is not a cyclic extension of its core")
        core = np.array([1 - 2 * b for b in bits[5:21]])
        for shift in range(1, 6):
            if int(np.dot(core, np.roll(core, shift))) != 0:
                raise ValueError(f"TSC {t} correlates at shift {shift}")


def q12(value):
    return int(round(4096 * value))


def constellation(modulation):
    """Symbol index to (I, Q) in Q12."""
    if modulation == 0:
        return [(4096, 0), (-4096, 0)]
    if modulation == 1:
        return [(q12(math.cos(k * math.pi / 4)), q12(math.sin(k * math.pi / 4))) for k in range(8)]
    if modulation == 2:
        d = 1 / math.sqrt(10)
        return [(q12((2 * (k & 3) - 3) * d), q12((2 * (k >> 2) - 3) * d)) for k in range(16)]
    d = 1 / math.sqrt(20)
    points = []
    for q in range(-5, 6, 2):
        for i in range(-5, 6, 2):
            if abs(i) == 5 and abs(q) == 5:
                continue
            points.append((q12(i * d), q12(q * d)))
    return points


def constellation_float(modulation):
    return np.array([complex(i, q) for i, q in constellation(modulation)]) / 4096.0


# measurement filter

def filter_prototype(edge):
    """Raised-cosine low-pass at 4 samples per symbol, Hann-windowed to 16 taps."""
    t = (np.arange(16) - 7.5) / SAMPLES_PER_SYMBOL
    x = 2 * edge / SYMBOL_RATE * t
    h = np.sinc(x) * np.cos(math.pi * FILTER_ROLLOFF * x) / (1 - (2 * FILTER_ROLLOFF * x) ** 2)
    h = h * 0.5 * (1 + np.cos(math.pi * t / FILTER_WINDOW_HALF))
    return h / h.sum()


def filter_response(taps16, frequency):
    n = np.arange(16) - 7.5
    rate = SYMBOL_RATE * SAMPLES_PER_SYMBOL
    return abs(np.sum(np.asarray(taps16, float) * np.exp(-2j * math.pi * frequency / rate * n)))


def half_power_frequency(taps16):
    level = math.sqrt(0.5) * filter_response(taps16, 0.0)
    low, high = 0.0, SYMBOL_RATE
    for _ in range(60):
        middle = 0.5 * (low + high)
        if filter_response(taps16, middle) > level:
            low = middle
        else:
            high = middle
    return low


def quantize_filter(h):
    taps = [int(round(32768 * v)) for v in h[:8]]
    taps[7] += 16384 - sum(taps)
    return taps


@functools.cache
def filter_design():
    """Returns the raised-cosine edge and the Q15 taps 0 to 7 with the 3 dB point at 90 kHz."""
    low, high = 60e3, 200e3
    for _ in range(50):
        edge = 0.5 * (low + high)
        taps = quantize_filter(filter_prototype(edge))
        if half_power_frequency(taps + taps[::-1]) < FILTER_BANDWIDTH:
            low = edge
        else:
            high = edge
    return high, quantize_filter(filter_prototype(high))


def filter_taps16(taps=None):
    if taps is None:
        taps = FILTER
    return np.array(list(taps) + list(taps)[::-1], dtype=float) / 32768.0


# GMSK pulses

@functools.cache
def gmsk_phase_pulse():
    """Phase pulse q(t) on t = 0 .. GMSK_SPAN symbols, FINE points a symbol, rising from 0 to 1/2."""
    sigma = math.sqrt(math.log(2)) / (2 * math.pi * GMSK_BT)
    t = (np.arange(GMSK_SPAN * FINE) + 0.5) / FINE - GMSK_SPAN / 2
    tail = np.vectorize(lambda x: 0.5 * math.erfc(x / math.sqrt(2)))
    g = tail((t - 0.5) / sigma) - tail((t + 0.5) / sigma)
    q = np.concatenate([[0.0], np.cumsum(g)])
    return 0.5 * q / q[-1]


def phase_pulse(t):
    q = gmsk_phase_pulse()
    return np.interp(t, np.arange(len(q)) / FINE, q, left=0.0, right=0.5)


def laurent_s(t):
    t = np.asarray(t, dtype=float)
    out = np.zeros_like(t)
    rising = (t >= 0) & (t < GMSK_SPAN)
    out[rising] = np.sin(math.pi * phase_pulse(t[rising]))
    falling = (t >= GMSK_SPAN) & (t < 2 * GMSK_SPAN)
    out[falling] = np.cos(math.pi * phase_pulse(t[falling] - GMSK_SPAN))
    return out


def laurent_c0(t):
    """Laurent main pulse, centred: support -2.5 .. 2.5 symbols."""
    u = np.asarray(t, dtype=float) + (GMSK_SPAN + 1) / 2
    c = np.ones_like(u)
    for i in range(GMSK_SPAN):
        c = c * laurent_s(u + i)
    return c


def laurent_c1(t):
    """Laurent second pulse, centred: support -1.5 .. 1.5 symbols."""
    u = np.asarray(t, dtype=float) + (GMSK_SPAN - 1) / 2
    c = laurent_s(u) * laurent_s(u + 1 + GMSK_SPAN)
    for i in range(2, GMSK_SPAN):
        c = c * laurent_s(u + i)
    return c


def filtered(pulse, t, taps=None):
    """Pulse seen at the filter output, t in symbols from the filter's centre."""
    h = filter_taps16(taps)
    delays = (np.arange(16) - 7.5) / SAMPLES_PER_SYMBOL
    t = np.asarray(t, dtype=float)
    return sum(h[i] * pulse(t - delays[i]) for i in range(16))


def pulse_scale(taps=None):
    return 1.0 / float(filtered(laurent_c0, np.array([0.0]), taps)[0])


def combined_c0(t, taps=None):
    return pulse_scale(taps) * filtered(laurent_c0, t, taps)


def combined_c1(t, taps=None):
    return pulse_scale(taps) * filtered(laurent_c1, t, taps)


def isi_rho(k, taps=None):
    """Pulse at k symbols, which the detector's sample at the symbol centre sees.

    The detector applies the modulation's rotation, s_k = rho_k exp(-j k theta).
    """
    return float(combined_c0(np.array([float(k)]), taps)[0])


def q14(value):
    return int(round(16384 * value))


FILTER_EDGE, FILTER = filter_design()
PULSE0 = [q14(v) for v in combined_c0(np.arange(PULSE0_TAPS) / 16)]
PULSE1 = [q14(v) for v in combined_c1(np.arange(PULSE1_TAPS) / 16)]
ISI = [[q14(isi_rho(k)) for k in range(ISI_TERMS)] for _ in MODULATIONS]
TSC_WORDS = [tsc_word(bits) for bits in TSC]


# SystemVerilog package

def packed(values, width):
    word = 0
    for index, value in enumerate(values):
        word |= (value & ((1 << width) - 1)) << (width * index)
    return word


def sv_constant(name, count, width, values, note):
    total = count * width
    digits = (total + 3) // 4
    return [
        f"  // {note}",
        f"  localparam logic [{count}*{width}-1:0] {name} =",
        f"    {total}'h{packed(values, width):0{digits}x};",
    ]


def package_text():
    lines = [
        "// Generated by model/maa_model/tables.py, do not edit",
        "package maa_tables_pkg;",
        "",
    ]
    lines += sv_constant("TSC_DEFAULT", 8, 26, TSC_WORDS,
                         "training code t at [26t +: 26], bit 25 sent first")
    lines.append("")
    lines += sv_constant("FILTER_DEFAULT", 8, 16, FILTER,
                         "tap i (= tap 15-i) at [16i +: 16], signed Q15")
    lines.append("")
    lines += sv_constant("ISI_DEFAULT", 20, 16, [v for row in ISI for v in row],
                         "modulation m, term k at [16(5m+k) +: 16], signed Q14")
    lines.append("")
    lines += sv_constant("PULSE_C0_DEFAULT", PULSE0_TAPS, 16, PULSE0,
                         "main pulse at q/16 symbol at [16q +: 16], signed Q14")
    lines.append("")
    lines += sv_constant("PULSE_C1_DEFAULT", PULSE1_TAPS, 16, PULSE1,
                         "GMSK second pulse at q/16 symbol at [16q +: 16], signed Q14")
    lines += ["", "endpackage", ""]
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser()
    root = pathlib.Path(__file__).resolve().parents[2]
    parser.add_argument("--out", default=str(root / "rtl" / "maa_tables_pkg.sv"))
    parser.add_argument("--print", action="store_true", help="print the tables and filter figures")
    args = parser.parse_args()

    check_tsc(TSC)
    pathlib.Path(args.out).write_text(package_text())

    if args.print:
        taps16 = filter_taps16()
        print("TSC", " ".join(f"{w:07x}" for w in TSC_WORDS))
        print("FILTER", FILTER)
        print(f"FILTER edge {FILTER_EDGE:.1f} Hz, 3 dB at {half_power_frequency(taps16 * 32768):.1f} Hz")
        for f in (100e3, 135e3, 200e3, 270e3, 400e3):
            print(f"FILTER response at {f / 1e3:.0f} kHz {20 * math.log10(filter_response(taps16, f)):.1f} dB")
        print("PULSE0", PULSE0)
        print("PULSE1", PULSE1)
        print("ISI", ISI[0])


if __name__ == "__main__":
    main()
