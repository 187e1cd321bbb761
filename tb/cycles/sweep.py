#!/usr/bin/env python3
"""Cycle figures of the maa bench over random slots written by the model's case writer."""

import argparse
import contextlib
import dataclasses
import io
import math
import multiprocessing
import pathlib
import re
import subprocess
import sys
import time

import numpy as np

ROOT = pathlib.Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT / "model"))

from maa_model import cases, signal, top  # noqa: E402
from maa_model.signal import Burst  # noqa: E402

SNAPSHOT = 700
# samples run on to carrier 3's deadline, 313 after the snapshot at the nominal rate
AFTER = 320
BURST_LIMIT = 7500
LATE_SAMPLE = 2980
RUN_LIMIT = 300.0

STAGES = (
    ("frontend", "frontend_start", "frontend_done"),
    ("sync", "sync_start", "sync_done"),
    ("detector", "detect_start", "detect_done"),
    ("fit to mac_done", "fit_start", "fit_mac_done"),
    ("solve", "fit_mac_done", "fit_done"),
    ("fit", "fit_start", "fit_done"),
    ("record", "record_start", "record_done"),
)


@dataclasses.dataclass
class Slot:
    kind: str
    index: int
    bursts: list
    floor_seed: int
    burst_cycles: list = None
    last_words: list = None
    slack: int = None
    events: dict = None
    fit: list = None
    late_end: int = None
    missed: bool = False
    problem: str = ""


def random_burst(rng, modulation):
    return Burst(modulation, tsc=int(rng.integers(8)), seed=int(rng.integers(1 << 20)),
                 amplitude=float(rng.uniform(4096, 24000)), lag=float(rng.uniform(-8, 8)),
                 phase=float(rng.uniform(0, 2 * math.pi)),
                 frequency=float(rng.uniform(-signal.LARGEST_OFFSET, signal.LARGEST_OFFSET)))


def candidate_burst(rng):
    """16QAM on TSC 3 whose data make the sync take another candidate window, with the impairments that widen the
    fit's operands: amplitudes up to where the largest samples clip, droop, origin offset and noise."""
    offset = float(rng.uniform(-30, -15)) if rng.random() < 0.5 else None
    evm = float(rng.uniform(0, 0.02)) if rng.random() < 0.5 else 0.0
    return Burst(2, tsc=3, symbols=cases.candidate_symbols(int(rng.integers(1 << 20))),
                 amplitude=float(rng.uniform(10000, 24000)), lag=float(rng.uniform(-8, 8)),
                 phase=float(rng.uniform(0, 2 * math.pi)),
                 frequency=float(rng.uniform(-signal.LARGEST_OFFSET, signal.LARGEST_OFFSET)),
                 droop=float(rng.uniform(-2e-3, 2e-3)), origin_offset=offset, evm=evm)


KINDS = ("nominal", "late", "candidate")


def make_slot(kind, seed, index):
    rng = np.random.default_rng([seed, KINDS.index(kind), index])
    modulations = [int(rng.integers(4)) for _ in range(4)]
    if kind == "late":
        modulations[0] = 0
    bursts = [random_burst(rng, m) for m in modulations]
    if kind == "candidate":
        bursts[0] = candidate_burst(rng)
    return Slot(kind, index, bursts, int(rng.integers(1 << 20)))


def case_of(slot):
    """Carrier 0's sample snapshot - 1 comes in the strobe's cycle, its latest phase at the nominal rate."""
    strobe = cases.nominal_cycle(0, SNAPSHOT - 1)
    total = SNAPSHOT + AFTER
    samples = []
    cycles = []
    for k, burst in enumerate(slot.bursts):
        snapshot = SNAPSHOT if k == 0 else SNAPSHOT - 1
        samples.append(signal.stream([(snapshot, burst)], total, seed=slot.floor_seed + k))
        cycles.append([cases.nominal_cycle(k, p) for p in range(total)])

    # A late carrier 0 gets its 21st sample after the snapshot LATE_SAMPLE cycles after the strobe.
    if slot.kind == "late":
        delay = LATE_SAMPLE - (cases.nominal_cycle(0, SNAPSHOT + top.READ_AFTER - 1) - strobe)
        cycles[0] = [c + delay if p >= SNAPSHOT else c for p, c in enumerate(cycles[0])]

    writes = cases.config([(1, b.modulation, b.tsc) for b in slot.bursts])
    return cases.Case("workload", f"Cycle sweep slot {slot.kind} {slot.index}.", writes, samples, cycles, [strobe])


