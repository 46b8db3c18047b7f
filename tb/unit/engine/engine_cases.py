#!/usr/bin/env python3
# Detector engine test cases

import argparse
import bisect
import os
import sys

import numpy as np

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", "..", ".."))
sys.path.insert(0, os.path.join(ROOT, "model"))

from readout import engine  # noqa: E402

MODULES = 8
SLOTS = 128
HOP = 256
STAGGER = 32
CYCLES_PER_SAMPLE = 6
CYCLES_PER_HOP = HOP * CYCLES_PER_SAMPLE
CYCLES_PER_MODULE = STAGGER * CYCLES_PER_SAMPLE
WINDOW_CYCLES = 180
TRIGGER_LAG = 100
FIRST_TRIGGER = (HOP - 1 + TRIGGER_LAG) % HOP
WARMUP_FRAMES = 16
RAMP_STEP = 2048
RAMP_FULL = 65536
STROBE_SPACING = 6

# A window that opens at cycle s uses every table and gain write strobed
# before s and none strobed from s on. It reads detector d at s + 2 + 2 d.
ISSUE_START = 2
READ_SETTLE = 400


# Writes to the module strobed from s to s + 2n + 1 wait in the queue, which
# drains from s + 2n + 2 for n detectors. The next module's window opens at s + 192.
def protect_cycles(n):
    return ISSUE_START + 2 * n


FIELDS = ("F", "Kre", "Kim", "C", "enable")
FIELD_BITS = {"F": 32, "Kre": 18, "Kim": 18, "C": 16, "enable": 1}

EVENT_RESET, EVENT_ALLOWED, EVENT_WRITE, EVENT_READ, EVENT_READ_HELD = range(5)
KIND_ABORTED, KIND_WARMUP, KIND_NORMAL = range(3)


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


