#!/usr/bin/env python3
# Synthesis bank test cases

import argparse
import sys
from pathlib import Path

import numpy as np

CYCLES_PER_PERIOD = 6
HOP = 256
STAGGER = 32
CONTRIBUTION_START = 104
SYNTHESIS_START = 134
OUTPUT_OFFSET = 238
WARMUP_FRAMES = 16
SLOTS = 9
FULL = 131071


def load_model(folder):
    if not (Path(folder) / "readout" / "__init__.py").is_file():
        sys.exit(f"cases: FAILED, no model package in {folder}")
    sys.path.insert(0, str(folder))
    from readout import bank, fft
    return bank, fft


class Epoch:
    def __init__(self, release, end):
        first_valid = release + (5 - release % 6) % 6
        self.origin = first_valid // CYCLES_PER_PERIOD - 3
        self.release = release
        self.end = end

    def frame_end(self, module, frame):
        return self.origin + (STAGGER * module + 255) % HOP + HOP * frame


def epochs_of(resets, total):
    epochs = []
    for number, (_, release) in enumerate(resets):
        end = resets[number + 1][0] if number + 1 < len(resets) else total
        epochs.append(Epoch(release, end))
    return epochs


# contribution patterns, each gives (cycle offset in the window, bin, re, im)
WINDOW = 30 * CYCLES_PER_PERIOD


def random_bins(rng, module, frame):
    count = int(rng.integers(40, 91))
    offsets = np.sort(rng.choice(WINDOW, count, replace=False))
    bins = rng.integers(1, 256, count)
    values = rng.integers(-2048, 2048, (count, 2))
    return [(int(o), int(b), int(v[0]), int(v[1])) for o, b, v in zip(offsets, bins, values)]


def full_scale_bins(rng, module, frame):
    count = int(rng.integers(3, 9))
    offsets = np.sort(rng.choice(WINDOW - 2, count, replace=False))
    bins = rng.integers(1, 256, count)
    corners = np.array([FULL, -FULL - 1, 0])
    values = corners[rng.integers(0, 3, (count, 2))]
    out = [(int(o), int(b), int(v[0]), int(v[1])) for o, b, v in zip(offsets, bins, values)]

    # a mirror pair at opposite full scale takes p and q to +131,072
    k = int(rng.integers(1, 128))
    out.append((WINDOW - 2, k, FULL, FULL))
    out.append((WINDOW - 1, 256 - k, -FULL - 1, -FULL - 1))
    return out


EDGE_BINS = (1, 127, 128, 129, 255, 2, 254, 64)


def tone_bins(rng, module, frame):
    # one full-scale carrier per module, odd bins turn by pi every hop
    b = EDGE_BINS[module]
    angle = 0.3 + 0.7 * module + np.pi * b * frame
    re = int(round(FULL * np.cos(angle)))
    im = int(round(FULL * np.sin(angle)))
    return [(int(rng.integers(0, WINDOW)), b, re, im)]


def pileup_bins(rng, module, frame):
    # one contribution every cycle: runs on one bin, the same bin at every
    # distance up to five cycles, and partial sums beyond 18 bits
    out = []
    offset = 0
    target = int(rng.integers(1, 256))
    while offset < WINDOW:
        kind = int(rng.integers(0, 4))
        if kind == 0:
            for _ in range(int(rng.integers(1, 7))):
                out.append((offset, target, int(rng.integers(-FULL, FULL)), int(rng.integers(-FULL, FULL))))
                offset += 1
        elif kind == 1:
            other = int(rng.integers(1, 256))
            gap = int(rng.integers(1, 6))
            for step in range(2 * gap):
                b = target if step % gap == 0 else other
                out.append((offset, b, int(rng.integers(-3000, 3000)), int(rng.integers(-3000, 3000))))
                offset += 1
        elif kind == 2:
            for sign in (1, 1, 1, -1, -1, -1):
                out.append((offset, target, sign * FULL, -sign * FULL))
                offset += 1
            out.append((offset, target, 5, -7))
            offset += 1
        else:
            out.append((offset, int(rng.integers(0, 256)), int(rng.integers(-FULL, FULL)), 0))
            offset += 1
        if rng.random() < 0.3:
            target = int(rng.integers(1, 256))

    # end on the bins that the merge reads first
    out = [c for c in out if c[0] < WINDOW - 3]
    for offset, b in zip(range(WINDOW - 3, WINDOW), (128, 1, 255)):
        out.append((offset, b, int(rng.integers(-FULL, FULL)), int(rng.integers(-FULL, FULL))))
    return out


def saturation_bins(rng, module, frame):
    out = []
    offsets = np.sort(rng.choice(WINDOW, 40, replace=False))
    bins = rng.integers(1, 256, 4)
    for n, o in enumerate(offsets):
        b = int(bins[n % 4])
        sign = 1 if n % 8 < 4 else -1
        out.append((int(o), b, sign * int(rng.integers(60000, FULL)), -sign * int(rng.integers(60000, FULL))))
    return out


def deadline_bins(rng, module, frame):
    # The last detector of 68 lands in cycle 166. Bins 1 and 255 form the pair that the
    # merge reads first, and cycle 180 is the last one that still reaches it.
    out = [(int(o), int(rng.integers(2, 255)), int(rng.integers(-2048, 2048)), 0)
           for o in sorted(rng.choice(150, 40, replace=False))]
    out.append((166, 1, int(rng.integers(-FULL, FULL)), int(rng.integers(-FULL, FULL))))
    out.append((180, 255, int(rng.integers(-FULL, FULL)), int(rng.integers(-FULL, FULL))))
    return out


