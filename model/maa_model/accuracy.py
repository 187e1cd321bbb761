"""Accuracy floors of the bit-exact chain, printed as FIGURE lines."""

import argparse
import math
import multiprocessing
import sys

import numpy as np

from . import fit
from . import least_squares
from . import signal
from . import tables
from . import top
from .signal import Burst

NAMES = ("gmsk", "8psk", "16qam", "32qam")

# summary word order of the record
SUMMARY = ("rms", "peak", "origin", "frequency", "phase", "timing", "amplitude", "droop")

# record units: phase error in 1/1024 degree, EVM in 1/1000 percent, origin power in 2^-28
PHASE_UNIT = 1 / 1024
EVM_UNIT = 1 / 1000
ORIGIN_ONE = 1 << 28


def signed30(value):
    return value - (1 << 30) if value >> 29 else value


def figure(name, value, note=""):
    text = f"{value:.4f}" if isinstance(value, float) else str(value)
    print(f"FIGURE {name} {text}" + (f"  # {note}" if note else ""), flush=True)


def measure(burst, known=False):
    window = signal.window(burst)
    truth = signal.burst_symbols(burst)
    status, found, symbols, summary, trace = top.measure(window, burst.modulation, tables.TSC_WORDS[burst.tsc],
                                                         known=truth if known else None)
    if status != top.OK:
        return {"status": status, "errors": None}
    errors = sum(1 for n in range(148) if symbols[n] != truth[n])
    fields = dict(zip(SUMMARY, [signed30(v) for v in summary]))
    unit = PHASE_UNIT if burst.modulation == 0 else EVM_UNIT
    return {
        "status": status,
        "errors": errors,
        "rms": fields["rms"] * unit,
        "peak": fields["peak"] * unit,
        "origin": 10 * math.log10(fields["origin"] / ORIGIN_ONE) if fields["origin"] > 0 else -math.inf,
        "sync": found,
        "trace": trace,
    }


def describe(result):
    if result["status"] != top.OK:
        return f"status {result['status']}"
    return f"{result['errors']} symbol errors"


def laurent_floor():
    """Float phase error of the Laurent form (C0 and C1) against a true GMSK burst after the filter."""
    burst = Burst(0, tsc=0, seed=3)
    pseudo = signal.symbol_values(0, signal.burst_symbols(burst)).real
    b = {n: -1.0 for n in range(-12, 162)}
    b.update({n: pseudo[n] for n in range(148)})

    taps = tables.filter_taps16()
    x = signal.waveform(burst, signal.window_time(np.arange(688)), None)
    m = np.arange(336)
    d = np.array([np.sum(taps * x[2 * k:2 * k + 16]) for k in m]) * np.exp(-1j * np.pi / 4 * m)
    t = m / 2 - 10

    def reference(times, main_span, second_span):
        out = np.zeros(len(times), dtype=complex)
        for i, time in enumerate(times):
            centre = int(round(time))
            for n in range(centre - main_span, centre + main_span + 1):
                out[i] += b[n] * tables.combined_c0(np.array([time - n]))[0] * np.exp(-0.5j * np.pi * (time - n))
            for n in range(centre - second_span, centre + second_span + 1):
                weight = b[n - 1] * b[n] * b[n + 1]
                out[i] += weight * tables.combined_c1(np.array([time - n]))[0] * np.exp(-0.5j * np.pi * (time - n))
        return burst.amplitude * out

    useful = (t >= 3) & (t <= 144)
    error = np.angle(d[useful] / reference(t[useful], 5, 4))
    figure("laurent_floor_all_outputs_deg", math.degrees(math.sqrt(np.mean(error ** 2))))
    centres = (t >= 3) & (t <= 144) & (m % 2 == 0)
    error = np.angle(d[centres] / reference(t[centres], fit.MAIN_SPAN, fit.SECOND_SPAN))
    note = f"c0 over +-{fit.MAIN_SPAN}, c1 over +-{fit.SECOND_SPAN} symbol"
    figure("laurent_floor_fit_spans_deg", math.degrees(math.sqrt(np.mean(error ** 2))), note)


