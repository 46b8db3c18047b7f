#!/usr/bin/env python3
# Placement picture by unit

import argparse
import json
import re
import subprocess
import sys
from collections import Counter, defaultdict
from pathlib import Path

PALETTE = ["#1f77b4", "#ff7f0e", "#2ca02c", "#d62728", "#9467bd", "#8c564b", "#e377c2", "#7f7f7f",
           "#bcbd22", "#17becf", "#393b79", "#637939", "#8c6d31", "#843c39", "#7b4173", "#3182bd",
           "#e6550d", "#31a354", "#756bb1", "#636363"]
BEL = re.compile(r"X(\d+)/Y(\d+)/(\w+)")
TILE = 6


def instance_paths(hierarchy, top, depth):
    modules = json.loads(Path(hierarchy).read_text())["modules"]
    paths = set()
    for name in modules:
        if "$" in name:
            path = name.split("$", 1)[1]
            parts = path.split(".")
            if parts[0] == top and 1 < len(parts) <= depth + 1:
                paths.add(".".join(parts[1:]))
    return sorted(paths, key=len, reverse=True)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--design", required=True)
    parser.add_argument("--hierarchy", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--output", required=True)
    parser.add_argument("--depth", type=int, default=3)
    parser.add_argument("--width", type=int, default=900)
    args = parser.parse_args()

    design = json.loads(Path(args.design).read_text())
    cells = next(iter(design["modules"].values()))["cells"]
    prefixes = instance_paths(args.hierarchy, args.top, args.depth)

    # count cells of each unit on every tile
    tiles = defaultdict(Counter)
    width = height = 0
    for name, cell in cells.items():
        match = BEL.match(cell.get("attributes", {}).get("NEXTPNR_BEL", ""))
        if not match:
            continue
        x, y = int(match.group(1)), int(match.group(2))
        width, height = max(width, x + 1), max(height, y + 1)
        group = next((p for p in prefixes if name.startswith(p + ".")), "top level")
        tiles[(x, y)][group] += 1
    if not tiles:
        sys.exit("placement_picture: no placed cell in the design")

    totals = Counter()
    for counter in tiles.values():
        totals.update(counter)
    # name the largest units and draw the rest as one group
    named = [group for group, _ in totals.most_common(10)]
    for counter in tiles.values():
        for group in [g for g in counter if g not in named]:
            counter["other"] += counter.pop(group)
    totals = Counter()
    for counter in tiles.values():
        totals.update(counter)
    groups = [group for group, _ in totals.most_common()]
    colour = {group: PALETTE[i % len(PALETTE)] for i, group in enumerate(groups)}

    # draw one square per tile in the colour of its main unit
    legend_width = 340
    svg = [f'<svg xmlns="http://www.w3.org/2000/svg" width="{width * TILE + legend_width}" '
           f'height="{max(height * TILE, 20 * len(groups) + 20)}">',
           f'<rect width="100%" height="100%" fill="white"/>',
           f'<rect width="{width * TILE}" height="{height * TILE}" fill="#eeeeee"/>']
    for (x, y), counter in tiles.items():
        group = counter.most_common(1)[0][0]
        svg.append(f'<rect x="{x * TILE}" y="{y * TILE}" width="{TILE - 1}" height="{TILE - 1}" '
                   f'fill="{colour[group]}"/>')
    for i, group in enumerate(groups):
        y = 14 + 20 * i
        svg.append(f'<rect x="{width * TILE + 10}" y="{y - 10}" width="12" height="12" fill="{colour[group]}"/>')
        svg.append(f'<text x="{width * TILE + 28}" y="{y}" font-family="DejaVu Sans" font-size="12">'
                   f'{group} ({totals[group]})</text>')
    svg.append("</svg>")

    vector = Path(args.output).with_suffix(".svg")
    vector.write_text("\n".join(svg) + "\n")
    subprocess.run(["rsvg-convert", "-w", str(args.width), str(vector), "-o", args.output], check=True)
    print(f"placement: {len(tiles)} tiles used, picture in {args.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
