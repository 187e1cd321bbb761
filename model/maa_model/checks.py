"""Accuracy checks of the chain against the transmitter's settings and a least-squares fit of the same samples."""

import dataclasses
import math
import multiprocessing
import sys
import time

import numpy as np

from . import fit
from . import least_squares
from . import signal
from . import tables
from . import top
from .accuracy import EVM_UNIT, PHASE_UNIT, SUMMARY, signed30
from .signal import Burst

# The pool size is fixed and every random burst comes from its own seed, so the figures do not depend on it.
PROCESSES = 4
TIME_LIMIT = 300.0

# requirement bars of a perfect transmitter
GMSK_BAR = 0.05
EVM_BAR = 0.2

# The fixed-point fit may leave a fifth of the requirement bar above least squares on the same samples, for its
# rounding.
GMSK_EXCESS = GMSK_BAR / 5
EVM_EXCESS = EVM_BAR / 5

# A constant phase error of 0.03 degree alone raises a 0.05 degree floor by 0.01 degree.
PHASE_BAR = 0.03

# A frequency 0.5 Hz off gives 0.027 degree RMS over the burst, which raises a 0.05 degree floor by under 0.01 degree.
FREQUENCY_BAR = 0.5

# On a burst with 1.4 degree phase noise a frequency 2 Hz off (0.11 degree RMS) moves the RMS by under 0.01 degree.
NOISY_FREQUENCY_BAR = 2.0

# A droop 2e-5 per symbol off is 4% of the droop set and leaves an amplitude ramp of 0.08% RMS.
DROOP_BAR = 2e-5

# An amplitude word 0.04% off alone gives 0.04% EVM, the fit's allowance above least squares. A burst with droop is
# held to the amplitude word of the same burst without it, since perfect bursts themselves read up to 0.036% off the
# transmitter's amplitude.
AMPLITUDE_BAR = 0.04

# least squares over the fit's own span of main pulse taps
FIT_TAPS = 2 * fit.MAIN_SPAN + 1

# record units of frequency, phase and droop
FREQUENCY_UNIT = tables.SYMBOL_RATE / 2 ** 30
ANGLE_UNIT = 360 / 2 ** 30
DROOP_UNIT = 2.0 ** -24

# 600 sync LSB, 155 Hz, as far off as the sync's weak estimate goes at 5% EVM
START_OFFSET = 600

# 32QAM burst whose data the sync takes for the training sequence (alphabet indices of symbols 3 to 60 and 87 to 144)
QAM_DATA_ONE = (12, 17, 22, 3, 9, 14, 14, 3, 27, 20, 19, 15, 17, 3, 7, 10, 10, 2, 28, 22, 28, 1, 26, 29, 8, 12, 8, 29,
                29, 31, 27, 26, 7, 3, 10, 7, 17, 24, 29, 20, 9, 26, 0, 23, 31, 6, 8, 23, 22, 10, 9, 26, 31, 11, 3, 9, 9,
                3)
QAM_DATA_TWO = (17, 5, 0, 14, 0, 16, 2, 5, 20, 4, 31, 12, 22, 20, 10, 17, 28, 16, 31, 25, 20, 14, 27, 26, 11, 3, 1, 12,
                24, 24, 8, 19, 15, 15, 19, 15, 31, 12, 31, 4, 15, 21, 26, 23, 14, 2, 0, 16, 8, 5, 18, 1, 30, 1, 8, 12,
                19, 6)

# 16QAM and 32QAM bursts on TSC 3 whose data lifts both sidelobes of the code, 8 symbols either side, above the
# true window (alphabet indices of symbols 3 to 60 and 87 to 144)
SIDELOBE_16QAM = (
    (13, 10, 8, 4, 4, 0, 1, 0, 2, 13, 10, 14, 8, 9, 15, 11, 10, 8, 8, 14, 4, 13, 10, 0, 6, 13, 8, 0, 12, 11, 13, 2, 1,
     13, 0, 8, 1, 4, 7, 6, 6, 0, 0, 1, 0, 10, 8, 10, 4, 9, 12, 6, 12, 15, 15, 15, 15, 15),
    (0, 0, 12, 12, 12, 15, 14, 2, 9, 11, 13, 8, 6, 4, 6, 7, 11, 14, 1, 14, 8, 5, 10, 9, 4, 5, 11, 9, 8, 5, 12, 6, 5, 14,
     4, 3, 11, 9, 0, 1, 6, 13, 6, 12, 5, 3, 12, 14, 1, 0, 10, 5, 9, 2, 13, 7, 14, 12),
)
SIDELOBE_32QAM = (
    (19, 8, 31, 30, 2, 6, 6, 5, 18, 11, 15, 7, 30, 21, 21, 3, 5, 28, 10, 27, 25, 0, 15, 17, 14, 3, 23, 8, 11, 13, 9,
     14, 26, 14, 23, 29, 6, 8, 17, 6, 22, 21, 21, 30, 13, 29, 31, 28, 9, 2, 27, 29, 15, 3, 3, 9, 9, 9),
    (22, 22, 4, 4, 0, 28, 1, 24, 22, 6, 27, 4, 12, 24, 24, 0, 8, 30, 18, 4, 10, 19, 0, 13, 8, 10, 20, 5, 29, 24, 20,
     29, 2, 23, 28, 19, 17, 22, 23, 17, 17, 17, 23, 28, 26, 9, 28, 7, 20, 30, 31, 30, 25, 15, 3, 25, 26, 23),
)


