#!/usr/bin/env python3
# Sample path smoke vectors

import argparse
import os
import sys

import numpy as np

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", "..", ".."))
sys.path.insert(0, os.path.join(ROOT, "model"))

from readout import path  # noqa: E402

MODULES = 8
DETECTORS = path.DETECTORS
SLOTS = 128
CYCLES_PER_SAMPLE = 6
PRESENT_DELAY = 3
RELEASE_CYCLE = 60
STROBE_SPACING = 6
FIELDS = ("F", "Kre", "Kim", "C", "enable")


def build(samples, seed):
    rng = np.random.default_rng(seed)

    # draw a table with one detector per bin
    F = np.zeros((MODULES, DETECTORS), dtype=np.int64)
    for m in range(MODULES):
        bins = rng.choice(np.arange(8, 250), DETECTORS, replace=False)
        F[m] = (bins << 23) + rng.integers(-(1 << 21), 1 << 21, DETECTORS)
    table = {"F": F,
             "Kre": rng.integers(-30000, 30000, F.shape),
             "Kim": rng.integers(-30000, 30000, F.shape),
             "C": rng.integers(20000, 60000, F.shape),
             "enable": np.ones(F.shape, dtype=np.int64)}

    # place tones at a few detectors over noise
    n = np.arange(samples)[:, None]
    adc = rng.integers(-300, 300, (samples, MODULES))
    for m in range(MODULES):
        for d in range(0, DETECTORS, 8):
            phase = 2 * np.pi * ((int(F[m, d]) * n[:, 0]) % (1 << 32)) / (1 << 32)
            adc[:, m] += np.round(600 * np.cos(phase + rng.uniform(0, 2 * np.pi))).astype(np.int64)
    adc = np.clip(adc, -8192, 8191)

    # program the table through strobes after the reset
    writes = []
    cycle = RELEASE_CYCLE + 40
    for m in range(MODULES):
        writes.append((cycle, 0x2000 + 16 * m, 6))
        cycle += STROBE_SPACING
    for m in range(MODULES):
        for d in range(DETECTORS):
            for f, name in enumerate(FIELDS):
                data = int(table[name][m, d]) & 0xFFFFFFFF
                writes.append((cycle, (m * SLOTS + d) * 8 + f, data))
                cycle += STROBE_SPACING
    return adc, writes


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", required=True)
    parser.add_argument("--samples", type=int, default=6400)
    parser.add_argument("--seed", type=int, default=11)
    args = parser.parse_args()

    adc, writes = build(args.samples, args.seed)
    first_cycle = RELEASE_CYCLE + (5 - RELEASE_CYCLE) % CYCLES_PER_SAMPLE
    origin = first_cycle // CYCLES_PER_SAMPLE - PRESENT_DELAY
    events = path.Events({
        "epochs": [{"begin": 0, "origin": origin}],
        "allowed": [[0, 1]],
        "writes": [[c // CYCLES_PER_SAMPLE, a, d] for c, a, d in writes],
    })
    print(f"sample_path: running the model for {args.samples} samples, origin {origin}")
    model = path.SamplePath(args.samples, events, detectors=DETECTORS, source=path.Replay(adc))
    carrier, nuller = model.run()
    active = int((carrier != 0).sum()), int((nuller != 0).sum())
    print(f"sample_path: {active[0]} carrier and {active[1]} nuller words are not zero")

    os.makedirs(args.out, exist_ok=True)
    with open(os.path.join(args.out, "smoke.txt"), "w") as out:
        out.write(f"samples {args.samples} release {RELEASE_CYCLE} origin {origin}\n")
        out.write(f"writes {len(writes)}\n")
        for cycle, address, data in writes:
            out.write(f"{cycle} {address} {data}\n")
        out.write("adc\n")
        for row in adc:
            out.write(" ".join(str(int(v)) for v in row) + "\n")
        out.write("words\n")
        for s in range(args.samples):
            out.write(" ".join(str(int(v)) for v in carrier[s]) + " "
                      + " ".join(str(int(v)) for v in nuller[s]) + "\n")


if __name__ == "__main__":
    main()