def parse(slot, text):
    slot.events = {}
    for name, carrier, cycle in re.findall(r"^STAGE (\w+) (\d) (\d+)$", text, re.M):
        slot.events[(name, int(carrier))] = int(cycle)
    slot.fit = [tuple(int(v) for v in parts) for parts in re.findall(r"^FIT (\d+) (\d+) (\d+) (\d+)$", text, re.M)]
    found = re.search(r"slot 0 burst cycles (\d+) (\d+) (\d+) (\d+), last words (\d+) (\d+) (\d+) (\d+)", text)
    if found:
        values = [int(v) for v in found.groups()]
        slot.burst_cycles, slot.last_words = values[:4], values[4:]
    found = re.search(r"^FIGURE deadline_slack_cycles (-?\d+)$", text, re.M)
    if found:
        slot.slack = int(found.group(1))

    records = re.search(r"(\d+) records \((\d+) OK", text)
    failures = [line for line in text.splitlines() if line.startswith("BENCH FAIL")]
    late = re.compile(r"BENCH FAIL workload: carrier 0 record ends (\d+) cycles after the strobe, deadline 7500")
    if slot.kind == "late":
        ends = [late.match(line) for line in failures]
        if len(failures) == 2 and ends[0] and failures[1] == "BENCH FAIL workload: 1 checks failed":
            slot.late_end = int(ends[0].group(1))
            failures = []
        else:
            slot.problem = "carrier 0 record not past its deadline as the only failure"
    else:
        # A record past its deadline, or BURST_CYCLES over the limit, is a miss that the figures count; any other
        # failure is a problem of the slot.
        timing = re.compile(r"BENCH FAIL workload: (carrier \d record ends \d+ cycles after the strobe, deadline|"
                            r"BURST_CYCLES\[\d\] = \d+ in slot \d+, over|\d+ checks failed)")
        slot.missed = any(timing.match(line) for line in failures)
        failures = [line for line in failures if not timing.match(line)]
        if not failures and not slot.missed and "BENCH PASS" not in text.splitlines():
            slot.problem = "no BENCH PASS"
    if failures:
        slot.problem += "; " + "; ".join(failures[:3])
    if not records or records.group(1) != "4" or records.group(2) != "4":
        slot.problem += "; not four OK records"
    if slot.burst_cycles is None or slot.slack is None or len(slot.events) < 4 * len(STAGES) or len(slot.fit) != 4:
        slot.problem += "; figures missing"


def run_slot(job):
    kind, seed, index, bench, period, folder = job
    slot = make_slot(kind, seed, index)
    run = pathlib.Path(folder) / f"{kind}_{index:04d}"
    try:
        with contextlib.redirect_stdout(io.StringIO()):
            cases.write_case(run / "tests" / "cases", case_of(slot))
        limit = [] if kind == "late" else [f"+burst_limit={BURST_LIMIT}"]
        result = subprocess.run([bench, "+test=workload", f"+period_ns={period}"] + limit, cwd=run,
                                capture_output=True, text=True, timeout=RUN_LIMIT)
        (run / "bench.log").write_text(result.stdout + result.stderr)
        parse(slot, result.stdout)
    except Exception as error:
        # a slot that cannot run counts as a failed slot
        slot.problem = f"{type(error).__name__}: {error}"
    return slot


def describe(slot, carrier=None):
    parts = []
    for k, b in enumerate(slot.bursts):
        if carrier is None or k == carrier:
            text = (f"carrier {k} {('GMSK', '8PSK', '16QAM', '32QAM')[b.modulation]} TSC {b.tsc} "
                    f"{'candidate data' if b.symbols is not None else f'seed {b.seed}'} amplitude {b.amplitude:.0f} "
                    f"lag {b.lag:.3f} phase {b.phase:.3f} {b.frequency:.1f} Hz")
            if b.droop:
                text += f" droop {b.droop:.2e}"
            if b.origin_offset is not None:
                text += f" offset {b.origin_offset:.1f} dBc"
            if b.evm:
                text += f" EVM {100 * b.evm:.2f}%"
            parts.append(text)
    return f"{slot.kind} slot {slot.index}: " + ", ".join(parts)


