"""Figures of the accuracy limits in the README, the measurement page and the fit page's comparison with least squares."""

import argparse
import dataclasses
import math
import multiprocessing
import statistics

import numpy as np

from . import accuracy
from . import checks
from . import least_squares
from . import signal
from . import top
from .accuracy import figure
from .signal import Burst

PROCESSES = 4
GMSK_BURSTS = 128
QAM_BURSTS = 320
LARGEST_DROOP = 5e-4
QAM_TESTS = ("none", "frequency", "droop", "both")

# least squares with the fit's own reference
FIT_TAPS = checks.FIT_TAPS


def off_grid_gmsk(offset, index):
    """Perfect GMSK burst offset/16 symbol off the grid, or at any timing when offset is None."""
    rng = np.random.default_rng([31, 0 if offset is None else round(offset * 100), index])
    step = int(rng.integers(16))
    if offset is None:
        lag = float(rng.uniform(-7, 7))
    else:
        lag = int(rng.integers(-7, 7)) + (step + offset) / 16
    return Burst(0, tsc=int(rng.integers(8)), seed=int(rng.integers(1 << 20)), lag=lag,
                 phase=float(rng.uniform(0, 2 * math.pi)),
                 frequency=float(rng.uniform(-signal.LARGEST_OFFSET, signal.LARGEST_OFFSET)),
                 amplitude=float(rng.uniform(4096, 24000)))


def grid_16qam(test, index):
    rng = np.random.default_rng([32, QAM_TESTS.index(test), index])
    burst = Burst(2, tsc=int(rng.integers(8)), seed=int(rng.integers(1 << 20)),
                  lag=int(rng.integers(-7, 8)) + int(rng.integers(16)) / 16,
                  phase=float(rng.uniform(0, 2 * math.pi)), amplitude=float(rng.uniform(4096, 12288)))
    if test in ("frequency", "both"):
        burst.frequency = float(rng.uniform(-signal.LARGEST_OFFSET, signal.LARGEST_OFFSET))
    if test in ("droop", "both"):
        burst.droop = float(rng.uniform(-LARGEST_DROOP, LARGEST_DROOP))
    return burst


def with_reference(burst):
    return checks.measure(burst, False, 0, FIT_TAPS)


def detected(burst):
    return burst, accuracy.measure(burst)


def known(job):
    burst, shift = job
    return checks.measure(burst, True, shift, FIT_TAPS)


def text(burst):
    return (f"{checks.describe(burst)} phase {burst.phase:.4f} amplitude {burst.amplitude:.0f}"
            + (f" droop {burst.droop:.3g}" if burst.droop else ""))


def gmsk_floor(pool):
    for offset, count in ((0.45, GMSK_BURSTS), (0.5, GMSK_BURSTS), (None, 16 * GMSK_BURSTS)):
        outcomes = pool.map(with_reference, [off_grid_gmsk(offset, i) for i in range(count)], chunksize=1)
        measured = [o for o in outcomes if o.status == top.OK]
        name = "gmsk_any_timing" if offset is None else f"gmsk_off_grid_{round(offset * 100)}"
        where = "lags of -7 to +7 symbols" if offset is None else f"{offset}/16 off the grid"
        figure(name + "_bursts", len(measured), f"of {len(outcomes)}, {where}")
        residual = max(abs(o.timing - 160 - 16 * o.burst.lag) for o in measured)
        figure(name + "_sync_residual", residual, "sixteenths of a symbol, largest")
        worst = max(measured, key=lambda o: o.rms)
        figure(name + "_worst", worst.rms, f"degree, {text(worst.burst)}")
        figure(name + "_above_bar", sum(o.rms > checks.GMSK_BAR for o in measured), "bursts above 0.05 degree")
        figure(name + "_wrong_symbols", sum(o.errors for o in measured))
        figure(name + "_least_squares_worst", max(o.reference.rms for o in measured), "degree, seven main taps")
        figure(name + "_least_squares_above_bar", sum(o.reference.rms > checks.GMSK_BAR for o in measured))


