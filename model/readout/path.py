# Sample path with resets, ramp and table writes

import numpy as np

from . import bank, engine, latency
from .fixed import from_unsigned

HOP = 256
STAGGER = 32
WARMUP_FRAMES = 16
FRAME_SLOTS = 9
ENGINE_START = 104
CYCLES_PER_SAMPLE = 6

# Cycles counted from a window's first cycle (slot 0 of period e + 104). The engine samples
# outputs_allowed in that cycle, and a table or gain write strobed after the deadline is
# held until the window has read the module.
RAMP_DECISION = 0
WRITE_DEADLINE = -1
GAIN_LIMIT = 14
RAMP_STEP = 2048
SLOTS_PER_MODULE = 128
DETECTORS = 68
MODULE_REGISTERS = 0x2000


def frame_offset(m):
    # Last sample of the first frame after the origin, relative to the origin
    return (STAGGER * m + HOP - 1) % HOP


def _number(value):
    return int(value, 0) if isinstance(value, str) else int(value)


# The testbench numbers its records by the last sample presented, four periods back.
RECORD_LAG = 4
RESET_TO_ZERO = 1


def read_record(text):
    # Turn the testbench's first-pass record into events
    epochs, allowed, writes = [], [], []
    begin = 0
    for number, line in enumerate(text.splitlines(), 1):
        words = line.split()
        if not words:
            continue
        kind = words[0]
        try:
            if kind == "reset":
                begin = int(words[1])
            elif kind == "origin":
                origin = int(words[1])
                if origin < 0:
                    raise ValueError("origin not found")
                epochs.append({"begin": begin, "origin": origin})
            elif kind == "allowed":
                index, slot, level = (int(w) for w in words[1:4])
                period = index + RECORD_LAG if index >= 0 else begin
                allowed.append([period, slot, level])
            elif kind == "table":
                index, slot = int(words[1]), int(words[2])
                period = index + RECORD_LAG if index >= 0 else begin
                writes.append([period, slot, int(words[3], 16), int(words[4], 16)])
            else:
                raise ValueError(f"unknown record {kind}")
        except (IndexError, ValueError) as error:
            raise ValueError(f"record line {number}: {line.strip()!r}: {error}") from None
    # The record holds every strobe, the table load included, so nothing is loaded up front
    return {"epochs": epochs, "allowed": allowed, "writes": writes, "initial_table": False}


class Events:
    def __init__(self, data):
        self.initial_table = bool(data.get("initial_table", True))
        self.epochs = []
        for epoch in data.get("epochs", []):
            begin, origin = int(epoch["begin"]), int(epoch["origin"])
            if origin < begin:
                raise ValueError(f"origin {origin} before its reset at {begin}")
            zero = {name: int(epoch.get(f"{name}_zero_from", begin + RESET_TO_ZERO))
                    for name in ("carrier", "nuller")}
            self.epochs.append((begin, origin, zero))
        self.epochs.sort(key=lambda epoch: epoch[:2])
        self.allowed = []
        for change in data.get("allowed", []):
            values = [int(v) for v in change]
            if len(values) == 2:
                values.insert(1, 0)
            if len(values) != 3 or not 0 <= values[1] < CYCLES_PER_SAMPLE:
                raise ValueError(f"bad outputs_allowed change {change}")
            self.allowed.append(tuple(values))
        self.allowed.sort()
        self.writes = []
        for write in data.get("writes", []):
            values = [_number(v) for v in write]
            if len(values) == 3:
                values.insert(1, 0)
            if len(values) != 4 or not 0 <= values[1] < CYCLES_PER_SAMPLE:
                raise ValueError(f"bad table write {write}")
            self.writes.append(tuple(values))
        self.writes.sort()

    def allowed_at(self, cycle):
        level = 0
        for index, slot, value in self.allowed:
            if CYCLES_PER_SAMPLE * index + slot > cycle:
                break
            level = value
        return bool(level)

    def as_dict(self):
        return {
            "initial_table": self.initial_table,
            "epochs": [{"begin": b, "origin": o, "carrier_zero_from": zero["carrier"],
                        "nuller_zero_from": zero["nuller"]} for b, o, zero in self.epochs],
            "allowed": [[i, slot, level] for i, slot, level in self.allowed],
            "writes": [[i, slot, a, d] for i, slot, a, d in self.writes],
        }


class DetectorTable:
    def __init__(self, modules):
        self.fields = engine.empty_table((modules, SLOTS_PER_MODULE))
        self.gain = np.zeros(modules, dtype=np.int64)
        self.modules = modules

    def module_of(self, address):
        if address < MODULE_REGISTERS:
            return (address >> 3) // SLOTS_PER_MODULE
        return (address - MODULE_REGISTERS) >> 4

    def write(self, address, data):
        data &= 0xFFFFFFFF
        if address < MODULE_REGISTERS:
            detector, field = address >> 3, address & 7
            m, slot = divmod(detector, SLOTS_PER_MODULE)
            if m >= self.modules:
                return
            if field == 0:
                self.fields["F"][m, slot] = data
            elif field == 1:
                self.fields["Kre"][m, slot] = from_unsigned(data, 18)
            elif field == 2:
                self.fields["Kim"][m, slot] = from_unsigned(data, 18)
            elif field == 3:
                self.fields["C"][m, slot] = data & 0xFFFF
            elif field == 4:
                self.fields["enable"][m, slot] = data & 1
        else:
            m, register = divmod(address - MODULE_REGISTERS, 16)
            if m < self.modules and register == 0:
                self.gain[m] = min(data, GAIN_LIMIT)


