#!/usr/bin/env python3
"""Accuracy of the sync model on generated bursts: timing, phase, gain, frequency and ok."""

import argparse
import dataclasses
import math
import pathlib
import sys

import numpy as np

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parents[2] / "model"))

from maa_model import signal, tables  # noqa: E402
from maa_model.frontend import frontend  # noqa: E402
from maa_model.sync import sync  # noqa: E402
from sync_vectors import both_sidelobes  # noqa: E402


def measure(burst, floor=0.0):
    out = frontend(signal.window(burst, floor=floor, seed=burst.seed), burst.modulation, tables.FILTER)
    result = sync(out, burst.modulation, tables.TSC[burst.tsc])
    timing = (result["timing"] - 160) / 16
    phase = result["phase"] * 360 / 65536
    # The phase is the one seen at the fine timing, so the residual timing error turns it by theta.
    theta = math.degrees(tables.SYMBOL_ROTATION[burst.modulation])
    want = math.degrees(burst.phase) - theta * (timing - burst.lag)
    phase_error = (phase - want + 180) % 360 - 180
    gain_error = 100 * (result["gain"] / burst.amplitude - 1)
    freq_error = result["freq"] * tables.SYMBOL_RATE / 2 ** 20 - burst.frequency
    return result["ok"], 16 * (timing - burst.lag), phase_error, gain_error, freq_error


def sweep(label, bursts, floor=0.0):
    rows = np.array([measure(b, floor) for b in bursts])
    ok = rows[:, 0].mean()
    timing = np.abs(rows[:, 1])
    print(f"| {label} | {len(bursts)} | {100 * ok:.0f} | {timing.max():.2f} "
          f"| {np.sqrt(np.mean(rows[:, 2] ** 2)):.3f} | {np.abs(rows[:, 2]).max():.3f} "
          f"| {np.sqrt(np.mean(rows[:, 3] ** 2)):.3f} | {np.abs(rows[:, 3]).max():.3f} "
          f"| {np.sqrt(np.mean(rows[:, 4] ** 2)):.1f} | {np.abs(rows[:, 4]).max():.1f} |")
    return rows


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--bursts", type=int, default=40, help="bursts per row")
    args = parser.parse_args()
    rng = np.random.default_rng(7)
    names = ("GMSK", "8PSK", "16QAM", "32QAM")

    def bursts(modulation, **extra):
        out = []
        for n in range(args.bursts):
            lag = float(rng.integers(-128, 129)) / 16 + float(rng.uniform(-0.5, 0.5)) / 16
            lag = max(-8.0, min(8.0, lag))
            out.append(signal.Burst(modulation=modulation, tsc=n % 8, seed=1000 + n, lag=lag,
                                    phase=float(rng.uniform(-math.pi, math.pi)),
                                    frequency=float(rng.uniform(-200, 200)), **extra))
        return out

    print("| bursts | count | ok % | timing error max (1/16) | phase RMS (deg) | phase max "
          "| gain RMS (%) | gain max | freq RMS (Hz) | freq max |")
    print("|---|---|---|---|---|---|---|---|---|---|")
    for m in range(4):
        sweep(f"{names[m]} clean", bursts(m))
    for m in range(4):
        sweep(f"{names[m]} EVM 5%", bursts(m, evm=0.05))
    for m in range(4):
        sweep(f"{names[m]} EVM 15%", bursts(m, evm=0.15))

    # bursts whose data beside the midamble can outweigh the true window
    def missed(burst):
        ok, timing_error = measure(burst)[:2]
        return not ok or abs(timing_error) > 1

    qam = [signal.Burst(modulation=2 + n % 2, tsc=int(rng.integers(8)), seed=5000 + n,
                        lag=float(rng.uniform(-8, 8)), phase=float(rng.uniform(-math.pi, math.pi)))
           for n in range(50 * args.bursts)]
    print(f"16QAM and 32QAM random data: missed {sum(missed(b) for b in qam)} of {len(qam)}")
    patterned = [signal.Burst(modulation=m, tsc=tsc, seed=6000 + lag, lag=float(lag), pattern=pattern,
                              phase=float(rng.uniform(-math.pi, math.pi)))
                 for m in range(4) for pattern in ("peak", "alternate") for tsc in range(8) for lag in range(-8, 9)]
    print(f"largest point beside the midamble: missed {sum(missed(b) for b in patterned)} of {len(patterned)}")
    phases = np.random.default_rng(8)
    sides = [dataclasses.replace(burst, lag=lag / 16, phase=float(phases.uniform(-math.pi, math.pi)))
             for _, burst in both_sidelobes()[:2] for lag in range(-8, 9)]
    print(f"data lifting both windows 8 symbols off: missed {sum(missed(b) for b in sides)} of {len(sides)}")

    # no burst: noise alone at several levels
    alarms = 0
    trials = 4 * args.bursts
    for n in range(trials):
        level = 10.0 ** rng.uniform(1, 4)
        noise = np.clip(np.round(rng.normal(0, level, (688, 2))), -32768, 32767).astype(np.int64)
        out = frontend(noise, n % 4, tables.FILTER)
        alarms += sync(out, n % 4, tables.TSC[n % 8])["ok"]
    print(f"noise alone: ok = 1 in {alarms} of {trials} windows")


if __name__ == "__main__":
    main()