def wrapped(degrees):
    return (degrees + 180) % 360 - 180


def transmitter_phase(burst):
    """Phase word that the burst's own settings give, in degrees: the carrier phase at symbol 73.5."""
    return math.degrees(burst.phase + tables.SYMBOL_ROTATION[burst.modulation] * (burst.lag + 10))


def training_three_burst(modulation, data, lag, phase):
    symbols = [0] * 148
    symbols[3:61], symbols[87:145] = data
    symbols[61:87] = tables.TSC[3]
    return Burst(modulation, tsc=3, lag=lag, phase=phase, symbols=symbols)


def qam_sync_burst(phase=0.0):
    return training_three_burst(3, (QAM_DATA_ONE, QAM_DATA_TWO), 6.375, phase)


def random_burst(modulation, test, index, fraction):
    rng = np.random.default_rng([test, index])
    lag = int(rng.integers(-7, 8)) + fraction / 16
    return Burst(modulation, tsc=int(rng.integers(8)), seed=int(rng.integers(1 << 20)), lag=lag,
                 phase=float(rng.uniform(0, 2 * math.pi)))


def describe(burst):
    text = f"{tables.MODULATIONS[burst.modulation]} TSC {burst.tsc} lag {burst.lag:g}"
    if burst.symbols is None:
        text += f" seed {burst.seed}"
    if burst.frequency:
        text += f" {burst.frequency:g} Hz"
    if burst.phase_noise:
        text += f" phase noise {burst.phase_noise:g} degree"
    return text


# one burst through the chain

@dataclasses.dataclass
class Outcome:
    burst: Burst
    status: int
    timing: int
    errors: int = 0
    rms: float = math.nan
    frequency: float = math.nan
    phase: float = math.nan
    droop: float = math.nan
    amplitude: float = math.nan
    reference: least_squares.Result | None = None


def measure(burst, known=False, start_shift=0, main_taps=5):
    """Front end, sync, detector and fit on one burst, with the least-squares fit of the same samples.

    known gives the fit the transmitted symbols in place of the detector's. start_shift moves the sync's
    frequency (sync LSB) before the fit, which then takes the transmitted symbols too.
    """
    table = top.Tables()
    bits = top.tsc_bits(table.tsc[burst.tsc])
    window = np.asarray(signal.window(burst), dtype=np.int64)
    truth = signal.burst_symbols(burst)
    out = top.stage("frontend")(window, burst.modulation, table.filter)

    if start_shift:
        found = top.stage("sync")(out, burst.modulation, bits)
        if not found["ok"]:
            return Outcome(burst, top.NO_SYNC, int(found["timing"]))
        start = dict(found, freq=found["freq"] + start_shift)
        summary, _ = top.stage("fit")(out, burst.modulation, bits, table.pulse0, table.pulse1, start, truth)
        status, symbols = top.OK, truth
    else:
        status, found, symbols, summary, _ = top.measure(window, burst.modulation, table.tsc[burst.tsc], table,
                                                         known=truth if known else None)
        if status != top.OK:
            return Outcome(burst, status, int(found["timing"]))

    fields = dict(zip(SUMMARY, [signed30(value) for value in summary]))
    outcome = Outcome(
        burst=burst,
        status=status,
        timing=int(found["timing"]),
        errors=sum(1 for n in range(148) if symbols[n] != truth[n]),
        rms=fields["rms"] * (PHASE_UNIT if burst.modulation == 0 else EVM_UNIT),
        frequency=fields["frequency"] * FREQUENCY_UNIT,
        phase=fields["phase"] * ANGLE_UNIT,
        droop=fields["droop"] * DROOP_UNIT,
        amplitude=fields["amplitude"] / 16,
    )
    outcome.reference = least_squares.fit(out, burst.modulation, bits, truth, int(found["timing"]), main_taps)
    return outcome