def ramp_schedule(events, origin, updates):
    # Ramp level and freeze for each module-0 frame of an epoch
    level = np.zeros(updates, dtype=np.int64)
    frozen = np.zeros(updates, dtype=bool)
    r = 0
    for u in range(updates):
        opening = CYCLES_PER_SAMPLE * (origin + frame_offset(0) + HOP * u + ENGINE_START)
        allowed = events.allowed_at(opening + RAMP_DECISION)
        if u >= WARMUP_FRAMES:
            r = min(r + RAMP_STEP, engine.RAMP_FULL) if allowed else max(r - RAMP_STEP, 0)
        level[u] = r
        frozen[u] = not allowed
    return level, frozen


class SamplePath:
    def __init__(self, samples, events, initial_writes=(), modules=8, detectors=DETECTORS, source=None):
        self.samples = samples
        self.events = events
        self.modules = modules
        self.detectors = detectors
        self.offset = latency.output_offset()
        self.table = DetectorTable(modules)
        if events.initial_table:
            for address, data in initial_writes:
                self.table.write(address, data)
        self.pending = list(events.writes)
        capacity = samples + 4 * HOP
        self.carrier = np.zeros((capacity, modules), dtype=np.int64)
        self.nuller = np.zeros((capacity, modules), dtype=np.int64)
        self.source = source
        self.log = {"epochs": [], "ramp": []}

    def _apply_writes(self, m, period):
        # Apply the writes of module m that its window opening in this period sees
        deadline = CYCLES_PER_SAMPLE * period + WRITE_DEADLINE
        keep = []
        for write in self.pending:
            index, slot, address, data = write
            if CYCLES_PER_SAMPLE * index + slot <= deadline and self.table.module_of(address) == m:
                self.table.write(address, data)
            else:
                keep.append(write)
        self.pending = keep

    def _epoch(self, origin, ends_at):
        modules, detectors = self.modules, self.detectors
        offsets = np.array([frame_offset(m) for m in range(modules)])
        limit = min(max(ends_at.values()), self.samples)
        frames = max(WARMUP_FRAMES, (limit - origin) // HOP + 2)
        level, frozen = ramp_schedule(self.events, origin, frames)
        self.log["ramp"] += [(origin, u, int(level[u]), bool(frozen[u])) for u in range(frames)]
        state = engine.empty_state((modules, detectors))
        rings = {"nuller": np.zeros((modules, FRAME_SLOTS, 512), dtype=np.int64),
                 "carrier": np.zeros((modules, FRAME_SLOTS, 512), dtype=np.int64)}
        first_output = origin + offsets + HOP * WARMUP_FRAMES + self.offset
        self.log["epochs"].append({"origin": origin, "first_output": first_output.tolist()})
        update = np.where(np.arange(modules) == 0, 0, -1)

        for k in range(WARMUP_FRAMES, frames):
            ends = origin + offsets + HOP * k
            starts = ends + self.offset
            if starts.min() >= limit:
                break

            # gather the frame's ramp, gain and table
            u = k + update
            r = level[u]
            hold = frozen[u]
            for m in range(modules):
                self._apply_writes(m, ends[m] + ENGINE_START)
            table = {name: value[:, :detectors] for name, value in self.table.fields.items()}

            # analyse every module's frame
            if self.source is not None:
                self.source.advance(ends, self.carrier, self.nuller)
            adc = self.source.adc
            windows = np.stack([adc[ends[m] - 2047:ends[m] + 1, m] for m in range(modules)])
            X = bank.analysis(windows)

            # run the detectors
            nuller_bins, carrier_bins, state = engine.step(
                X, table, state, r, self.table.gain, hold, False)

            # synthesize into the nine frame slots
            slot = k % FRAME_SLOTS
            rings["nuller"][:, slot] = bank.synthesis_frame(nuller_bins)
            rings["carrier"][:, slot] = bank.synthesis_frame(carrier_bins)
            history = (k - np.arange(8)) % FRAME_SLOTS
            words = {name: bank.synthesis_hop(ring[:, history]) for name, ring in rings.items()}

            # emit the hop up to the next reset
            for name, target in (("carrier", self.carrier), ("nuller", self.nuller)):
                for m in range(modules):
                    stop = min(starts[m] + HOP, ends_at[name], target.shape[0])
                    count = stop - starts[m]
                    if count > 0:
                        target[starts[m]:stop, m] = words[name][m, :count]

        self.state = state

    def run(self):
        epochs = self.events.epochs
        for j, (begin, origin, _) in enumerate(epochs):
            if j + 1 < len(epochs):
                ends_at = epochs[j + 1][2]
            else:
                ends_at = {"carrier": self.carrier.shape[0], "nuller": self.nuller.shape[0]}
            self._epoch(origin, ends_at)
        if self.source is not None:
            self.source.advance(np.full(self.modules, self.samples - 1), self.carrier, self.nuller)
        return self.carrier[:self.samples], self.nuller[:self.samples]


class Replay:
    def __init__(self, adc):
        self.adc = np.asarray(adc, dtype=np.int64)

    def advance(self, upto, carrier, nuller):
        pass