class Case:
    def __init__(self, name, detectors, hops, seed):
        self.name = name
        self.detectors = detectors
        self.cycles = hops * CYCLES_PER_HOP
        self.rng = np.random.default_rng(seed)
        self.resets = [(0, 8)]
        self.allowed = [(0, 1)]
        self.writes = []
        self.reads = []
        self.bins = None
        self.requirements = []
        self.next_strobe = 20
        self.taken = []

    # host access
    def strobe_cycle(self, cycle=None):
        if cycle is None:
            cycle = self.next_strobe
        while self.in_reset(cycle) or self.strobe_busy(cycle):
            cycle += 1
        self.next_strobe = max(self.next_strobe, cycle + STROBE_SPACING)
        bisect.insort(self.taken, cycle)
        return cycle

    def strobe_busy(self, cycle):
        i = bisect.bisect_left(self.taken, cycle - STROBE_SPACING + 1)
        return i < len(self.taken) and self.taken[i] < cycle + STROBE_SPACING

    def write_field(self, detector, field, value, cycle=None, noise=True):
        bits = FIELD_BITS[field]
        data = value & ((1 << bits) - 1)
        if noise and bits < 32:
            data |= int(self.rng.integers(0, 1 << (32 - bits))) << bits
        cycle = self.strobe_cycle(cycle)
        self.writes.append((cycle, detector * 8 + FIELDS.index(field), data))
        return cycle

    def write_gain(self, module, value, cycle=None):
        cycle = self.strobe_cycle(cycle)
        self.writes.append((cycle, 0x2000 + module * 16, value))
        return cycle

    def read(self, address, cycle=None):
        # Keep clear of every write that may still wait, so that the read goes at once.
        latest = max([w[0] for w in self.writes], default=-READ_SETTLE)
        cycle = self.strobe_cycle(max(cycle or self.next_strobe, latest + READ_SETTLE))
        self.reads.append((cycle, address, False))
        return cycle

    def read_at(self, address, cycle, held):
        if self.strobe_busy(cycle) or self.in_reset(cycle):
            raise SystemExit(f"{self.name}: read of {address:#x} at cycle {cycle} meets another access")
        bisect.insort(self.taken, cycle)
        self.next_strobe = max(self.next_strobe, cycle + STROBE_SPACING)
        self.reads.append((cycle, address, held))
        return cycle

    def program(self, table, gains):
        for m in range(MODULES):
            self.write_gain(m, int(gains[m]))
        for m in range(MODULES):
            for d in range(self.detectors):
                for field in FIELDS:
                    self.write_field(m * SLOTS + d, field, int(table[field][m, d]))

    # resets and schedule
    def in_reset(self, cycle):
        return any(a <= cycle < b for a, b in self.resets)

    def allowed_at(self, cycle):
        level = 0
        for when, value in self.allowed:
            if when <= cycle:
                level = value
        return level

    def triggers(self):
        releases = sorted(self.resets)
        found = []
        for i, (_, release) in enumerate(releases):
            stop = releases[i + 1][0] if i + 1 < len(releases) else self.cycles
            first = release + (5 - release) % CYCLES_PER_SAMPLE
            for n, cycle in enumerate(range(first, stop, CYCLES_PER_SAMPLE)):
                offset = (n % HOP - FIRST_TRIGGER) % HOP
                if n >= TRIGGER_LAG and offset % STAGGER == 0 and cycle + 1 < self.cycles:
                    found.append((cycle, offset // STAGGER, stop))
        return found


def random_table(rng, detectors, bins=(1, 255)):
    shape = (MODULES, detectors)
    table = {}
    centre = rng.integers(bins[0], bins[1] + 1, shape)
    table["F"] = (centre << 23) + rng.integers(-(1 << 22), 1 << 22, shape)
    table["F"] &= (1 << 32) - 1
    small = rng.random(shape) < 0.7
    table["Kre"] = np.where(small, rng.integers(-4096, 4096, shape), rng.integers(-(1 << 17), 1 << 17, shape))
    table["Kim"] = np.where(small, rng.integers(-4096, 4096, shape), rng.integers(-(1 << 17), 1 << 17, shape))
    table["C"] = rng.integers(0, 1 << 16, shape)
    table["enable"] = (rng.random(shape) < 0.9).astype(np.int64)
    return table


def random_bins(rng, scale_mix=(0.2, 0.7, 0.1)):
    kind = rng.choice(3, size=256, p=scale_mix)
    limit = np.array([1 << 10, 1 << 15, 1 << 17])[kind]
    re = rng.integers(-limit, limit)
    im = rng.integers(-limit, limit)
    return np.clip(re, -(1 << 17), (1 << 17) - 1), np.clip(im, -(1 << 17), (1 << 17) - 1)


class Timeline:
    def __init__(self, case):
        self.case = case
        self.history = {}
        for cycle, address, data in sorted(case.writes):
            self.history.setdefault(address, []).append((cycle, data))
        self.times = {a: [c for c, _ in h] for a, h in self.history.items()}

    def value(self, address, cycle):
        times = self.times.get(address)
        if not times:
            return 0
        i = bisect.bisect_right(times, cycle)
        return self.history[address][i - 1][1] if i else 0

    def field(self, detector, field, start):
        data = self.value(detector * 8 + FIELDS.index(field), start - 1)
        bits = FIELD_BITS[field]
        data &= (1 << bits) - 1
        return signed(data, bits) if field in ("Kre", "Kim") else data

    def gain(self, module, start):
        return min(self.value(0x2000 + module * 16, start - 1), GAIN_LIMIT)


def run_model(case):
    timeline = Timeline(case)
    rng = case.rng
    n = case.detectors
    windows = []
    ramp_events = [(0, 0, 1)]
    state = None
    frames = None
    ramp = frozen = target_full = warmup_done = 0
    resets = sorted(case.resets)
    reset_index = 0
    coverage = {"rail_high": 0, "rail_low": 0, "frozen_active": 0, "shared_bins": 0,
                "sum_saturated": 0, "race_offsets": set(), "ramp_values": set(), "aborted": 0,
                "open_offsets": set()}

    def clear(cycle):
        nonlocal state, frames, ramp, frozen, target_full, warmup_done
        state = [engine.empty_state((n,)) for _ in range(MODULES)]
        frames = [0] * MODULES
        ramp = frozen = target_full = warmup_done = 0
        ramp_events.append((cycle + 1, 0, 1))

    clear(0)
    for trigger, module, stop in case.triggers():
        while reset_index < len(resets) and resets[reset_index][0] <= trigger:
            clear(resets[reset_index][0])
            reset_index += 1
        start = trigger + 1
        aborted = stop <= start + WINDOW_CYCLES - 1

        # step frame count and ramp
        warm = frames[module] < WARMUP_FRAMES
        frames[module] += warm
        if module == 0:
            allowed = case.allowed_at(start)
            if not allowed:
                ramp = max(ramp - RAMP_STEP, 0)
            elif not warm:
                ramp = min(ramp + RAMP_STEP, RAMP_FULL)
            frozen = int(not allowed)
            target_full = int(allowed and not warm)
            warmup_done = int(not warm)
            status = (int(not warmup_done) | int(target_full and ramp != RAMP_FULL) << 1
                      | int(frozen and ramp != 0) << 2 | frozen << 3)
            ramp_events.append((start + 1, ramp, status))
            coverage["ramp_values"].add(ramp)

        # gather table as the engine reads it
        table = {field: np.zeros(n, dtype=np.int64) for field in FIELDS}
        for d in range(n):
            for field in FIELDS:
                table[field][d] = timeline.field(module * SLOTS + d, field, start)
        gain = timeline.gain(module, start)
        X = case.bins(rng, module) if case.bins else random_bins(rng)

        nuller, carrier, new_state = engine.step(X, table, state[module], ramp, gain, bool(frozen), warm)
        kind = KIND_ABORTED if aborted else KIND_WARMUP if warm else KIND_NORMAL
        coverage["aborted"] += aborted and stop < case.cycles
        if kind == KIND_NORMAL:
            note_coverage(coverage, table, state[module], new_state, frozen, ramp)
        state[module] = new_state
        windows.append((start, module, kind, X, nuller, carrier))

    # measure write offsets from the engine's read of the entry
    starts = {m: [w[0] for w in windows if w[1] == m] for m in range(MODULES)}
    for cycle, address, _ in case.writes:
        detector = address // 8
        if address < 0x2000 and detector % SLOTS < n:
            for start in starts[detector // SLOTS]:
                offset = start + ISSUE_START + 2 * (detector % SLOTS) - cycle
                if -3 <= offset <= 6:
                    coverage["race_offsets"].add(offset)
                if -3 <= start - cycle <= 3:
                    coverage["open_offsets"].add(start - cycle)
    return windows, ramp_events, coverage, timeline


def note_coverage(coverage, table, old, new, frozen, ramp):
    coverage["rail_high"] += int(np.sum((new["I"] == (1 << 31) - 1) | (new["Q"] == (1 << 31) - 1)))
    coverage["rail_low"] += int(np.sum((new["I"] == -(1 << 31)) | (new["Q"] == -(1 << 31))))
    active = (table["enable"] & 1).astype(bool)
    b = engine.bin_of(table["F"])
    active &= (b >= 1) & (b <= 255)
    if frozen and ramp:
        coverage["frozen_active"] += int(np.sum(active & (old["I"] != 0) & (new["I"] == old["I"])))
    counts = np.bincount(b[active], minlength=513)
    coverage["shared_bins"] += int(np.sum(counts >= 2))
    c_r = (table["C"] * ramp + (1 << 15)) >> 16
    cs = engine.COS[((old["phi"] + 2048) >> 12) % 4096]
    part = (c_r * cs + (1 << 14)) >> 15
    sums = np.zeros(513, dtype=np.int64)
    np.add.at(sums, b[active], part[active])
    coverage["sum_saturated"] += int(np.sum(np.abs(sums) > (1 << 17)))


def write_case(case, folder):
    windows, ramp_events, coverage, timeline = run_model(case)
    for name, test in case.requirements:
        if not test(coverage):
            raise SystemExit(f"{case.name}: the case does not exercise {name}")
    events = []
    for a, b in case.resets:
        for cycle in range(a, b):
            events.append((cycle, EVENT_RESET, 1, 0))
        events.append((b, EVENT_RESET, 0, 0))
    for cycle, level in case.allowed:
        events.append((cycle, EVENT_ALLOWED, level, 0))
    for cycle, address, data in case.writes:
        events.append((cycle, EVENT_WRITE, address, data))
    for cycle, address, held in case.reads:
        events.append((cycle, EVENT_READ_HELD if held else EVENT_READ, address,
                       expected_read(timeline, address, cycle)))
    events.sort()
    path = os.path.join(folder, case.name + ".txt")
    with open(path, "w") as out:
        out.write(f"case {case.name}\ndetectors {case.detectors}\ncycles {case.cycles}\n")
        out.write(f"events {len(events)}\n")
        for event in events:
            out.write("%d %d %d %d\n" % event)
        out.write(f"ramp {len(ramp_events)}\n")
        for event in ramp_events:
            out.write("%d %d %d\n" % event)
        out.write(f"windows {len(windows)}\n")
        for start, module, kind, X, nuller, carrier in windows:
            out.write(f"{start} {module} {kind}\n")
            columns = np.stack([X[0], X[1], nuller[0], nuller[1], carrier[0], carrier[1]], axis=1)
            out.write("\n".join(" ".join(str(int(v)) for v in row) for row in columns))
            out.write("\n")
    held = sum(1 for read in case.reads if read[2])
    print(f"{case.name}: {len(windows)} windows, {len(case.writes)} writes, {len(case.reads)} reads, "
          f"{held} of them behind a queued write")
    return path


GAIN_LIMIT = 14


def expected_read(timeline, address, cycle):
    value = timeline.value(address, cycle - 1)
    if address >= 0x2000:
        return min(value, GAIN_LIMIT) if (address & 0xF) == 0 and address < 0x2080 else 0
    field = address & 7
    if field >= len(FIELDS):
        return 0
    return value & ((1 << FIELD_BITS[FIELDS[field]]) - 1)


# cases
def case_random(detectors=64, name="random", seed=1):
    case = Case(name, detectors, 60, seed)
    case.program(random_table(case.rng, detectors), case.rng.integers(0, 15, MODULES))

    # fill the slots after the count, which the engine must never process
    beyond = random_table(case.rng, 4)
    for m in range(MODULES):
        for d in range(4):
            for field in FIELDS:
                case.write_field(m * SLOTS + detectors + d, field, int(beyond[field][m, d]))
    for _ in range(60):
        detector = int(case.rng.integers(0, MODULES * SLOTS))
        case.read(detector * 8 + int(case.rng.integers(0, 8)))
    for m in range(MODULES):
        case.read(0x2000 + m * 16)
    case.read(0x2004)
    case.read(0x3000)
    case.write_gain(3, 27)
    case.read(0x2030)
    case.requirements = [("a full ramp", lambda c: RAMP_FULL in c["ramp_values"])]
    return case


def case_saturation(n=64, suffix=""):
    case = Case("saturation" + suffix, n, 56, 2)
    table = random_table(case.rng, n)
    sign = np.where(np.arange(n) % 2 == 0, 1, -1)
    table["Kre"][:] = sign * 100000
    table["Kim"][:] = -sign * 90000
    table["enable"][:] = 1
    case.program(table, np.array([14, 14, 14, 15, 14, 14, 15, 14]))
    case.bins = lambda rng, module: random_bins(rng, (0.0, 0.3, 0.7))
    case.requirements = [("the upper integrator rail", lambda c: c["rail_high"] > 100),
                         ("the lower integrator rail", lambda c: c["rail_low"] > 100)]
    return case


def case_ramp(n=64, suffix=""):
    case = Case("ramp" + suffix, n, 150, 3)
    case.program(random_table(case.rng, n), case.rng.integers(4, 12, MODULES))
    # Change the level once exactly in a module 0 trigger cycle.
    module_zero = [t for t, m, _ in case.triggers() if m == 0]
    case.allowed = [(0, 1), (module_zero[55], 0), (module_zero[66], 1), (module_zero[80] + 700, 0),
                    (module_zero[125], 1)]
    case.requirements = [("a full ramp", lambda c: RAMP_FULL in c["ramp_values"]),
                         ("a ramp to zero", lambda c: len(c["ramp_values"]) == 33)]
    return case


def case_freeze(n=64, suffix=""):
    case = Case("freeze" + suffix, n, 80, 4)
    case.program(random_table(case.rng, n), np.full(MODULES, 10))
    module_zero = [t for t, m, _ in case.triggers() if m == 0]
    case.allowed = [(0, 1), (module_zero[40], 0), (module_zero[52], 1), (module_zero[60], 0),
                    (module_zero[64], 1)]
    case.requirements = [("frozen integrators with r above 0", lambda c: c["frozen_active"] > 1000)]
    return case


def case_warmup(n=64, suffix=""):
    case = Case("warmup" + suffix, n, 44, 5)
    table = random_table(case.rng, n)
    table["enable"][:] = 1
    case.program(table, case.rng.integers(0, 15, MODULES))
    # Reset between windows with the table loaded, so every warm-up frame
    # has enabled detectors.
    module_zero = [t for t, m, _ in case.triggers() if m == 0]
    pause = module_zero[18] + 1 + 185
    case.resets.append((pause, pause + 3))
    return case


def case_reset(n=64, suffix=""):
    case = Case("reset" + suffix, n, 100, 6)
    case.program(random_table(case.rng, n), case.rng.integers(0, 15, MODULES))
    module_three = [t for t, m, _ in case.triggers() if m == 3]
    middle = module_three[52] + 1 + 75
    case.resets.append((middle, middle + 40))
    case.requirements = [("a full ramp", lambda c: RAMP_FULL in c["ramp_values"]),
                         ("a reset inside a window", lambda c: c["aborted"] == 1)]
    return case


def case_shared(n=64, suffix=""):
    case = Case("shared_bins" + suffix, n, 56, 7)
    table = random_table(case.rng, n, bins=(40, 48))
    table["C"][:] = case.rng.integers(40000, 1 << 16, (MODULES, n))
    case.program(table, case.rng.integers(0, 15, MODULES))
    case.requirements = [("bins shared by detectors", lambda c: c["shared_bins"] > 1000),
                         ("saturated bin sums", lambda c: c["sum_saturated"] > 100)]
    return case


def case_edges(n=64, suffix=""):
    case = Case("edges" + suffix, n, 60, 8)
    table = random_table(case.rng, n)
    edge = [0, 1, (1 << 22) - 1, 1 << 22, (255 << 23) + (1 << 22) - 1, (255 << 23) + (1 << 22),
            (1 << 32) - 1, (1 << 32) - (1 << 22), 1 << 31, 5 << 23]
    for m in range(MODULES):
        table["F"][m, :len(edge)] = edge
        table["enable"][m, :len(edge)] = 1
        table["enable"][m, 10:14] = 0
        if n > 64:
            table["F"][m, n - 4:] = [1 << 23, 255 << 23, 1 << 22, (255 << 23) + (1 << 22) - 1]
            table["enable"][m, n - 4:] = 1
    case.program(table, case.rng.integers(0, 15, MODULES))
    # disable and enable again while running
    module_zero = [t for t, m, _ in case.triggers() if m == 0]
    for m in range(MODULES):
        case.write_field(m * SLOTS + 20, "enable", 0, cycle=module_zero[40] + 300 + 40 * m)
        case.write_field(m * SLOTS + 20, "enable", 1, cycle=module_zero[44] + 300 + 40 * m)
    return case


def case_race(n=64, suffix=""):
    case = Case("race" + suffix, n, 70, 9)
    table = random_table(case.rng, n)
    table["enable"][:] = 1
    case.program(table, case.rng.integers(4, 12, MODULES))
    triggers = case.triggers()
    # Aim writes at the engine's own read of the entry, from three cycles
    # after it to six cycles before it.
    count = 0
    for trigger, module, _ in triggers:
        if trigger < 55 * CYCLES_PER_HOP or count >= 160:
            continue
        start = trigger + 1
        for attempt in range(2):
            d = int(case.rng.integers(64 if n > 64 and count % 2 else 0, n))
            offset = int(case.rng.integers(-3, 7))
            cycle = start + ISSUE_START + 2 * d - offset
            if attempt and count % 3 == 0:
                cycle = start - int(case.rng.integers(-3, 4))
            if case.strobe_busy(cycle) or case.in_reset(cycle):
                continue
            field = FIELDS[int(case.rng.integers(0, 5))]
            value = {"F": int(case.rng.integers(1 << 23, 255 << 23)),
                     "Kre": int(case.rng.integers(-(1 << 17), 1 << 17)),
                     "Kim": int(case.rng.integers(-(1 << 17), 1 << 17)),
                     "C": int(case.rng.integers(0, 1 << 16)),
                     "enable": int(case.rng.integers(0, 2))}[field]
            case.write_field(module * SLOTS + d, field, value, cycle=cycle)
            count += 1
    case.requirements = [("writes at every offset around the read",
                          lambda c: set(range(-3, 7)) <= c["race_offsets"]),
                         ("writes at every offset around the window start",
                          lambda c: set(range(-3, 4)) <= c["open_offsets"])]
    return case


def case_order(n=64, suffix=""):
    case = Case("order" + suffix, n, 44, 11)
    case.program(random_table(case.rng, n), case.rng.integers(4, 12, MODULES))
    settled = case.next_strobe + READ_SETTLE

    def field_value(field):
        return {"F": int(case.rng.integers(1 << 23, 255 << 23)),
                "Kre": int(case.rng.integers(-(1 << 17), 1 << 17)),
                "Kim": int(case.rng.integers(-(1 << 17), 1 << 17)),
                "C": int(case.rng.integers(0, 1 << 16)),
                "enable": int(case.rng.integers(0, 2))}[field]

    def pick(module):
        detector = module * SLOTS + int(case.rng.integers(0, n))
        field = FIELDS[int(case.rng.integers(0, 5))]
        return detector, field, detector * 8 + FIELDS.index(field)

    # Give each window one pattern in turn. Reads inside the window go right
    # after the write, reads outside it well after the queue has drained.
    pattern = 0
    for trigger, module, _ in case.triggers():
        start = trigger + 1
        if start < settled or start + CYCLES_PER_MODULE > case.cycles:
            continue
        kind = pattern % 5
        pattern += 1
        detector, field, address = pick(module)
        offset = int(case.rng.integers(0, 100))
        spacing = STROBE_SPACING * int(case.rng.integers(1, 5))
        if kind == 0:
            # write then read inside the window
            case.write_field(detector, field, field_value(field), cycle=start + offset)
            case.read_at(address, start + offset + spacing, held=True)
        elif kind == 1:
            # read then write inside the window, read again outside
            case.read_at(address, start + offset, held=False)
            case.write_field(detector, field, field_value(field), cycle=start + offset + spacing)
            case.read_at(address, start + 175, held=False)
        elif kind == 2:
            # write then read outside the window
            first = start + protect_cycles(n) + 10 + offset % 20
            case.write_field(detector, field, field_value(field), cycle=first)
            case.read_at(address, first + spacing, held=False)
        elif kind == 3:
            # read then write outside the window, read again
            first = start + protect_cycles(n) + 5 + offset % 10
            case.read_at(address, first, held=False)
            case.write_field(detector, field, field_value(field), cycle=first + STROBE_SPACING)
            case.read_at(address, start + 180, held=False)
        else:
            # write in the window, then read another module
            other = (module + 1 + int(case.rng.integers(0, MODULES - 1))) % MODULES
            case.write_field(detector, field, field_value(field), cycle=start + offset)
            case.read_at(pick(other)[2], start + offset + spacing, held=True)
    return case


CASES = {
    "random": case_random,
    "saturation": case_saturation,
    "ramp": case_ramp,
    "freeze": case_freeze,
    "warmup": case_warmup,
    "reset": case_reset,
    "shared_bins": case_shared,
    "edges": case_edges,
    "race": case_race,
    "order": case_order,
    "detectors68": lambda: case_random(68, "detectors68", 10),
}

# the same cases at 68 detectors, where the window reads the table for 138 cycles
for name, build in [("saturation", case_saturation), ("ramp", case_ramp), ("freeze", case_freeze),
                    ("warmup", case_warmup), ("reset", case_reset), ("shared_bins", case_shared),
                    ("edges", case_edges), ("race", case_race), ("order", case_order)]:
    CASES[name + "68"] = lambda build=build: build(68, "68")


def check_nco(path):
    # The engine keeps COS[0..1023] and folds the other quadrants from it.
    words = []
    with open(path) as table:
        for line in table:
            text = line.split("//")[0].strip()
            if text:
                words.append(int(text, 16))
    if len(words) != 4096:
        print(f"FAIL nco.folding ({path} holds {len(words)} words, not 4096)")
        return False
    cos = [signed(w, 18) for w in words]
    sin = [signed(w >> 18, 18) for w in words]
    quarter = cos[:1024]
    wrong = 0
    for i in range(4096):
        quadrant, offset = divmod(i, 1024)
        near = quarter[offset]
        far = quarter[1024 - offset] if offset else 0
        folded = [(near, far), (-far, near), (-near, -far), (far, -near)][quadrant]
        wrong += folded != (cos[i], sin[i])
    model = wrong == 0 and all(cos[i] == engine.COS[i] and sin[i] == engine.SIN[i] for i in range(4096))
    print(("PASS" if model else "FAIL") + f" nco.folding ({wrong} of 4096 words differ from the folding"
          + ("" if model or wrong else ", table differs from the model") + ")")
    return model


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out")
    parser.add_argument("--check-nco")
    parser.add_argument("cases", nargs="*", default=list(CASES))
    args = parser.parse_args()
    if args.check_nco:
        sys.exit(0 if check_nco(args.check_nco) else 1)
    if not args.out:
        parser.error("give --out or --check-nco")
    os.makedirs(args.out, exist_ok=True)
    for name in args.cases:
        write_case(CASES[name](), args.out)


if __name__ == "__main__":
    main()