CASES = {
    # name: (bank, pattern, frames per epoch, reset starts in cycles after the first epoch)
    "random": (0, random_bins, [24], []),
    "bank_b": (1, random_bins, [22], []),
    "full_scale": (0, full_scale_bins, [22], []),
    "tones": (0, tone_bins, [22], []),
    "pileup": (0, pileup_bins, [22], []),
    "saturation": (0, saturation_bins, [22], []),
    "reset": (0, random_bins, [19, 20, 19], [(6 * 117 + 2, 7), (6 * 137 + 3, 1)]),
    "deadline": (0, deadline_bins, [22], []),
}


def build_case(name, model, folder, seed):
    bank, fft = model
    bank_number, pattern, frame_counts, reset_spec = CASES[name]
    rng = np.random.default_rng(seed)
    local_modules = [2 * c + bank_number for c in range(4)]

    # lay out the resets: each later reset lands inside a frame window or merge
    resets = [(0, 20)]
    total = 0
    for number, frames in enumerate(frame_counts):
        epoch = Epoch(resets[-1][1], 0)
        last_end = epoch.frame_end(7, frames - 1)
        if number + 1 < len(frame_counts):
            offset, length = reset_spec[number]
            start = CYCLES_PER_PERIOD * epoch.frame_end(0, frames - 1) + offset
            resets.append((start, start + length))
        else:
            total = CYCLES_PER_PERIOD * (last_end + OUTPUT_OFFSET + HOP + 8)
    epochs = epochs_of(resets, total)

    contributions = []
    samples = {}
    merges = []
    periods = total // CYCLES_PER_PERIOD + 1
    expected = np.zeros((periods, 4), dtype=np.int64)
    category = np.zeros((periods, 4), dtype=np.int64)

    for number, epoch in enumerate(epochs):
        candidates = []
        for c, m in enumerate(local_modules):
            frame = 0
            while True:
                e = epoch.frame_end(m, frame)
                window = CYCLES_PER_PERIOD * (e + CONTRIBUTION_START)
                if window >= epoch.end:
                    break
                bins_re = np.zeros(256, dtype=np.int64)
                bins_im = np.zeros(256, dtype=np.int64)
                for offset, b, re, im in pattern(rng, c, frame):
                    cycle = window + offset
                    if cycle >= epoch.end:
                        continue
                    contributions.append((cycle, m, b, re, im))
                    bins_re[b] += re
                    bins_im[b] += im
                Y = (np.clip(bins_re, -FULL - 1, FULL), np.clip(bins_im, -FULL - 1, FULL))
                Zs = bank.merge(Y)
                samples[(number, c, frame)] = bank.frame_samples(fft.ifft256(Zs))
                merge_cycle = CYCLES_PER_PERIOD * (e + SYNTHESIS_START)
                if merge_cycle + 700 < epoch.end:
                    candidates.append((merge_cycle, m, c % 2, Zs, fft.ifft256_bitrev(Zs)))
                frame += 1

        # the first merge on each buffer after a reset may read stale sums
        for buffer in (0, 1):
            own = [item for item in candidates if item[2] == buffer]
            if own:
                first = min(item[0] for item in own)
                merges += [(t, m, Zs, zb) for t, m, b, Zs, zb in own if t != first]

        # words: zero in warm-up, the model's from S_16 on
        for c, m in enumerate(local_modules):
            frame = WARMUP_FRAMES
            while (number, c, frame) in samples:
                history = np.array([samples[(number, c, frame - i)] for i in range(8)])
                hop = bank.synthesis_hop(history)
                probe = int(rng.integers(0, HOP))
                if int(bank.synthesis_sample(history, probe)) != int(hop[probe]):
                    sys.exit("cases: FAILED, synthesis_sample and synthesis_hop disagree")
                start = epoch.frame_end(m, frame) + OUTPUT_OFFSET
                for j in range(HOP):
                    period = start + j - 4
                    edge = CYCLES_PER_PERIOD * period + 5
                    if epoch.release <= edge < epoch.end and period < periods:
                        expected[period, c] = int(hop[j])
                        category[period, c] = 1
                frame += 1

    folder.mkdir(parents=True, exist_ok=True)
    contributions.sort()
    merges.sort(key=lambda item: item[0])
    with open(folder / "stimulus.txt", "w") as out:
        for start, end in resets:
            out.write(f"R {start} {end}\n")
        out.write(f"E {total}\n")
        for cycle, m, b, re, im in contributions:
            out.write(f"C {cycle} {m} {b} {re} {im}\n")
    with open(folder / "words.txt", "w") as out:
        for period in range(periods):
            row = " ".join(str(v) for v in expected[period]) + " " + " ".join(str(v) for v in category[period])
            out.write(f"{period} {row}\n")
    with open(folder / "frames.txt", "w") as out:
        for merge_cycle, m, Zs, z_bitrev in merges:
            out.write(f"F {merge_cycle} {m}\n")
            for re, im in zip(*Zs):
                out.write(f"{re} {im}\n")
            for re, im in zip(*z_bitrev):
                out.write(f"{re} {im}\n")
        out.write("F -1 -1\n")

    checked = int(category.sum())
    print(f"cases: {name}: bank {bank_number}, {len(resets) - 1} resets after start, "
          f"{len(contributions)} contributions, {len(merges)} frames, {checked} words from the model, "
          f"{total} cycles", flush=True)
    return bank_number


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--model", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("cases", nargs="*", default=list(CASES))
    args = parser.parse_args()
    model = load_model(args.model)
    for number, name in enumerate(args.cases):
        bank_number = build_case(name, model, Path(args.out) / name, args.seed + number)
        (Path(args.out) / name / "bank").write_text(f"{bank_number}\n")


if __name__ == "__main__":
    main()
