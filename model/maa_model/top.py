"""Slot-level model of maa: rings, strobes, window checks and the record stream."""

import argparse
import dataclasses
import importlib
import pathlib
import sys

import numpy as np

from . import tables

RING_WORDS = 1024
WINDOW_BEFORE = 665
WINDOW_AFTER = 23
WINDOW = WINDOW_BEFORE + WINDOW_AFTER
# the front end reads 686 words, so it waits for 21 of the words written after the snapshot
READ_AFTER = 21
FILL_LIMIT = 688
SAMPLE_TIMEOUT = 3000
CARRIER_DEADLINE = 7500

OK = 0
NO_WINDOW = 1
TIMEOUT = 2
NO_SYNC = 3
DISABLED = 4

HEADER_CODE = 0xEA
SUMMARY_WORDS = 8
TRACE_WORDS = 148

# registers
CTRL = 0x004
MISSED = 0x00C
CARRIER_CFG = 0x020
TSC_BASE = 0x040
FILTER_BASE = 0x080
ISI_BASE = 0x100
PULSE0_BASE = 0x400
PULSE1_BASE = 0x500


def stage(name):
    """Imports a stage function from its sibling module, or stops with the reason."""
    try:
        module = importlib.import_module(f"{__package__}.{name}")
    except ImportError as error:
        raise RuntimeError(f"stage model maa_model.{name} is missing: {error}") from error
    function = getattr(module, "detect" if name == "detector" else name, None)
    if function is None:
        raise RuntimeError(f"maa_model.{name} has no stage function")
    return function


def signed16(value):
    value &= 0xFFFF
    return value - 0x10000 if value & 0x8000 else value


def tsc_bits(word):
    return [(word >> (25 - i)) & 1 for i in range(26)]


@dataclasses.dataclass
class Tables:
    tsc: list = dataclasses.field(default_factory=lambda: list(tables.TSC_WORDS))
    filter: list = dataclasses.field(default_factory=lambda: list(tables.FILTER))
    isi: list = dataclasses.field(default_factory=lambda: [list(row) for row in tables.ISI])
    pulse0: list = dataclasses.field(default_factory=lambda: list(tables.PULSE0))
    pulse1: list = dataclasses.field(default_factory=lambda: list(tables.PULSE1))


@dataclasses.dataclass
class Carrier:
    enable: int = 0
    modulation: int = 0
    tsc: int = 0


def header(carrier, modulation, status, length):
    return (HEADER_CODE << 24) | (carrier << 22) | (modulation << 20) | (status << 16) | length


def record_words(carrier, modulation, status, summary=None, trace=None):
    if status == DISABLED:
        return [header(carrier, modulation, status, 1)]
    if status != OK:
        return [header(carrier, modulation, status, 1 + SUMMARY_WORDS)] + [0x80000000] * SUMMARY_WORDS
    assert len(summary) == SUMMARY_WORDS and len(trace) == TRACE_WORDS
    words = [header(carrier, modulation, OK, 1 + SUMMARY_WORDS + TRACE_WORDS)]
    words += [0x80000000 | (value & 0x3FFFFFFF) for value in summary]
    words += [0x40000000 | (value & 0x3FFFFFFF) for value in trace]
    return words


def measure(window, modulation, tsc_word, table=None, known=None):
    """Front end to fit on one window of 688 words: (status, sync, symbols, summary, trace).

    known replaces the detector's decisions, to see the fit alone.
    """
    table = table or Tables()
    frontend = stage("frontend")
    sync = stage("sync")
    detect = stage("detector")
    fit = stage("fit")

    bits = tsc_bits(tsc_word)
    out = frontend(np.asarray(window, dtype=np.int64), modulation, table.filter)
    found = sync(out, modulation, bits)
    if not found["ok"]:
        return NO_SYNC, found, None, None, None
    if known is None:
        symbols = detect(out, modulation, bits, table.isi[modulation], found)
    else:
        symbols = list(known)
    summary, trace = fit(out, modulation, bits, table.pulse0, table.pulse1, found, symbols)
    return OK, found, symbols, list(summary), list(trace)


@dataclasses.dataclass
class Slot:
    cycle: int
    snapshot: list
    window_ok: list
    carriers: list
    records: list = dataclasses.field(default_factory=list)
    statuses: list = dataclasses.field(default_factory=list)