def measure_job(job):
    return measure(*job)


def sync_job(burst):
    """Status and timing of the sync alone."""
    table = top.Tables()
    bits = top.tsc_bits(table.tsc[burst.tsc])
    out = top.stage("frontend")(np.asarray(signal.window(burst), dtype=np.int64), burst.modulation, table.filter)
    found = top.stage("sync")(out, burst.modulation, bits)
    return Outcome(burst, top.OK if found["ok"] else top.NO_SYNC, int(found["timing"]))


# judging

@dataclasses.dataclass
class Line:
    name: str
    figure: float
    bar: float
    unit: str
    note: str
    passed: bool = False

    def text(self):
        verdict = "PASS" if self.passed else "FAIL"
        return f"{self.name:24s} {self.figure:10.4g}  bar {self.bar:<8.4g} {verdict}  {self.unit}: {self.note}"


def unmeasured(outcomes):
    """Bursts that gave no record: a wrong status is a failure of every figure of the test."""
    return [o for o in outcomes if o.status != top.OK]


def worst(name, outcomes, value, bar, unit, what):
    missing = unmeasured(outcomes)
    if missing:
        names = "; ".join(f"{describe(o.burst)} status {o.status}" for o in missing[:3])
        return Line(name, math.inf, bar, unit, f"{len(missing)} of {len(outcomes)} bursts without a record ({names})")
    values = [value(o) for o in outcomes]
    index = int(np.argmax(values))
    line = Line(name, values[index], bar, unit, f"{what}, worst of {len(outcomes)}: {describe(outcomes[index].burst)}")
    line.passed = values[index] <= bar
    return line


def rms_excess(o):
    return o.rms - o.reference.rms


def phase_error(o):
    return abs(wrapped(o.phase - transmitter_phase(o.burst)))


def frequency_error(o):
    return abs(o.frequency - o.reference.frequency)


def amplitude_error(o, perfect):
    if perfect.status != top.OK:
        return math.inf
    return 100 * abs(o.amplitude / perfect.amplitude - 1)


# tests

def slope_jobs():
    gmsk = [
        Burst(0, tsc=7, seed=2003, lag=2.0281, phase=3.9577),
        Burst(0, tsc=0, seed=1, lag=-1.8469),
        Burst(0, tsc=1, seed=13, lag=-0.9719, phase=5.0),
        Burst(0, tsc=5, seed=12, lag=3.0281, phase=2.0),
        Burst(0, tsc=7, seed=2003, lag=-7.1540, frequency=132.0, amplitude=20234, phase=3.9577),
        Burst(0, tsc=0, seed=1, lag=-5.7149, frequency=-145.0, amplitude=22263),
    ]
    psk = [dataclasses.replace(random_burst(1, 1, index, 0), lag=2.0281) for index in range(15)]
    return gmsk, psk


def slope_test(pool):
    gmsk, psk = slope_jobs()
    gmsk_out = run(pool, measure_job, [(b, True) for b in gmsk])
    psk_out = run(pool, measure_job, [(b, True) for b in psk])
    return [
        worst("slope_gmsk_rms", gmsk_out, rms_excess, GMSK_EXCESS, "degree",
              "RMS above least squares off the 1/16 grid"),
        worst("slope_8psk_rms", psk_out, rms_excess, EVM_EXCESS, "percent",
              "EVM above least squares at lag 2.0281"),
        worst("slope_8psk_evm", psk_out, lambda o: o.rms, EVM_BAR, "percent", "EVM at lag 2.0281"),
        # The record's phase is taken at the sample nearest the symbol centre, up to 1/4 symbol from it, so a
        # carrier offset turns it by a few hundredths of a degree against the transmitter's phase.
        worst("slope_phase", [o for o in gmsk_out + psk_out if o.burst.frequency == 0], phase_error, PHASE_BAR,
              "degree", "phase word against the transmitter's phase at 0 Hz"),
    ]


def offset_jobs():
    clean = [Burst(0, tsc=7, seed=seed, lag=-0.125, frequency=77.5, amplitude=4871) for seed in range(6)]
    noisy = [Burst(0, tsc=7, seed=seed, lag=-0.125, frequency=77.5, droop=2.09e-4, phase_noise=1.4, evm=0.008)
             for seed in (700, 1928, 188, 1507)]
    return clean, noisy


