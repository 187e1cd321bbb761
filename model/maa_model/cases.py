"""Writes the test cases of tests/cases from the generator and the slot-level model."""

import argparse
import dataclasses
import pathlib
import shutil

import numpy as np

from . import signal
from . import top
from .signal import Burst

CARRIER_PERIOD = 96
BUS_PERIOD = 24
FIRST_CYCLE = 16

# 0.1 ppm at 1,990 MHz, the largest frequency offset the measurement accepts
LARGEST_OFFSET = 199.0


@dataclasses.dataclass
class Case:
    name: str
    summary: str
    writes: list
    samples: list
    cycles: list
    strobes: list


def config(carriers):
    """Carrier configuration words, then CTRL.RUN. carriers: (enable, modulation, tsc) per carrier."""
    writes = []
    for k, (enable, modulation, tsc) in enumerate(carriers):
        writes.append((top.CARRIER_CFG + 4 * k, enable | (modulation << 1) | (tsc << 4)))
    writes.append((top.CTRL, 1))
    return writes


def nominal_cycle(carrier, index):
    return FIRST_CYCLE + CARRIER_PERIOD * index + BUS_PERIOD * carrier


def strobe_cycle(snapshot):
    """Halfway between carrier 3's sample snapshot - 1 and carrier 0's sample snapshot."""
    return nominal_cycle(0, snapshot) - BUS_PERIOD // 2


def stimulus_words(case):
    events = {}
    for k in range(4):
        for (i, q), cycle in zip(case.samples[k], case.cycles[k]):
            if cycle in events:
                raise ValueError(f"{case.name}: two samples in cycle {cycle}")
            events[cycle] = [1, 0, k, ((int(i) & 0xFFFF) << 16) | (int(q) & 0xFFFF)]
    for cycle in case.strobes:
        events.setdefault(cycle, [0, 0, 0, 0])[1] = 1

    fields = []
    last = -1
    for cycle in sorted(events):
        idle = cycle - last - 1
        if idle >= 0xFFFF:
            raise ValueError(f"{case.name}: gap of {idle} cycles")
        valid, slot, carrier, data = events[cycle]
        fields.append((idle, valid, slot, carrier, data))
        last = cycle
    return fields


def encode_stimulus(fields):
    words = [(idle << 48) | (valid << 40) | (slot << 36) | (carrier << 32) | data
             for idle, valid, slot, carrier, data in fields]
    return words + [0xFFFF << 48]


def write_case(root, case):
    fields = stimulus_words(case)
    block = top.Block(case.writes)
    records = block.play(fields)

    folder = root / case.name
    if folder.exists():
        shutil.rmtree(folder)
    folder.mkdir(parents=True)
    config_words = [(address << 32) | data for address, data in case.writes] + [0xFFFFFFFF << 32]
    (folder / "config.hex").write_text("".join(f"{w:016x}\n" for w in config_words))
    (folder / "stimulus.hex").write_text("".join(f"{w:016x}\n" for w in encode_stimulus(fields)))
    (folder / "expected.hex").write_text("".join(f"{w:08x}\n" for w in records + [0]))
    (folder / "README.txt").write_text(case.summary + "\n")

    statuses = [slot.statuses for slot in block.slots]
    size = sum(f.stat().st_size for f in folder.iterdir())
    print(f"{case.name}: {len(fields)} stimulus words, {len(records)} record words, "
          f"statuses {statuses}, missed {block.missed}, {size // 1024} KB")
    return block


def nominal_case(name, summary, carriers, placed, total, strobes, floor=1.0):
    """Every carrier at the nominal rate; placed[k] lists (snapshot, burst) for carrier k."""
    samples = []
    cycles = []
    for k in range(4):
        samples.append(signal.stream(placed[k], total, floor=floor, seed=100 + k))
        cycles.append([nominal_cycle(k, p) for p in range(total)])
    return Case(name, summary, config(carriers), samples, cycles, [strobe_cycle(s) for s in strobes])


# cases

def workload():
    slot = signal.SLOT_SAMPLES
    snapshots = [slot, 2 * slot, 3 * slot, 4 * slot]
    settings = [
        dict(modulation=0, tsc=0, amplitude=7800, lag=0.4, phase=0.7, frequency=35.0, droop=1e-5, phase_noise=1.5),
        dict(modulation=1, tsc=3, amplitude=8400, lag=-0.7, phase=-2.1, frequency=-60.0, droop=-2e-5, evm=0.025,
             origin_offset=-42.0),
        dict(modulation=2, tsc=5, amplitude=8000, lag=1.2, phase=2.9, frequency=20.0, evm=0.02, origin_offset=-45.0),
        dict(modulation=3, tsc=6, amplitude=7600, lag=-1.1, phase=-0.4, frequency=-15.0, droop=1.5e-5, evm=0.015),
    ]
    placed = []
    for k, values in enumerate(settings):
        placed.append([(s, Burst(seed=10 * k + n, **values)) for n, s in enumerate(snapshots)])
    carriers = [(1, values["modulation"], values["tsc"]) for values in settings]
    return nominal_case(
        "workload",
        "Three slots at the nominal rate, strobes after slots 1 and 2, carriers GMSK, 8PSK, 16QAM, 32QAM with small impairments.",
        carriers, placed, 3 * slot + 40, [2 * slot, 3 * slot])