def perfect_gmsk(count):
    worst_rms = 0.0
    worst_peak = 0.0
    errors = 0
    for tsc in range(count):
        result = measure(Burst(0, tsc=tsc, seed=tsc, phase=0.37 * tsc))
        if result["status"] != top.OK:
            figure("gmsk_perfect_status", result["status"], f"TSC {tsc}")
            continue
        worst_rms = max(worst_rms, result["rms"])
        worst_peak = max(worst_peak, result["peak"])
        errors += result["errors"]
    figure("gmsk_perfect_rms_deg", worst_rms, "bar 0.05")
    figure("gmsk_perfect_peak_deg", worst_peak)
    figure("gmsk_perfect_symbol_errors", errors)


def timing_sweep():
    for modulation in range(4):
        worst = 0.0
        for step in range(9):
            result = measure(Burst(modulation, tsc=step % 8, seed=40 + step, lag=step / 16, phase=0.5))
            name = f"timing_{NAMES[modulation]}_{step}_16"
            if result["status"] != top.OK:
                figure(name, -1, describe(result))
                continue
            worst = max(worst, result["rms"])
            unit = "deg" if modulation == 0 else "percent"
            figure(name, result["rms"], f"{unit}, {describe(result)}")
        figure(f"timing_{NAMES[modulation]}_worst", worst)


def known_symbols():
    """The fit alone: the burst's own symbols replace the detector's, over the same sweeps."""
    for modulation in range(4):
        worst = 0.0
        for step in range(9):
            for frequency in (0.0, signal.LARGEST_OFFSET):
                burst = Burst(modulation, tsc=step % 8, seed=40 + step, lag=step / 16, phase=0.5, frequency=frequency)
                result = measure(burst, known=True)
                if result["status"] != top.OK:
                    figure(f"known_{NAMES[modulation]}_{step}_16", -1, describe(result))
                    continue
                worst = max(worst, result["rms"])
        unit = "deg" if modulation == 0 else "percent"
        figure(f"known_{NAMES[modulation]}_worst", worst, f"{unit}, lags 0 to T/2, 0 and 199 Hz")


def frequency_offset():
    largest = signal.LARGEST_OFFSET
    for modulation in (2, 3):
        for sign in (1, -1):
            result = measure(Burst(modulation, tsc=1, seed=60 + modulation, frequency=sign * largest, phase=-0.8))
            name = f"frequency_{NAMES[modulation]}_{'plus' if sign > 0 else 'minus'}"
            if result["status"] != top.OK:
                figure(name + "_errors", -1, describe(result))
                continue
            figure(name + "_errors", result["errors"], "bar 0")
            figure(name + "_evm", result["rms"], "percent")


def leakage():
    clean = measure(Burst(1, tsc=0, seed=70))
    leaky = measure(Burst(1, tsc=0, seed=70, origin_offset=-30.0))
    for name, result in (("clean", clean), ("leakage", leaky)):
        if result["status"] != top.OK:
            figure(f"leakage_8psk_{name}_evm", -1, describe(result))
            continue
        figure(f"leakage_8psk_{name}_evm", result["rms"], f"percent, {describe(result)}")
        figure(f"leakage_8psk_{name}_origin_db", result["origin"])


def metric_spread():
    """Largest metric spread and compared difference over full-scale and worst-case bursts."""
    try:
        from . import detector
    except ImportError as error:
        raise RuntimeError(f"stage model maa_model.detector is missing: {error}") from error
    if not hasattr(detector, "new_stats"):
        figure("metric_spread_check", "missing", "detector gives no statistics")
        return

    frontend = top.stage("frontend")
    sync = top.stage("sync")
    spread = 0
    compare = 0
    for modulation in range(4):
        for pattern in ("random", "peak", "alternate"):
            burst = Burst(modulation, tsc=3, seed=80 + modulation, amplitude=full_scale(modulation), pattern=pattern)
            bits = list(tables.TSC[burst.tsc])
            out = frontend(signal.window(burst), modulation, tables.FILTER)
            found = sync(out, modulation, bits)
            if not found["ok"]:
                figure(f"metric_spread_{NAMES[modulation]}_{pattern}", -1, "no sync")
                continue
            stats = detector.new_stats()
            detector.detect(out, modulation, bits, tables.ISI[modulation], found, stats=stats)
            spread = max(spread, stats["spread_max"])
            compare = max(compare, stats["compare_max"])
    figure("metric_spread_max", spread)
    figure("metric_compare_max", compare, f"limit {1 << (detector.METRIC_BITS - 1)}")


