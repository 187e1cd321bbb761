"""Transmitter under test: one carrier's ring samples, slot by slot."""

import dataclasses
import math

import numpy as np

from . import tables

SLOT_SAMPLES = 625
WINDOW_BEFORE = 665
WINDOW_AFTER = 23

# Window word j sits at symbol time (j - 7.5) / 4 - 10 from burst symbol 0 at lag 0.
WINDOW_ORIGIN = -10.0 - 7.5 / tables.SAMPLES_PER_SYMBOL

DATA_RANGES = ((3, 61), (87, 145))
TRAINING_START = 61

# 0.1 ppm at 1,990 MHz, the largest frequency offset the measurement accepts
LARGEST_OFFSET = 199.0

# GMSK stays modulated with dummy symbols this far beyond the burst, then ramps over one symbol.
GUARD_ON = 3.0
RAMP = 1.0


@dataclasses.dataclass
class Burst:
    modulation: int
    tsc: int = 0
    seed: int = 0
    amplitude: float = 8192.0
    lag: float = 0.0
    phase: float = 0.0
    frequency: float = 0.0
    droop: float = 0.0
    origin_offset: float | None = None
    evm: float = 0.0
    phase_noise: float = 0.0
    pattern: str = "random"
    symbols: list | None = None


def largest_point(modulation):
    """Index of the largest point, the last one among equals."""
    magnitude = np.round(np.abs(tables.constellation_float(modulation)), 6)
    return int(len(magnitude) - 1 - np.argmax(magnitude[::-1]))


def negated_point(modulation, index):
    points = tables.constellation_float(modulation)
    return int(np.argmin(np.abs(points + points[index])))


def burst_symbols(burst):
    """148 symbol indices: tails, data, training, data, tails."""
    if burst.symbols is not None:
        if len(burst.symbols) != 148:
            raise ValueError("a burst has 148 symbols")
        return list(burst.symbols)

    size = len(tables.constellation(burst.modulation))
    rng = np.random.default_rng([burst.seed, 0])
    symbols = [0] * 148
    for first, last in DATA_RANGES:
        for n in range(first, last):
            symbols[n] = int(rng.integers(size))
    for n in range(26):
        symbols[TRAINING_START + n] = tables.TSC[burst.tsc][n]

    # Six symbols on each side of the midamble carry the largest point, either
    # repeated or alternating with its negative (the largest timing slope).
    if burst.pattern != "random":
        peak = largest_point(burst.modulation)
        other = peak if burst.pattern == "peak" else negated_point(burst.modulation, peak)
        for offset in range(6):
            value = peak if offset % 2 == 0 else other
            symbols[TRAINING_START - 1 - offset] = value
            symbols[TRAINING_START + 26 + offset] = value
    return symbols


def symbol_values(modulation, symbols):
    """Complex values of the 148 symbols after derotation, training symbols antipodal."""
    points = tables.constellation_float(modulation)
    values = np.array([points[s] for s in symbols], dtype=complex)
    for n in range(26):
        values[TRAINING_START + n] = 1 - 2 * symbols[TRAINING_START + n]
    return values


def envelope(u):
    """Transmitter on from GUARD_ON symbols before symbol 0 to GUARD_ON after symbol 147."""
    u = np.asarray(u, dtype=float)
    before = -GUARD_ON - u
    after = u - 147 - GUARD_ON
    edge = np.maximum(before, after)
    out = np.ones_like(u)
    ramp = (edge > 0) & (edge < RAMP)
    out[ramp] = 0.5 * (1 + np.cos(math.pi * edge[ramp] / RAMP))
    out[edge >= RAMP] = 0.0
    return out


def gmsk_baseband(pseudo, u):
    """Constant-envelope GMSK whose derotated main-pulse pseudo-symbols are pseudo[n], n = 0..147.

    Outside the burst the pseudo-symbols are -1 (dummy bits 1). The rotation j^n is
    referred to symbol 0 and the main pulse of symbol n is centred at u = n.
    """
    first = -int(GUARD_ON + RAMP) - 3
    last = 147 + int(GUARD_ON + RAMP) + 3
    b = {n: -1.0 for n in range(first - 1, last + 1)}
    for n in range(148):
        b[n] = float(pseudo[n])

    # frequency symbols from the pseudo-symbols, phase pulse shifted to centre C0
    phase = np.zeros_like(u)
    for n in range(first, last + 1):
        alpha = b[n] * b[n - 1]
        phase += math.pi * alpha * tables.phase_pulse(u - n + (tables.GMSK_SPAN + 1) / 2)

    # start phase chosen so that a0_n = j^n b_n
    start = math.pi / 2 * (1 - first) + (0.0 if b[first - 1] > 0 else math.pi)
    return np.exp(1j * (phase - start))