class Block:
    """Holds the register state and the four rings, and plays a stimulus."""

    def __init__(self, writes=()):
        self.run = 0
        self.table = Tables()
        self.config = [Carrier() for _ in range(4)]
        self.missed = 0
        self.samples = [[] for _ in range(4)]
        self.arrival = [[] for _ in range(4)]
        self.slots = []
        for address, data in writes:
            self.write(address, data)

    def write(self, address, data):
        table_write = address >= TSC_BASE
        if table_write and self.run:
            return
        if address == CTRL:
            self.run = data & 1
        elif address == MISSED:
            self.missed = 0
        elif CARRIER_CFG <= address < CARRIER_CFG + 16:
            k = (address - CARRIER_CFG) >> 2
            self.config[k] = Carrier(data & 1, (data >> 1) & 3, (data >> 4) & 7)
        elif TSC_BASE <= address < TSC_BASE + 32:
            self.table.tsc[(address - TSC_BASE) >> 2] = data & 0x3FFFFFF
        elif FILTER_BASE <= address < FILTER_BASE + 32:
            self.table.filter[(address - FILTER_BASE) >> 2] = signed16(data)
        elif ISI_BASE <= address < ISI_BASE + 128:
            m = (address - ISI_BASE) >> 5
            k = ((address - ISI_BASE) & 31) >> 2
            if k < 5:
                self.table.isi[m][k] = signed16(data)
        elif PULSE0_BASE <= address < PULSE0_BASE + 4 * tables.PULSE0_TAPS:
            self.table.pulse0[(address - PULSE0_BASE) >> 2] = signed16(data)
        elif PULSE1_BASE <= address < PULSE1_BASE + 4 * tables.PULSE1_TAPS:
            self.table.pulse1[(address - PULSE1_BASE) >> 2] = signed16(data)

    def strobe(self, cycle):
        # The model lets an accepted strobe's records occupy the whole deadline, so a
        # case must place its strobes either well inside it or beyond it.
        last = self.slots[-1].cycle if self.slots else None
        if not self.run or (last is not None and cycle - last < 4 * CARRIER_DEADLINE):
            self.missed = min(self.missed + 1, 0xFFFF)
            return
        count = [len(s) for s in self.samples]
        self.slots.append(Slot(
            cycle=cycle,
            snapshot=count,
            window_ok=[min(c, FILL_LIMIT) >= WINDOW_BEFORE for c in count],
            carriers=[dataclasses.replace(c) for c in self.config],
        ))

    def play(self, words):
        cycle = 0
        for idle, valid, slot, carrier, data in words:
            cycle += idle
            if valid:
                i = signed16(data >> 16)
                q = signed16(data)
                self.samples[carrier].append((i, q))
                self.arrival[carrier].append(cycle)
            if slot:
                self.strobe(cycle)
            cycle += 1
        return self.finish()

    def finish(self):
        stream = []
        for slot in self.slots:
            for k in range(4):
                words, status = self.carrier_record(slot, k)
                slot.records.append(words)
                slot.statuses.append(status)
                stream += words
        return stream

    def carrier_record(self, slot, k):
        config = slot.carriers[k]
        if not config.enable:
            return record_words(k, config.modulation, DISABLED), DISABLED
        if not slot.window_ok[k]:
            return record_words(k, config.modulation, NO_WINDOW), NO_WINDOW

        start = slot.snapshot[k] - WINDOW_BEFORE
        after = self.arrival[k][slot.snapshot[k]:]
        if len(after) < READ_AFTER or after[READ_AFTER - 1] - slot.cycle > SAMPLE_TIMEOUT:
            return record_words(k, config.modulation, TIMEOUT), TIMEOUT

        # Words written until the carrier's deadline must not reach the window's first word.
        deadline = slot.cycle + (k + 1) * CARRIER_DEADLINE
        written = sum(1 for c in after if c <= deadline)
        if written > RING_WORDS - WINDOW_BEFORE:
            raise ValueError(f"carrier {k}: ring overwritten before the window is read")

        window = np.array(self.samples[k][start:start + WINDOW], dtype=np.int64)
        status, _, _, summary, trace = measure(window, config.modulation, self.table.tsc[config.tsc], self.table)
        return record_words(k, config.modulation, status, summary, trace), status


# case files

def read_hex(path):
    return [int(line, 16) for line in pathlib.Path(path).read_text().split()]


def config_writes(words):
    writes = []
    for word in words:
        address = word >> 32
        if address == 0xFFFFFFFF:
            return writes
        writes.append((address, word & 0xFFFFFFFF))
    raise ValueError("config.hex has no terminating word")


def stimulus_fields(words):
    fields = []
    for word in words:
        idle = word >> 48
        if idle == 0xFFFF:
            return fields
        fields.append((idle, (word >> 40) & 1, (word >> 36) & 1, (word >> 32) & 3, word & 0xFFFFFFFF))
    raise ValueError("stimulus.hex has no terminating word")


def expected_words(words):
    if 0 not in words:
        raise ValueError("expected.hex has no terminating word")
    return words[:words.index(0)]


def run_case(folder):
    folder = pathlib.Path(folder)
    block = Block(config_writes(read_hex(folder / "config.hex")))
    return block, block.play(stimulus_fields(read_hex(folder / "stimulus.hex")))


def main():
    parser = argparse.ArgumentParser(description="replay case folders through the model and compare with expected.hex")
    parser.add_argument("cases", nargs="+")
    args = parser.parse_args()
    failed = 0
    for folder in args.cases:
        block, words = run_case(folder)
        expected = expected_words(read_hex(pathlib.Path(folder) / "expected.hex"))
        statuses = [s for slot in block.slots for s in slot.statuses]
        if words == expected:
            print(f"PASS {folder}: {len(words)} words, statuses {statuses}, missed {block.missed}")
            continue
        failed += 1
        first = next((i for i, (a, b) in enumerate(zip(words, expected)) if a != b), min(len(words), len(expected)))
        print(f"FAIL {folder}: model {len(words)} words, expected {len(expected)}, first difference at word {first}")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