def full_scale(modulation):
    """Amplitude that brings the largest ring sample of a peak-pattern burst near 32,000."""
    probe = Burst(modulation, tsc=3, seed=80 + modulation, amplitude=4096.0, pattern="peak")
    peak = float(np.max(np.abs(signal.window(probe))))
    return math.floor(4096.0 * 32000 / peak)


# The word and 8PSK sweeps run on three processes, and every random burst has its own seed.
PROCESSES = 3
WORD_BURSTS = 100
PSK_BURSTS = 60
WORDS = ("origin", "frequency", "phase", "timing", "amplitude", "droop")
WORD_UNITS = ("dB", "Hz", "degree", "1/1000 symbol", "percent", "1e-6 per symbol")


def word_burst(modulation, noisy, index):
    rng = np.random.default_rng([12, modulation, int(noisy), index])
    burst = Burst(modulation, tsc=int(rng.integers(8)), seed=int(rng.integers(1 << 20)),
                  amplitude=float(rng.uniform(4096, 12288)), lag=float(rng.uniform(-8, 8)),
                  phase=float(rng.uniform(0, 2 * math.pi)),
                  frequency=float(rng.uniform(-signal.LARGEST_OFFSET, signal.LARGEST_OFFSET)),
                  droop=float(rng.uniform(-2e-4, 2e-4)),
                  origin_offset=float(rng.uniform(-40, -25)) if modulation else None)
    if noisy and modulation == 0:
        burst.phase_noise = 1.4
    elif noisy:
        burst.evm = 0.05
    return burst


def word_errors(burst):
    """Summary words 2 to 7 less the least-squares fit of the same samples."""
    from . import checks

    table = top.Tables()
    bits = top.tsc_bits(table.tsc[burst.tsc])
    window = np.asarray(signal.window(burst), dtype=np.int64)
    truth = signal.burst_symbols(burst)

    # The fit takes the transmitted symbols, as least squares does, so that a wrong decision does not enter.
    status, found, _, summary, _ = top.measure(window, burst.modulation, table.tsc[burst.tsc], table, truth)
    if status != top.OK:
        return {"status": status}
    out = top.stage("frontend")(window, burst.modulation, table.filter)
    main_taps = 2 * fit.MAIN_SPAN + 1
    second_taps = 2 * fit.SECOND_SPAN + 1
    timing = int(found["timing"])
    reference = least_squares.fit(out, burst.modulation, bits, truth, timing, main_taps, second_taps)
    words = dict(zip(SUMMARY, [signed30(v) for v in summary]))

    errors = {"status": status, "origin": math.nan}
    if burst.modulation != 0:
        shape, _ = least_squares.reference(burst.modulation, bits, truth, timing, main_taps, second_taps)
        power = np.mean(np.abs(reference.amplitude * shape[least_squares.FIRST:least_squares.LAST + 1]) ** 2)
        errors["origin"] = (10 * math.log10(max(words["origin"], 1) / ORIGIN_ONE)
                            - 10 * math.log10(abs(reference.offset) ** 2 / power))
    errors["frequency"] = words["frequency"] * checks.FREQUENCY_UNIT - reference.frequency
    errors["phase"] = checks.wrapped(words["phase"] * checks.ANGLE_UNIT - math.degrees(reference.phase))
    errors["timing"] = 1000 * (words["timing"] / 1024 - reference.timing)
    errors["amplitude"] = 100 * (words["amplitude"] / 16 / reference.amplitude - 1)
    errors["droop"] = 1e6 * (words["droop"] * checks.DROOP_UNIT - reference.droop)
    return errors