def linear_baseband(values, theta, u):
    out = np.zeros_like(u, dtype=complex)
    for n in range(148):
        near = np.abs(u - n) < 3
        out[near] += values[n] * np.exp(1j * theta * n) * tables.laurent_c0(u[near] - n)
    return out


def phase_noise(u, rms, rng):
    """Phase noise smoothed over four symbols, with exactly this RMS over the burst.

    The mean and the linear trend over the burst are removed first, because the fit
    takes them as phase and frequency.
    """
    smooth = np.convolve(rng.standard_normal(len(u)), np.hanning(18)[1:-1], mode="same")
    useful = (u >= 0) & (u <= 147)
    if np.count_nonzero(useful) < 2:
        return np.zeros_like(u)
    slope, offset = np.polyfit(u[useful], smooth[useful], 1)
    smooth = smooth - (slope * u + offset)
    return rms * smooth / math.sqrt(np.mean(smooth[useful] ** 2))


def waveform(burst, t, rng):
    """Complex samples of one burst at symbol times t (from burst symbol 0 at lag 0), floats."""
    t = np.asarray(t, dtype=float)
    u = t - burst.lag
    theta = tables.SYMBOL_ROTATION[burst.modulation]
    values = symbol_values(burst.modulation, burst_symbols(burst))
    on = envelope(u)
    scale = burst.amplitude * tables.pulse_scale()

    if burst.modulation == 0:
        base = gmsk_baseband(values.real, u) * on
    else:
        base = linear_baseband(values, theta, u)

    if burst.origin_offset is not None:
        useful = (u >= 0) & (u <= 147)
        power = np.mean(np.abs(base[useful]) ** 2)
        base = base + on * math.sqrt(power) * 10 ** (burst.origin_offset / 20)

    # The rotation is referred to the front end's derotation (output m at symbol time m/2 - 10),
    # so that burst.phase is the derotated phase at symbol 73.5.
    omega = 2 * math.pi * burst.frequency / tables.SYMBOL_RATE
    angle = burst.phase + theta * (burst.lag + 10) + omega * (u - 73.5)
    if burst.phase_noise > 0:
        angle = angle + phase_noise(u, math.radians(burst.phase_noise), rng)
    gain = scale * (1 + burst.droop * (u - 73.5))
    signal = gain * np.exp(1j * angle) * base

    # EVM is taken against the reference's RMS at the symbol centres, neighbours included.
    if burst.evm > 0:
        taps = tables.filter_taps16()
        reference = math.sqrt(np.sum(tables.combined_c0(np.arange(-4, 5)) ** 2))
        sigma = burst.evm * burst.amplitude * reference / math.sqrt(np.sum(taps ** 2))
        noise = rng.standard_normal(len(t)) + 1j * rng.standard_normal(len(t))
        signal = signal + on * sigma / math.sqrt(2) * noise
    return signal


def window_time(index):
    """Symbol time of window word index (0 .. 687) at lag 0."""
    return WINDOW_ORIGIN + np.asarray(index, dtype=float) / tables.SAMPLES_PER_SYMBOL


def quantize(signal):
    words = np.empty((len(signal), 2), dtype=np.int64)
    words[:, 0] = np.clip(np.round(signal.real), -32768, 32767)
    words[:, 1] = np.clip(np.round(signal.imag), -32768, 32767)
    return words


def stream(placed, total, floor=1.0, seed=0):
    """Samples 0 .. total-1 of one carrier.

    placed holds (snapshot, burst) pairs: the burst is placed for a strobe taken after
    sample snapshot - 1, that is with window word j at sample snapshot - 665 + j.
    """
    index = np.arange(total)
    rng = np.random.default_rng([seed, 1])
    signal = floor * (rng.standard_normal(total) + 1j * rng.standard_normal(total))
    for number, (snapshot, burst) in enumerate(placed):
        t = window_time(index - snapshot + WINDOW_BEFORE)
        near = (t > burst.lag - 8) & (t < burst.lag + 156)
        burst_rng = np.random.default_rng([burst.seed, 2, number])
        signal[near] += waveform(burst, t[near], burst_rng)
    return quantize(signal)


def window(burst, floor=0.0, seed=0):
    """The 688 window words of one burst alone, for model checks."""
    return stream([(WINDOW_BEFORE, burst)], WINDOW_BEFORE + WINDOW_AFTER, floor, seed)
