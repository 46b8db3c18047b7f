# Timestream datagrams

import json
import os

import numpy as np

from . import path
from .fixed import rnd
from .path import CYCLES_PER_SAMPLE, ENGINE_START, HOP, WARMUP_FRAMES, frame_offset

RATIO_LIMITS = (7, 11)
DEFAULT_RATIO = 9
HEADER_WORDS = 6
WARM_UP_FLAG = 1 << 4
CONDITION_FLAGS = 0x2F
TIME_INVALID_FLAG = 1 << 5
SYNCHRONIZER_CYCLES = 4


def stored_ratio(value):
    # register 0x3010 keeps the nearest limit
    return min(max(int(value), RATIO_LIMITS[0]), RATIO_LIMITS[1])


def rounded_mean(total, s):
    return rnd(total, s)


def hop_of(module, frame, counter):
    # Modules 1 to 7 open their window of frame k before module 0 opens its own, so they
    # share the hop that module 0's frame k - 1 started.
    return counter + frame + (1 if module == 0 else 0)


def frame_of(module, hop, counter):
    return hop - counter - (1 if module == 0 else 0)


def window_cycle(origin, module, frame):
    # dsp cycle in which the module's window of the frame opens (slot 0)
    return CYCLES_PER_SAMPLE * (origin + frame_offset(module) + HOP * frame + ENGINE_START)


class Ratio:
    def __init__(self, log2=DEFAULT_RATIO, changes=()):
        # two changes before one hop keep their order, so the later one holds
        self.changes = sorted(((int(hop), stored_ratio(s)) for hop, s in changes), key=lambda change: change[0])
        self.initial = stored_ratio(log2)

    def at(self, hop):
        # value module 0's window of the hop reads
        value = self.initial
        for start, s in self.changes:
            if start > hop:
                break
            value = s
        return value


class Conditions:
    # Recorded changes start from the power-up state, in which the time is invalid until
    # the first good IRIG-B frame.
    def __init__(self, changes=None, initial=TIME_INVALID_FLAG):
        self.known = changes is not None
        self.initial = initial
        self.changes = sorted((CYCLES_PER_SAMPLE * int(p) + int(slot), int(v) & CONDITION_FLAGS)
                              for p, slot, v in (changes or []))

    def value_at(self, cycle):
        value = self.initial
        for when, level in self.changes:
            if when > cycle:
                break
            value = level
        return value

    def over(self, first, last):
        # OR of the conditions over [first, last] and the bits a synchronizer may move
        flags = self.value_at(first)
        uncertain = 0
        previous = self.initial
        for when, level in self.changes:
            if first < when <= last:
                flags |= level
            if min(abs(when - first), abs(when - last)) < SYNCHRONIZER_CYCLES:
                uncertain |= previous ^ level
            previous = level
        return flags, uncertain


class Epoch:
    def __init__(self, origin, counter, stop, frames):
        self.origin = origin
        self.counter = counter
        self.stop = stop
        self.frames = frames

    def window(self, module, hop):
        # cycle of the module's window in the hop, or None if it never opened
        frame = frame_of(module, hop, self.counter)
        if frame < 0:
            return None
        cycle = window_cycle(self.origin, module, frame)
        return cycle if cycle < CYCLES_PER_SAMPLE * self.stop else None

    def integrators(self, module, hop):
        frame = frame_of(module, hop, self.counter)
        if frame < WARMUP_FRAMES:
            return None
        if frame >= len(self.frames):
            raise ValueError(f"hop {hop} of module {module} lies past the frames the model ran "
                             f"(epoch at origin {self.origin}, {len(self.frames)} frames)")
        return self.frames[frame]

    def last_hop(self):
        hop = self.counter
        while self.window(0, hop + 1) is not None:
            hop += 1
        return hop


def module_zero_windows(origin, stop):
    # module-0 windows that open between a release and the next reset
    count = 0
    while window_cycle(origin, 0, count) < CYCLES_PER_SAMPLE * stop:
        count += 1
    return count


def datagrams(epochs, modules, detectors, ratio, conditions=None):
    conditions = conditions or Conditions()
    modelled = WARM_UP_FLAG | (CONDITION_FLAGS if conditions.known else 0)
    sent = []
    for epoch in epochs:
        current = None
        for hop in range(epoch.counter + 1, epoch.last_hop() + 1):

            # end the frame in progress at a multiple of its ratio
            if current is not None and hop % (1 << current) == 0:
                first = hop - (1 << current)
                for m in range(modules):
                    written = epoch.window(m, hop)
                    if written is None:
                        continue
                    sent.append(_datagram(epoch, m, first, current, written, detectors, conditions, modelled))
                current = None

            # start a frame where the register's ratio divides the hop
            if current is None:
                s = ratio.at(hop)
                if hop % (1 << s) == 0:
                    current = s
    return sent