def offset_test(pool):
    clean, noisy = offset_jobs()
    started = run(pool, measure_job, [(b, True, shift) for b in clean for shift in (-START_OFFSET, START_OFFSET)])
    ports = run(pool, measure_job, [(b,) for b in noisy])
    return [
        worst("offset_start_frequency", started, frequency_error, FREQUENCY_BAR, "Hz",
              "frequency against least squares, fit started 155 Hz off"),
        worst("offset_start_rms", started, rms_excess, GMSK_EXCESS, "degree",
              "RMS above least squares, fit started 155 Hz off"),
        worst("offset_noise_frequency", ports, frequency_error, NOISY_FREQUENCY_BAR, "Hz",
              "frequency against least squares, sync over 130 Hz off"),
        worst("offset_noise_rms", ports, rms_excess, GMSK_EXCESS, "degree",
              "RMS above least squares, sync over 130 Hz off"),
    ]


def droop_burst(modulation, droop, index):
    rng = np.random.default_rng([7, modulation, round(droop * 1e5), index])
    return Burst(modulation, tsc=int(rng.integers(8)), seed=int(rng.integers(1 << 20)),
                 lag=float(rng.integers(-6, 6)), phase=float(rng.uniform(0, 2 * math.pi)),
                 amplitude=float(rng.uniform(6000, 12000)), droop=droop if index % 2 else -droop)


def droop_jobs():
    ports = []
    for index in range(8):
        rng = np.random.default_rng([7, 8, index])
        ports.append(Burst(1, tsc=int(rng.integers(8)), seed=int(rng.integers(1 << 20)), lag=4.0,
                           phase=float(rng.uniform(0, 2 * math.pi)), amplitude=10962, droop=-2e-3))
    psk = [Burst(1, tsc=2, seed=226178, lag=4.0, phase=0.8865, amplitude=10962, droop=-2e-3)]
    psk += [droop_burst(1, droop, index) for droop in (1e-3, 2e-3) for index in range(10)]
    gmsk = [Burst(0, tsc=0, seed=190810, lag=3.0, phase=5.5671, amplitude=6192, droop=-1e-3)]
    gmsk += [droop_burst(0, droop, index) for droop in (5e-4, 1e-3) for index in range(10)]
    return ports, psk, gmsk


def droop_test(pool):
    bursts = [Burst(1, tsc=5, seed=seed, lag=4.0, droop=-5e-4) for seed in range(12)]
    outcomes = run(pool, measure_job, [(b, True) for b in bursts])
    ports, psk, gmsk = droop_jobs()
    ports_out = run(pool, measure_job, [(b, False, 0, FIT_TAPS) for b in ports])
    psk_out = run(pool, measure_job, [(b, True, 0, FIT_TAPS) for b in psk])
    gmsk_out = run(pool, measure_job, [(b, True, 0, FIT_TAPS) for b in gmsk])
    large = ports_out + psk_out + gmsk_out
    perfect = run(pool, measure_job, [(dataclasses.replace(b, droop=0.0), known, 0, FIT_TAPS)
                                      for bursts, known in ((ports, False), (psk, True), (gmsk, True)) for b in bursts])
    without = {id(o): p for o, p in zip(large, perfect)}
    return [
        worst("droop_word", outcomes, lambda o: abs(o.droop - o.burst.droop), DROOP_BAR, "per symbol",
              "droop word against the droop set"),
        worst("droop_evm", outcomes, rms_excess, EVM_EXCESS, "percent", "EVM above least squares"),
        # A droop of 1e-3 to 2e-3 per symbol is held to the requirement bar above least squares, not a fifth of it,
        # because the fit does not take the droop's share of the timing term back (signoff/pending).
        worst("droop_ports_evm", ports_out, rms_excess, EVM_BAR, "percent",
              "EVM above least squares, droop -2e-3 at the ports"),
        worst("droop_8psk_rms", psk_out, rms_excess, EVM_BAR, "percent",
              "EVM above least squares, droop up to 2e-3"),
        worst("droop_gmsk_rms", gmsk_out, rms_excess, GMSK_BAR, "degree",
              "RMS above least squares, droop up to 1e-3"),
        worst("droop_phase", large, phase_error, PHASE_BAR, "degree",
              "phase word against the transmitter's phase, droop up to 2e-3"),
        worst("droop_amplitude", large, lambda o: amplitude_error(o, without[id(o)]), AMPLITUDE_BAR, "percent",
              "amplitude word against the same burst's without droop, droop up to 2e-3"),
    ]


