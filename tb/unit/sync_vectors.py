#!/usr/bin/env python3
"""Write sync test vectors: generated bursts through the front end, results from the model."""

import argparse
import pathlib
import re
import sys

import numpy as np

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parents[2] / "model"))

from maa_model import signal, tables  # noqa: E402
from maa_model.frontend import frontend  # noqa: E402
from maa_model import sync as model_sync  # noqa: E402
from maa_model.sync import sync  # noqa: E402

RTL = pathlib.Path(__file__).resolve().parents[2] / "rtl" / "maa_sync.sv"

# 32QAM data symbols 3 to 60 and 87 to 144 of a burst at lag 6.375 with TSC 3
SIDELOBE_EARLY = [
    12, 17, 22, 3, 9, 14, 14, 3, 27, 20, 19, 15, 17, 3, 7, 10, 10, 2, 28, 22, 28, 1, 26, 29, 8, 12, 8, 29, 29,
    31, 27, 26, 7, 3, 10, 7, 17, 24, 29, 20, 9, 26, 0, 23, 31, 6, 8, 23, 22, 10, 9, 26, 31, 11, 3, 9, 9, 3,
]
SIDELOBE_LATE = [
    17, 5, 0, 14, 0, 16, 2, 5, 20, 4, 31, 12, 22, 20, 10, 17, 28, 16, 31, 25, 20, 14, 27, 26, 11, 3, 1, 12, 24,
    24, 8, 19, 15, 15, 19, 15, 31, 12, 31, 4, 15, 21, 26, 23, 14, 2, 0, 16, 8, 5, 18, 1, 30, 1, 8, 12, 19, 6,
]


def function_values(text, name):
    body = re.search(r"function automatic [^;]*\b" + name + r"\(.*?endfunction", text, re.S).group(0)
    return [int(v) for v in re.findall(r"16'd(\d+)", body)]


def check_constants():
    """The RTL's typed-in tables must equal the ones the model derives from the default pulse."""
    text = RTL.read_text()
    problems = []
    if function_values(text, "arctangent") != model_sync.ATAN:
        problems.append("arctangent")
    if function_values(text, "gain_scale") != model_sync.GAIN_SCALE:
        problems.append("gain_scale")
    freq = function_values(text, "freq_scale")
    centre = model_sync.FREQ_SCALE[1][4]
    want = [centre]
    for row in (model_sync.FREQ_SCALE[1], model_sync.FREQ_SCALE[2]):
        want += row[:4] + row[5:] + [centre]
    if freq != want or model_sync.FREQ_SCALE[2] != model_sync.FREQ_SCALE[3] or set(model_sync.FREQ_SCALE[0]) != {centre}:
        problems.append("freq_scale")
    thresholds = [int(v) for v in re.findall(r"ratio_final >= 7'd(\d+)", text)]
    if thresholds != model_sync.FINE_THRESHOLD:
        problems.append("fine thresholds")
    if problems:
        sys.exit("maa_sync.sv differs from the model in: " + ", ".join(problems))


def write_case(folder, out, modulation, tsc, codes):
    folder.mkdir(parents=True, exist_ok=True)
    bits = [(codes[tsc] >> (25 - k)) & 1 for k in range(26)]
    result = sync(out, modulation, bits)
    with open(folder / "buffer.hex", "w") as f:
        for a in range(168):
            word = 0
            for value in (out[2 * a, 0], out[2 * a, 1], out[2 * a + 1, 0], out[2 * a + 1, 1]):
                word = (word << 16) | (int(value) & 0xFFFF)
            f.write(f"{word:016x}\n")
    with open(folder / "params.hex", "w") as f:
        for value in [modulation, tsc] + list(codes):
            f.write(f"{value:08x}\n")
    with open(folder / "expected.hex", "w") as f:
        for key in ("ok", "timing", "gain", "phase", "freq"):
            f.write(f"{result[key] & 0xFFFF:04x}\n")
    return result


def both_sidelobes():
    """Seed-0 bursts with TSC 3 whose symbols 55 to 60 and 87 to 92 lift both windows 8 symbols off."""
    cases = []
    symbols = signal.burst_symbols(signal.Burst(modulation=2, tsc=3, seed=0))
    symbols[55:61] = [12, 15, 15, 15, 15, 15]
    symbols[87:93] = [0, 0, 12, 12, 12, 15]
    cases.append(("sides_m2", signal.Burst(modulation=2, tsc=3, lag=0.0, phase=2.0, symbols=symbols)))
    symbols = signal.burst_symbols(signal.Burst(modulation=3, tsc=3, seed=0))
    symbols[55:61] = [0, 0, 3, 9, 9, 9]
    symbols[87:93] = [22, 22, 4, 4, 0, 4]
    for n, lag in enumerate((-0.2, 0.1, 0.4)):
        cases.append((f"sides{n}_m3", signal.Burst(modulation=3, tsc=3, lag=lag, phase=1.0, symbols=list(symbols))))
    return cases