def _datagram(epoch, module, first, s, written, detectors, conditions, modelled):
    D = 1 << s
    total_i = np.zeros(detectors, dtype=np.int64)
    total_q = np.zeros(detectors, dtype=np.int64)
    for hop in range(first, first + D):
        values = epoch.integrators(module, hop)
        if values is not None:
            total_i += values[0][module]
            total_q += values[1][module]

    # flags over the module's windows from the frame's first to the one after it
    opened = epoch.window(module, first)
    flags, uncertain = conditions.over(opened, written)
    flags &= ~WARM_UP_FLAG
    uncertain &= ~WARM_UP_FLAG

    # The decimator counts each module's own windows, so the warm-up flag is exact.
    if frame_of(module, first, epoch.counter) < WARMUP_FRAMES:
        flags |= WARM_UP_FLAG
    return {
        "module": module,
        "frame_counter": first,
        "log2_ratio": s,
        "detectors": detectors,
        "flags": flags,
        "flags_checked": modelled & ~uncertain,
        "hops": [first, first + D - 1],
        "written_period": written // CYCLES_PER_SAMPLE,
        "written_slot": written % CYCLES_PER_SAMPLE,
        "I": rounded_mean(total_i, s).tolist(),
        "Q": rounded_mean(total_q, s).tolist(),
    }


class TappedPath(path.SamplePath):
    # The engine's write-back for every frame of every epoch, recorded by wrapping the
    # engine step that the sample path calls.
    def __init__(self, *args, **kwargs):
        super().__init__(*args, **kwargs)
        self.taps = []

    def _epoch(self, origin, ends_at):
        frames = [None] * WARMUP_FRAMES
        self.taps.append((origin, frames))
        step = path.engine.step

        def tapped(*args):
            nuller, carrier, state = step(*args)
            frames.append((state["I"].copy(), state["Q"].copy()))
            return nuller, carrier, state

        path.engine.step = tapped
        try:
            super()._epoch(origin, ends_at)
        finally:
            path.engine.step = step


def run(case, events=None, progress=print):
    from .loop import LoopRun
    loop = LoopRun(case, events, progress=progress)
    loop.path = TappedPath(loop.samples, loop.events, loop.initial_writes, loop.path.modules,
                           loop.path.detectors, source=loop.plant)
    return loop.run()


def epochs_of(run, counter_origin=0, counters=None):
    # hop counter of each epoch, counted on from the last unless given
    epochs = []
    counter = counter_origin
    spans = run.events.epochs
    for j, (origin, frames) in enumerate(run.path.taps):
        stop = spans[j + 1][0] if j + 1 < len(spans) else run.samples
        if counters is not None and counters[j] is not None:
            counter = int(counters[j])
        zero = np.zeros((run.path.modules, run.path.detectors), dtype=np.int64)
        filled = [values if values is not None else (zero, zero) for values in frames]
        epochs.append(Epoch(origin, counter, stop, filled))
        counter += module_zero_windows(origin, stop)
    return epochs


def write(case, folder, events=None, log2_ratio=DEFAULT_RATIO, counter_origin=0, progress=print):
    data = events if events is not None else case["events"]
    result = run(case, data, progress)
    counters = [epoch.get("frame_counter") for epoch in data.get("epochs", [])]
    epochs = epochs_of(result, counter_origin, counters if any(c is not None for c in counters) else None)
    ratio = Ratio(log2_ratio, data.get("ratio", []))
    conditions = Conditions(data["conditions"]) if "conditions" in data else None
    modules, detectors = result.path.modules, result.path.detectors
    sent = datagrams(epochs, modules, detectors, ratio, conditions)

    # write the integrators of every frame
    os.makedirs(folder, exist_ok=True)
    rows = []
    with open(os.path.join(folder, "taps.bin"), "wb") as out:
        for epoch in epochs:
            rows.append({"origin": epoch.origin, "frame_counter": epoch.counter, "frames": len(epoch.frames)})
            for I, Q in epoch.frames:
                np.stack([I, Q], axis=-1).astype("<i4").tofile(out)

    description = {
        "case": case["name"],
        "modules": modules,
        "detectors": detectors,
        "header_words": HEADER_WORDS,
        "epochs": rows,
        "files": {
            "taps.bin": "int32 little-endian [frame][module][detector][I, Q] for the frames of each "
                        "epoch in turn; module m's frame k of an epoch lies in hop "
                        "frame_counter + k + (1 if m == 0 else 0)",
        },
        "datagrams": sent,
    }
    with open(os.path.join(folder, "timestream.json"), "w") as out:
        json.dump(description, out, indent=1)
    progress(f"wrote {len(sent)} datagrams of {modules} modules at ratio 2^{ratio.initial} "
             f"from {len(epochs)} epochs to {folder}")
    return description


def main(argv=None):
    import argparse
    import time
    from .loop import load_case
    parser = argparse.ArgumentParser(prog="readout.timestream",
                                     description="write the expected timestream datagrams of a case")
    parser.add_argument("case")
    parser.add_argument("--out", required=True)
    parser.add_argument("--events", help="events as JSON, with optional frame_counter per epoch, "
                                         "ratio changes and conditions")
    parser.add_argument("--log2-ratio", type=int, default=DEFAULT_RATIO)
    parser.add_argument("--counter-origin", type=int, default=0)
    args = parser.parse_args(argv)
    start = time.time()
    try:
        case = load_case(args.case)
        events = None
        if args.events:
            with open(args.events) as source:
                events = json.load(source)
        write(case, args.out, events, args.log2_ratio, args.counter_origin)
    except (OSError, ValueError, KeyError) as error:
        print(f"readout timestream: error: {error}")
        return 2
    print(f"readout timestream: done in {time.time() - start:.1f} s")
    return 0


if __name__ == "__main__":
    raise SystemExit(main())