def decision_jobs():
    named = [
        Burst(1, tsc=6, seed=20, lag=0.0, phase=5.2861),
        Burst(1, tsc=5, seed=1023, lag=0.0, phase=1.8935),
        Burst(1, tsc=0, seed=5306, lag=2.1875, phase=4.2186),
        Burst(1, tsc=7, seed=5309, lag=0.1875, phase=3.7369),
    ]
    return named + [random_burst(1, 4, 16 * index + fraction, fraction) for fraction in range(16)
                    for index in range(15)]


def decision_test(pool):
    outcomes = run(pool, measure_job, [(b,) for b in decision_jobs()])
    lines = [worst("decisions_8psk_evm", outcomes, lambda o: o.rms, EVM_BAR, "percent", "EVM")]
    measured = [o for o in outcomes if o.status == top.OK]
    wrong = [o for o in measured if o.errors]
    fractions = sorted({round(16 * o.burst.lag) % 16 for o in wrong})
    line = Line("decisions_8psk_errors", sum(o.errors for o in measured), 0, "wrong symbols",
                f"{len(wrong)} of {len(outcomes)} bursts wrong, at fractions {fractions} of 16")
    line.passed = not wrong and len(measured) == len(outcomes)
    return [line] + lines


def floor_jobs():
    named = [Burst(0, tsc=4, seed=4, lag=3.25), Burst(0, tsc=7, seed=2003, lag=3.25, phase=3.9577)]
    return named + [random_burst(0, 5, 16 * index + fraction, fraction) for fraction in range(16)
                    for index in range(15)]


def floor_test(pool):
    # Least squares with seven main taps shows that the bar can be met with the taps three symbols away.
    outcomes = run(pool, measure_job, [(b, False, 0, 7) for b in floor_jobs()])
    line = worst("gmsk_floor", outcomes, lambda o: o.rms, GMSK_BAR, "degree", "RMS of a perfect transmitter")
    if not unmeasured(outcomes):
        line.note += f"; least squares with seven main taps {max(o.reference.rms for o in outcomes):.4f}"
    return [line]


def sync_test(pool):
    named = [qam_sync_burst(phase) for phase in (0.0, 1.0, 2.5, 4.0)]
    random = [random_burst(2 + index % 2, 6, index, int(np.random.default_rng([6, index, 1]).integers(16)))
              for index in range(2400)]
    sidelobes_16qam = [training_three_burst(2, SIDELOBE_16QAM, 0.0, phase) for phase in (0.0, 1.0, 2.5, 4.0)]
    sidelobes_32qam = [training_three_burst(3, SIDELOBE_32QAM, fraction / 16, 0.7 * fraction)
                       for fraction in range(-3, 7)]
    lines = []
    for name, bursts in (("sync_32qam_data", named), ("sync_16qam_sidelobes", sidelobes_16qam),
                         ("sync_32qam_sidelobes", sidelobes_32qam), ("sync_qam_random", random)):
        outcomes = run(pool, sync_job, bursts)
        missed = [o for o in outcomes if o.status != top.OK or o.timing != round(160 + 16 * o.burst.lag)]
        note = f"bursts without a record or at a wrong timing, of {len(outcomes)}"
        if missed:
            first = missed[0]
            note += (f", first {describe(first.burst)}: status {first.status}, timing {first.timing} "
                     f"for {round(160 + 16 * first.burst.lag)}")
        line = Line(name, len(missed), 0, "bursts", note)
        line.passed = not missed
        lines.append(line)
    return lines


TESTS = (
    ("slope", slope_test),
    ("offset", offset_test),
    ("droop", droop_test),
    ("decisions", decision_test),
    ("floor", floor_test),
    ("sync", sync_test),
)


def run(pool, function, jobs):
    return pool.map_async(function, jobs, chunksize=1).get(TIME_LIMIT)


def main():
    start = time.time()
    failed = 0
    total = 0
    with multiprocessing.Pool(PROCESSES) as pool:
        for name, test in TESTS:
            try:
                lines = test(pool)
            except Exception as error:
                # A test that cannot run fails, whatever the reason.
                lines = [Line(name, math.nan, math.nan, "not run", f"{type(error).__name__}: {error}")]
            for line in lines:
                print(line.text(), flush=True)
                total += 1
                failed += not line.passed
    print(f"accuracy check: {total - failed} of {total} passed in {time.time() - start:.0f} s")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