def single_strobe(name, summary, bursts, enabled=(1, 1, 1, 1), total=730, snapshot=700, strobes=None):
    placed = [[(snapshot, b)] if b is not None else [] for b in bursts]
    carriers = [(enabled[k], b.modulation if b else 0, b.tsc if b else 0) for k, b in enumerate(bursts)]
    return nominal_case(name, summary, carriers, placed, total, strobes or [snapshot])


def gmsk_perfect():
    bursts = [
        Burst(0, tsc=1, seed=1, lag=8.0, phase=0.3),
        Burst(0, tsc=2, seed=2, lag=0.25, phase=-1.0),
        Burst(0, tsc=4, seed=3, lag=3 / 16, phase=2.0),
        Burst(0, tsc=7, seed=4, lag=-5.5, phase=-2.6),
    ]
    return single_strobe("gmsk_perfect",
                         "Perfect GMSK transmitter: carrier 0 at +8 symbols, carriers 1 and 2 at T/4 and 3T/16, carrier 3 at -5.5 symbols.",
                         bursts)


def linear_freq():
    bursts = [
        Burst(2, tsc=0, seed=5, frequency=LARGEST_OFFSET, phase=1.0),
        Burst(3, tsc=1, seed=6, frequency=-LARGEST_OFFSET, phase=-0.5),
        Burst(1, tsc=2, seed=7, lag=3 / 16, pattern="alternate"),
        Burst(3, tsc=3, seed=8, lag=-3 / 16, frequency=LARGEST_OFFSET, pattern="peak"),
    ]
    return single_strobe("linear_freq",
                         "16QAM and 32QAM at +-199 Hz, 8PSK at 3T/16 with alternating peak symbols beside the midamble, 32QAM at 199 Hz with peak symbols beside it.",
                         bursts)


def leakage():
    bursts = [
        Burst(1, tsc=0, seed=9, origin_offset=-30.0, phase=0.9),
        Burst(1, tsc=0, seed=10),
        None,
        Burst(2, tsc=5, seed=11, origin_offset=-35.0, lag=-0.3),
    ]
    return single_strobe("leakage",
                         "8PSK with -30 dBc origin offset on carrier 0 beside a clean 8PSK burst, carrier 2 disabled, 16QAM at -35 dBc.",
                         bursts, enabled=(1, 1, 0, 1))


def window():
    """Carriers start late, so that the strobe finds 670, 664, 300 and 665 samples."""
    counts = (670, 664, 300, 665)
    snapshot = max(counts)
    after = 30
    bursts = [Burst(0, tsc=0, seed=12), Burst(1, tsc=1, seed=13), Burst(2, tsc=2, seed=14), Burst(3, tsc=3, seed=15)]
    samples = []
    cycles = []
    for k in range(4):
        late = snapshot - counts[k]
        total = counts[k] + after
        samples.append(signal.stream([(counts[k], bursts[k])], total, seed=200 + k))
        cycles.append([nominal_cycle(k, p + late) for p in range(total)])
    carriers = [(1, b.modulation, b.tsc) for b in bursts]
    return Case("window",
                "First strobe after reset with 670, 664, 300 and 665 samples in the rings: carriers 1 and 2 get NO_WINDOW.",
                config(carriers), samples, cycles, [strobe_cycle(snapshot)])


def stall():
    """Carrier 0 sends 10 samples after the strobe and stops."""
    case = single_strobe("stall", "", [Burst(1, seed=16), Burst(0, seed=17), Burst(2, seed=18), Burst(3, seed=19)])
    keep = 700 + 10
    case.samples[0] = case.samples[0][:keep]
    case.cycles[0] = case.cycles[0][:keep]
    case.summary = "Carrier 0 stops 10 samples after the strobe and gets TIMEOUT; carriers 1 to 3 are on time."
    return case


def strobes():
    snapshot = 700
    bursts = [Burst(0, seed=20), Burst(1, seed=21), Burst(2, seed=22), Burst(3, seed=23)]
    first = strobe_cycle(snapshot)
    case = single_strobe("strobes", "", bursts, total=snapshot + 50, strobes=[snapshot])
    case.strobes = [first, first + 4000]
    case.summary = "A second strobe 4,000 cycles after the accepted one is ignored and counted; the records are those of the first."
    return case


CASES = (workload, gmsk_perfect, linear_freq, leakage, window, stall, strobes)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", default="../tests/cases")
    parser.add_argument("names", nargs="*", help="cases to write, all when empty")
    args = parser.parse_args()
    root = pathlib.Path(args.out)
    for make in CASES:
        if args.names and make.__name__ not in args.names:
            continue
        write_case(root, make())


if __name__ == "__main__":
    main()