def burst_out(burst, floor=0.0):
    return frontend(signal.window(burst, floor=floor, seed=burst.seed), burst.modulation, tables.FILTER)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("out", type=pathlib.Path)
    args = parser.parse_args()
    check_constants()
    codes = list(tables.TSC_WORDS)
    names = []

    def add(name, out, modulation, tsc, table=codes):
        write_case(args.out / name, out, modulation, tsc, table)
        names.append(name)

    # lags over the whole range, fractional timings, every code and modulation
    lags = [-8.0, 8.0, 0.0, 0.25, 0.1875, -3.3, 5.03, -7.72, 2.5]
    for n, lag in enumerate(lags):
        modulation = n % 4
        tsc = n % 8
        burst = signal.Burst(modulation=modulation, tsc=tsc, seed=n, lag=lag, phase=0.4 * n - 1.5,
                             frequency=60.0 * (n - 4))
        add(f"lag{n}_m{modulation}", burst_out(burst), modulation, tsc)

    # noisy bursts, weak and full-scale ones
    for n in range(4):
        burst = signal.Burst(modulation=n, tsc=7 - n, seed=20 + n, lag=1.7 - n, phase=2.0,
                             frequency=-150.0, evm=0.08)
        add(f"noisy_m{n}", burst_out(burst, floor=30.0), n, 7 - n)
    add("weak_m2", burst_out(signal.Burst(modulation=2, tsc=3, seed=30, amplitude=300.0, lag=-1.4)), 2, 3)
    add("strong_m1", burst_out(signal.Burst(modulation=1, tsc=6, seed=31, amplitude=30000.0, lag=4.6)), 1, 6)
    add("strong_m0", burst_out(signal.Burst(modulation=0, tsc=2, seed=32, amplitude=32000.0, lag=-6.1)), 0, 2)

    # QAM data beside the midamble whose window outweighs the true one 8 symbols away
    add("peak_m2", burst_out(signal.Burst(modulation=2, tsc=3, seed=33, pattern="peak")), 2, 3)
    add("sidelobe_m2", burst_out(signal.Burst(modulation=2, tsc=7, seed=1105572, lag=0.81, phase=2.8)), 2, 7)
    add("sidelobe_m3", burst_out(signal.Burst(modulation=3, tsc=7, seed=1103469, lag=4.51, phase=-1.0)), 3, 7)
    symbols = [0] * 148
    symbols[3:61] = SIDELOBE_EARLY
    symbols[61:87] = tables.TSC[3]
    symbols[87:145] = SIDELOBE_LATE
    add("given_m3", burst_out(signal.Burst(modulation=3, tsc=3, lag=6.375, phase=1.0, symbols=symbols)), 3, 3)

    # QAM data on both sides of the midamble whose windows 8 symbols before and after both outweigh the true
    # one. The model must find the transmitted timing here, or the vectors would check the RTL against a miss.
    for name, burst in both_sidelobes():
        found = sync(burst_out(burst), burst.modulation, tables.TSC[burst.tsc])
        if not found["ok"] or abs(found["timing"] - 160 - 16 * burst.lag) > 1:
            sys.exit(f"{name}: the model reads ok {found['ok']} at timing {found['timing']}, "
                     f"the transmitter's timing is {160 + 16 * burst.lag:g}")
        add(name, burst_out(burst), burst.modulation, burst.tsc)

    # no burst: noise alone and an empty buffer
    rng = np.random.default_rng(5)
    noise = np.clip(np.round(rng.normal(0, 3000, (336, 2))), -32768, 32767).astype(np.int64)
    add("noise_only", noise, 1, 0)
    add("empty", np.zeros((336, 2), dtype=np.int64), 3, 4)

    # codes that are not cyclic, so that the imbalance is off the standard steps
    custom = [int(v) for v in rng.integers(0, 1 << 26, 8)]
    for n in range(2):
        bits = [(custom[n] >> (25 - k)) & 1 for k in range(26)]
        burst = signal.Burst(modulation=2 + n, tsc=0, seed=40 + n, lag=0.6, frequency=120.0,
                             symbols=None)
        burst_symbols = signal.burst_symbols(burst)
        burst_symbols[61:87] = bits
        burst.symbols = burst_symbols
        add(f"custom_m{2 + n}", burst_out(burst), 2 + n, n, custom)

    (args.out / "list").write_text("\n".join(names) + "\n")


if __name__ == "__main__":
    main()