def qam_limits(pool):
    named = Burst(2, tsc=4, seed=117263, lag=-0.0625, phase=1.9262457745857686, frequency=-150.0, amplitude=4400)
    for burst in (named, dataclasses.replace(named, frequency=0.0)):
        result = accuracy.measure(burst)
        figure(f"qam16_named_{burst.frequency:g}_hz", result["rms"], f"percent, {accuracy.describe(result)}")

    for test in QAM_TESTS:
        pairs = pool.map(detected, [grid_16qam(test, i) for i in range(QAM_BURSTS)], chunksize=4)
        measured = [(b, r) for b, r in pairs if r["status"] == top.OK]
        wrong = [(b, r) for b, r in measured if r["errors"]]
        name = f"qam16_grid_{test}"
        figure(name + "_bursts", len(measured), f"of {len(pairs)}")
        figure(name + "_wrong_bursts", len(wrong), f"{sum(r['errors'] for _, r in wrong)} wrong symbols")
        burst, result = max(measured, key=lambda pair: pair[1]["rms"])
        figure(name + "_worst", result["rms"], f"percent, {text(burst)}, {accuracy.describe(result)}")
        for burst, result in wrong:
            figure(name + "_wrong", result["rms"], f"percent, {text(burst)}, {accuracy.describe(result)}")


def row(name, outcomes, value, unit):
    fit_values = [value(o) for o in outcomes]
    reference_values = [value(o.reference) for o in outcomes]
    figure(name + "_fit", f"{min(fit_values):.5f}", f"to {max(fit_values):.5f} {unit}")
    figure(name + "_least_squares", f"{min(reference_values):.5f}", f"to {max(reference_values):.5f} {unit}")


def fit_table(pool):
    gmsk, psk = checks.slope_jobs()
    clean, _ = checks.offset_jobs()
    droop = [Burst(1, tsc=5, seed=seed, lag=4.0, droop=-5e-4) for seed in range(12)]
    leakage = Burst(1, tsc=0, seed=70, origin_offset=-30.0)

    jobs = [(b, 0) for b in gmsk + psk + droop + [leakage]]
    jobs += [(b, shift) for b in clean for shift in (-checks.START_OFFSET, checks.START_OFFSET)]
    outcomes = pool.map(known, jobs, chunksize=1)
    if any(o.status != top.OK for o in outcomes):
        raise RuntimeError("a burst of the fit table has no record")
    first = 0

    def take(count):
        nonlocal first
        first += count
        return outcomes[first - count:first]

    def rms(o):
        return o.rms

    def frequency(o):
        return o.frequency

    def droop_value(o):
        return 1e6 * o.droop

    row("fit_gmsk_off_grid_rms", take(4), rms, "degree")
    for outcome in take(2):
        name = f"fit_gmsk_{outcome.burst.frequency:g}_hz"
        row(name + "_rms", [outcome], rms, "degree")
        row(name + "_frequency", [outcome], frequency, "Hz")

    eight = take(len(psk))
    for name, values in (("fit", [o.rms for o in eight]), ("least_squares", [o.reference.rms for o in eight])):
        figure(f"fit_8psk_slope_{name}_median", statistics.median(values), f"percent, worst {max(values):.4f}")

    drooped = take(len(droop))
    row("fit_8psk_droop_rms", drooped, rms, "percent")
    row("fit_8psk_droop_word", drooped, droop_value, "1e-6 per symbol")

    leaky = take(1)[0]
    words = accuracy.measure(leakage, known=True)
    table = top.Tables()
    bits = top.tsc_bits(table.tsc[leakage.tsc])
    truth = signal.burst_symbols(leakage)
    shape, _ = least_squares.reference(1, bits, truth, leaky.timing, FIT_TAPS, 3)
    useful = shape[least_squares.FIRST:least_squares.LAST + 1]
    power = np.mean(np.abs(leaky.reference.amplitude * useful) ** 2)
    figure("fit_8psk_leakage_fit", leaky.rms, f"percent, origin offset {words['origin']:.2f} dB")
    figure("fit_8psk_leakage_least_squares", leaky.reference.rms,
           f"percent, origin offset {10 * math.log10(abs(leaky.reference.offset) ** 2 / power):.2f} dB")

    started = take(len(clean) * 2)
    row("fit_gmsk_started_off_frequency", started, frequency, "Hz")
    row("fit_gmsk_started_off_rms", started, rms, "degree")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--gmsk", action="store_true", help="perfect GMSK 0.45/16 and 0.5/16 off the grid")
    parser.add_argument("--qam", action="store_true", help="perfect 16QAM on the grid with frequency and droop")
    parser.add_argument("--fit", action="store_true", help="the fit page's bursts against least squares")
    args = parser.parse_args()
    every = not (args.gmsk or args.qam or args.fit)
    with multiprocessing.Pool(PROCESSES) as pool:
        for chosen, function in ((args.gmsk, gmsk_floor), (args.qam, qam_limits), (args.fit, fit_table)):
            if chosen or every:
                function(pool)


if __name__ == "__main__":
    main()
