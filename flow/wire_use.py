#!/usr/bin/env python3
# Routing wire use by die region

import argparse
import json
import re
import sys
from collections import Counter
from pathlib import Path

WIRE = re.compile(r"X(\d+)/Y(\d+)/")

# Clock nets run on the global network and would swamp the counts.
GLOBAL_WIRES = 3000


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--design", required=True, help="routed design (nextpnr --write)")
    parser.add_argument("--block", type=int, default=5, help="tiles per block side")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    # count the wires of every routed net by block
    design = json.loads(Path(args.design).read_text())
    module = next(iter(design["modules"].values()))
    use = Counter()
    nets = 0
    for net in module["netnames"].values():
        routing = net.get("attributes", {}).get("ROUTING")
        if not routing:
            continue
        fields = routing.split(";")
        if len(fields) // 3 > GLOBAL_WIRES:
            continue
        nets += 1
        for wire in fields[0::3]:
            match = WIRE.match(wire)
            if match:
                use[(int(match.group(1)) // args.block, int(match.group(2)) // args.block)] += 1
    if not use:
        print(f"wire use: FAILED, no routed wire in {args.design}")
        return 1

    # report the spread and the busiest blocks
    width = max(x for x, _ in use) + 1
    height = max(y for _, y in use) + 1
    counts = [use[(x, y)] for x in range(width) for y in range(height) if use[(x, y)]]
    mean = sum(counts) / len(counts)
    lines = [f"wire use: {nets} nets, blocks of {args.block} x {args.block} tiles, "
             f"{len(counts)} blocks with wires, mean {mean:.0f}, largest {max(counts)} "
             f"({max(counts) / mean:.2f} of the mean)"]
    for (x, y), count in use.most_common(5):
        lines.append(f"wire use: block x {x * args.block} to {x * args.block + args.block - 1}, "
                     f"y {y * args.block} to {y * args.block + args.block - 1}: {count}")
    lines.append("wire use: map, hundreds of wires per block, row by row")
    for y in range(height):
        lines.append(" ".join(f"{use[(x, y)] // 100:3d}" for x in range(width)))
    Path(args.output).write_text("\n".join(lines) + "\n")
    print("\n".join(lines[:6]))
    return 0


if __name__ == "__main__":
    sys.exit(main())
