"""Floating-point least-squares fit of the fit page's reference to the front-end samples of one burst."""

import dataclasses
import math

import numpy as np

from . import tables

SYMBOLS = 148
FIRST = 3
LAST = 144
TRAINING_START = 61

# front-end derotation step per output, in pi/16
ROTATION_STEP = (4, 3, 2, 30)

# coarse frequency search before the Gauss-Newton steps, in Hz
SEARCH_LIMIT = 400.0
SEARCH_STEP = 4.0
ITERATIONS = 50


@dataclasses.dataclass
class Result:
    rms: float          # degree for GMSK, percent for the others
    frequency: float    # Hz
    phase: float        # radians at symbol 73.5, in the frame of the record's phase word
    droop: float        # relative amplitude change per symbol
    timing: float       # symbols, on the scale of the record's timing word
    amplitude: float    # burst-buffer units of a unit symbol
    offset: complex     # origin offset, burst-buffer units


def symbol_values(modulation, tsc_bits, symbols):
    """Alphabet points of the 148 symbols, the training symbols antipodal."""
    points = tables.constellation_float(modulation)
    values = np.array([points[s] for s in symbols], dtype=complex)
    for n in range(26):
        values[TRAINING_START + n] = 1 - 2 * tsc_bits[n]
    return values


def reference(modulation, tsc_bits, symbols, timing, main_taps, second_taps):
    """R_n and its slope D_n at the sync's timing, in the transmitter's frame, unit pulse peak."""
    first_output = (timing + 4) >> 3
    offset = 8 * first_output - timing
    theta = ROTATION_STEP[modulation] * math.pi / 8
    n = np.arange(SYMBOLS)
    values = symbol_values(modulation, tsc_bits, symbols)
    turned = values * np.exp(1j * theta * n)

    # GMSK second pulse carries w_n b_(n-1) b_(n+1), zero at the burst's ends
    second = np.zeros(SYMBOLS, dtype=complex)
    if modulation == 0:
        signs = np.sign(values.real)
        second[1:-1] = turned[1:-1] * signs[:-2] * signs[2:]

    ref = np.zeros(SYMBOLS, dtype=complex)
    slope = np.zeros(SYMBOLS, dtype=complex)
    pulses = [(tables.combined_c0, turned, main_taps)]
    if modulation == 0:
        pulses.append((tables.combined_c1, second, second_taps))
    for pulse, weights, taps in pulses:
        for k in range(-(taps // 2), taps // 2 + 1):
            q = (offset - 16 * k) / 16
            tap = pulse(np.array([q]))[0]
            step = pulse(np.array([q + 1 / 16]))[0] - pulse(np.array([q - 1 / 16]))[0]
            index = n + k
            inside = (index >= 0) & (index < SYMBOLS)
            ref[inside] += tap * weights[index[inside]]
            slope[inside] += step * weights[index[inside]]
    return ref, slope


def measured(out, modulation, timing):
    """Front-end output nearest each symbol centre, derotation undone, in the transmitter's frame."""
    first_output = (timing + 4) >> 3
    r = ROTATION_STEP[modulation]
    m = first_output + 2 * np.arange(SYMBOLS)
    y = np.asarray(out, dtype=float)[m]
    turn = np.exp(1j * math.pi / 16 * r * m) * np.exp(-1j * math.pi / 128 * r * timing)
    return (y[:, 0] + 1j * y[:, 1]) * turn


def fit(out, modulation, tsc_bits, symbols, timing, main_taps=5, second_taps=3):
    """Least-squares fit of phase, frequency, amplitude, droop, timing and (linear modulations) origin offset.

    The model of symbol n at time t = n - 73.5 is
    exp(j(phi + omega t)) (A ((1 + delta t) R_n + tau D_n) + O).
    """
    if main_taps % 2 == 0 or second_taps % 2 == 0:
        raise ValueError("tap counts must be odd")
    ref, slope = reference(modulation, tsc_bits, symbols, timing, main_taps, second_taps)
    y = measured(out, modulation, timing)
    use = slice(FIRST, LAST + 1)
    t = np.arange(SYMBOLS)[use] - 73.5
    y, ref, slope = y[use], ref[use], slope[use]
    with_offset = modulation != 0
    radians_per_hz = 2 * math.pi / tables.SYMBOL_RATE

    # coarse frequency from the residual of a linear fit at each trial
    columns = [ref, slope] + ([np.ones_like(ref)] if with_offset else [])
    basis = np.stack(columns, axis=1)

    def residual(omega):
        z = y * np.exp(-1j * omega * t)
        coefficients, *_ = np.linalg.lstsq(basis, z, rcond=None)
        return float(np.sum(np.abs(z - basis @ coefficients) ** 2)), coefficients

    trials = np.arange(-SEARCH_LIMIT, SEARCH_LIMIT + SEARCH_STEP / 2, SEARCH_STEP) * radians_per_hz
    omega = min(trials, key=lambda trial: residual(trial)[0])
    _, coefficients = residual(omega)
    gain = coefficients[0]
    params = [abs(gain), np.angle(gain), omega, 0.0, (coefficients[1] / gain).real]
    if with_offset:
        params += [coefficients[2].real, coefficients[2].imag]
    params = np.array(params)

    def model(p):
        turn = np.exp(1j * (p[1] + p[2] * t))
        inner = (1 + p[3] * t) * ref + p[4] * slope
        origin = complex(p[5], p[6]) if with_offset else 0
        return turn, inner, turn * (p[0] * inner + origin)

    # Gauss-Newton on the real parameters
    for _ in range(ITERATIONS):
        turn, inner, value = model(params)
        jacobian = [turn * inner, 1j * value, 1j * t * value, turn * params[0] * t * ref, turn * params[0] * slope]
        if with_offset:
            jacobian += [turn, 1j * turn]
        jacobian = np.stack(jacobian, axis=1)
        error = y - value
        step, *_ = np.linalg.lstsq(np.concatenate([jacobian.real, jacobian.imag]),
                                   np.concatenate([error.real, error.imag]), rcond=None)
        params = params + step
        if np.max(np.abs(step[1:5])) < 1e-12:
            break
    else:
        raise RuntimeError("least-squares fit did not converge")

    amplitude, phase, omega, droop, tau = params[:5]
    origin = complex(params[5], params[6]) if with_offset else 0j
    z = y * np.exp(-1j * (phase + omega * t))
    ideal = amplitude * ((1 + droop * t) * ref + tau * slope)
    if modulation == 0:
        rms = math.degrees(math.sqrt(np.mean(np.angle(z / ideal) ** 2)))
    else:
        rms = 100 * math.sqrt(np.sum(np.abs(z - ideal - origin) ** 2) / np.sum(np.abs(amplitude * ref) ** 2))

    # D spans two sixteenths, so tau D moves the reference by tau / 8 symbol
    theta = ROTATION_STEP[modulation] * math.pi / 8
    return Result(
        rms=rms,
        frequency=omega / radians_per_hz,
        phase=(phase + theta * timing / 16) % (2 * math.pi),
        droop=droop,
        timing=timing / 16 - tau / 8,
        amplitude=amplitude,
        offset=origin,
    )