def spread(values):
    return f"{min(values):,} to {max(values):,}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--bench", required=True, help="maa_tb built with the stage probe")
    parser.add_argument("--out", default=str(ROOT / "build" / "cycles" / "runs"))
    parser.add_argument("--slots", type=int, default=600, help="random slots at the nominal rate")
    parser.add_argument("--late", type=int, default=150, help="random slots with carrier 0's samples late")
    parser.add_argument("--candidate", type=int, default=300,
                        help="random slots at the nominal rate whose carrier 0 data lift the sync's other candidates")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--limit", type=int, default=BURST_LIMIT, help="largest BURST_CYCLES allowed")
    parser.add_argument("--jobs", type=int, default=3)
    parser.add_argument("--period", type=float, default=9.615)
    args = parser.parse_args()

    start = time.time()
    jobs = [("nominal", args.seed, i, args.bench, args.period, args.out) for i in range(args.slots)]
    jobs += [("late", args.seed, i, args.bench, args.period, args.out) for i in range(args.late)]
    jobs += [("candidate", args.seed, i, args.bench, args.period, args.out) for i in range(args.candidate)]
    with multiprocessing.Pool(args.jobs) as pool:
        slots = pool.map(run_slot, jobs, chunksize=1)

    failed = [s for s in slots if s.problem]
    for slot in failed[:10]:
        print(f"SWEEP FAIL {slot.kind} slot {slot.index}: {slot.problem.lstrip('; ')}")
    late = [s for s in slots if s.kind == "late" and not s.problem]
    groups = [(kind, [s for s in slots if s.kind == kind and not s.problem]) for kind in ("nominal", "candidate")]
    measured = [s for _, group in groups for s in group]

    if measured:
        # the worst burst and least slack over every slot at the nominal rate, other-candidate slots included
        longest = max(measured, key=lambda s: max(s.burst_cycles))
        carrier = int(np.argmax(longest.burst_cycles))
        print(f"FIGURE burst_cycles {max(longest.burst_cycles)}  # {describe(longest, carrier)}")
        tightest = min(measured, key=lambda s: s.slack)
        print(f"FIGURE deadline_slack_cycles {tightest.slack}  # {describe(tightest)}")
    for kind, group in groups:
        if not group:
            continue
        print(f"{kind} slots:")
        longest = max(group, key=lambda s: max(s.burst_cycles))
        print(f"FIGURE {kind}_burst_cycles {max(longest.burst_cycles)}")
        print(f"FIGURE {kind}_deadline_slack_cycles {min(s.slack for s in group)}")
        for k in range(4):
            print(f"FIGURE {kind}_burst_cycles_{k} {spread([s.burst_cycles[k] for s in group])}")
        for k in range(4):
            print(f"FIGURE {kind}_last_word_{k} {spread([s.last_words[k] for s in group])}  # cycles after the strobe")
        for name, first, last in STAGES:
            for carriers in ((0,), (1, 2, 3)):
                values = [s.events[(last, k)] - s.events[(first, k)] for s in group for k in carriers]
                print(f"STAGE {name}, carrier{'s 1 to 3' if len(carriers) > 1 else ' 0'}: {spread(values)} cycles")
        for number, part in enumerate(("reference", "passes", "solves 1 and 2 with state loads", "final solve")):
            print(f"STAGE fit {part}: {spread([f[number] for s in group for f in s.fit])} cycles")
        for k in range(4):
            done = [s.events[("frontend_done", k)] for s in group]
            print(f"STAGE carrier {k} front end done after the accept: {spread(done)}")
        wins = [(s, k) for s in group for k in range(4)
                if s.events[("sync_done", k)] - s.events[("sync_start", k)] > 340]
        print(f"STAGE bursts whose sync took another candidate: {len(wins)} of {4 * len(group)}, "
              f"{sum(1 for s, k in wins if k == 0)} of them on carrier 0")
    if late:
        ends = [s.late_end for s in late]
        print(f"FIGURE late_record_end {spread(ends)}  # carrier 0 GMSK, 21st sample {LATE_SAMPLE} cycles after "
              f"the strobe, {len(late)} slots")
        print(f"FIGURE late_burst_cycles {spread([s.burst_cycles[0] for s in late])}")

    over = [s for s in measured if max(s.burst_cycles) > args.limit]
    missed = [s for s in measured if s.slack < 0 or s.missed]
    for slot in (over + [s for s in missed if s not in over])[:10]:
        print(f"SWEEP MISS {describe(slot)}: burst cycles {slot.burst_cycles}, last words {slot.last_words}")
    wanted = [(args.slots, groups[0][1]), (args.candidate, groups[1][1]), (args.late, late)]
    verdict = "FAIL" if failed or over or missed or any(n and not got for n, got in wanted) else "PASS"
    print(f"SWEEP {verdict}: {len(groups[0][1])} of {args.slots} nominal slots, {len(groups[1][1])} of "
          f"{args.candidate} other-candidate slots and {len(late)} of {args.late} late slots run, {len(over)} over "
          f"{args.limit} burst cycles, {len(missed)} with a missed deadline, seed {args.seed}, "
          f"{time.time() - start:.0f} s")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
