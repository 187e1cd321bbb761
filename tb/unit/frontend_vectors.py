#!/usr/bin/env python3
"""Write front-end test vectors from the bit-exact model."""

import argparse
import math
import pathlib
import sys

import numpy as np

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parents[2] / "model"))

from maa_model.frontend import frontend  # noqa: E402


def lowpass_taps():
    # 16-tap windowed sinc, cutoff 0.6 symbol rate at 4 samples per symbol
    n = np.arange(16) - 7.5
    h = np.sinc(0.3 * n) * np.hamming(16)
    h = h / h.sum()
    return [int(round(32768 * v)) for v in h[:8]]


def noise_window(rng, scale):
    return np.clip(np.round(rng.normal(0, scale, (688, 2))), -32768, 32767).astype(np.int64)


def tone_window(amplitude, cycles_per_sample):
    j = np.arange(688)
    phase = 2 * math.pi * cycles_per_sample * j
    window = np.stack([amplitude * np.cos(phase), amplitude * np.sin(phase)], axis=1)
    return np.clip(np.round(window), -32768, 32767).astype(np.int64)


def write_case(folder, window, modulation, taps, carrier=0, buffer=0, late=0, abort_at=0):
    folder.mkdir(parents=True, exist_ok=True)
    out = frontend(window, modulation, taps)
    with open(folder / "window.hex", "w") as f:
        for i, q in window:
            f.write(f"{(int(i) & 0xFFFF) << 16 | (int(q) & 0xFFFF):08x}\n")
    with open(folder / "expected.hex", "w") as f:
        for a in range(168):
            word = 0
            for value in (out[2 * a, 0], out[2 * a, 1], out[2 * a + 1, 0], out[2 * a + 1, 1]):
                word = (word << 16) | (int(value) & 0xFFFF)
            f.write(f"{word:016x}\n")
    params = [modulation, carrier, buffer, late, abort_at] + [t & 0xFFFF for t in taps]
    with open(folder / "params.hex", "w") as f:
        for value in params:
            f.write(f"{value:04x}\n")
    return out


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("out", type=pathlib.Path)
    args = parser.parse_args()
    rng = np.random.default_rng(11)
    taps = lowpass_taps()
    names = []

    # noise through the real filter, every modulation and both buffers
    for modulation in range(4):
        name = f"noise_m{modulation}"
        write_case(args.out / name, noise_window(rng, 6000), modulation, taps,
                   carrier=modulation, buffer=modulation % 2)
        names.append(name)

    # random taps at full range and overdriven input, so that both roundings saturate
    wild = [int(v) for v in rng.integers(-32768, 32768, 8)]
    wild[0] = -32768
    write_case(args.out / "overdrive_m1", noise_window(rng, 40000), 1, wild, carrier=1, buffer=1)
    names.append("overdrive_m1")

    # extreme words and a tone that sits at the rotation rate
    extreme = np.array([[32767, -32768]] * 344 + [[-32768, 32767]] * 344, dtype=np.int64)
    write_case(args.out / "extreme_m3", extreme, 3, [32767] * 8, carrier=3)
    names.append("extreme_m3")
    write_case(args.out / "tone_m0", tone_window(30000, 1 / 16), 0, taps, carrier=2)
    names.append("tone_m0")

    # carrier 0 whose last 23 samples arrive during the run
    write_case(args.out / "late_m2", noise_window(rng, 6000), 2, taps, carrier=0, late=1)
    names.append("late_m2")

    # abort in the middle, then a clean run
    write_case(args.out / "abort_m1", noise_window(rng, 6000), 1, taps, carrier=2, buffer=1, abort_at=300)
    names.append("abort_m1")

    (args.out / "list").write_text("\n".join(names) + "\n")


if __name__ == "__main__":
    main()