def summary_words():
    jobs = [word_burst(m, noisy, i) for noisy in (False, True) for m in range(4) for i in range(WORD_BURSTS)]
    with multiprocessing.Pool(PROCESSES) as pool:
        results = pool.map(word_errors, jobs, chunksize=4)

    missing = 0
    for noisy in (False, True):
        for modulation in range(4):
            group = [r for b, r in zip(jobs, results)
                     if b.modulation == modulation and bool(b.evm or b.phase_noise) == noisy]
            measured = [r for r in group if r["status"] == top.OK]
            missing += len(group) - len(measured)
            noise = ("1.4 degree phase noise" if modulation == 0 else "5% EVM") if noisy else "clean"
            name = f"words_{NAMES[modulation]}_{'noisy' if noisy else 'clean'}"
            figure(name + "_bursts", len(measured), f"of {len(group)}, {noise}")
            for word, unit in zip(WORDS, WORD_UNITS):
                values = np.array([r[word] for r in measured])
                if not len(values) or np.isnan(values).all():
                    continue
                figure(f"{name}_{word}", float(np.max(np.abs(values))),
                       f"{unit}, largest difference, RMS {math.sqrt(np.mean(values ** 2)):.4g}")
    return missing


def psk_burst(fraction, index):
    rng = np.random.default_rng([13, fraction, index])
    whole = int(rng.integers(-8, 9 if fraction == 0 else 8))
    return Burst(1, tsc=int(rng.integers(8)), seed=int(rng.integers(1 << 20)), lag=whole + fraction / 16,
                 phase=float(rng.uniform(0, 2 * math.pi)),
                 frequency=float(rng.uniform(-signal.LARGEST_OFFSET, signal.LARGEST_OFFSET)))


def psk_sweep():
    jobs = [psk_burst(fraction, index) for fraction in range(16) for index in range(PSK_BURSTS)]
    with multiprocessing.Pool(PROCESSES) as pool:
        results = pool.map(measure, jobs, chunksize=4)

    missing = sum(1 for r in results if r["status"] != top.OK)
    measured = [(b, r) for b, r in zip(jobs, results) if r["status"] == top.OK]
    for fraction in range(16):
        group = [r for b, r in measured if round(16 * b.lag) % 16 == fraction]
        worst_evm = max((r["rms"] for r in group), default=math.nan)
        wrong = sum(r["errors"] for r in group)
        figure(f"psk_{fraction}_16", worst_evm, f"percent, worst of {len(group)}, {wrong} wrong symbols")
    burst, result = max(measured, key=lambda pair: pair[1]["rms"])
    figure("psk_worst", result["rms"],
           f"percent, lag {burst.lag:g}, {burst.frequency:.1f} Hz, TSC {burst.tsc}, seed {burst.seed}")
    lags = [b.lag for b in jobs]
    frequencies = [b.frequency for b in jobs]
    figure("psk_wrong_symbols", sum(r["errors"] for _, r in measured),
           f"{len(measured)} of {len(jobs)} bursts measured, lags {min(lags):g} to {max(lags):g}, "
           f"{min(frequencies):.1f} to {max(frequencies):.1f} Hz")
    return missing


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--quick", action="store_true", help="one perfect GMSK burst instead of eight")
    parser.add_argument("--check", action="store_true",
                        help="judge the chain against the transmitter and least squares instead, exit 1 on a miss")
    parser.add_argument("--words", action="store_true",
                        help="summary words 2 to 7 against least squares on random bursts, clean and noisy")
    parser.add_argument("--8psk", dest="psk", action="store_true",
                        help="perfect 8PSK at every sixteenth over lags of +/-8 symbols and +/-199 Hz")
    args = parser.parse_args()
    if args.words or args.psk:
        missing = (summary_words() if args.words else 0) + (psk_sweep() if args.psk else 0)
        if missing:
            figure("bursts_without_record", missing)
        sys.exit(1 if missing else 0)
    if args.check:
        from . import checks
        sys.exit(checks.main())
    laurent_floor()
    perfect_gmsk(1 if args.quick else 8)
    timing_sweep()
    known_symbols()
    frequency_offset()
    leakage()
    metric_spread()


if __name__ == "__main__":
    main()
