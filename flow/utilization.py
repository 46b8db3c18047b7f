#!/usr/bin/env python3
# Synthesis utilization by unit

import argparse
import csv
import fnmatch
import json
import sys
from pathlib import Path

DEVICE = {"LUT": 83640, "FF": 83640, "EBR": 208, "MULT": 156}

# generic cells that may remain after synth_ecp5 without harm (nextpnr takes the
# tristate buffers on top-level ports into the I/O cells)
HARMLESS = {"$scopeinfo", "$_TBUF_"}


def resources(types):
    return {
        "LUT": types.get("LUT4", 0) + 2 * types.get("CCU2C", 0) + 6 * types.get("TRELLIS_DPR16X4", 0),
        "FF": types.get("TRELLIS_FF", 0),
        "EBR": types.get("DP16KD", 0),
        "MULT": types.get("MULT18X18D", 0),
    }


def load(path):
    try:
        data = json.loads(Path(path).read_text())
        return data["modules"], data["design"]
    except (OSError, ValueError, KeyError) as error:
        sys.exit(f"utilization: cannot read {path}: {error}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--hierarchy")
    parser.add_argument("--flat")
    parser.add_argument("--units", required=True)
    parser.add_argument("--top")
    parser.add_argument("--output")
    parser.add_argument("--patterns", action="store_true", help="print the module patterns of the units")
    args = parser.parse_args()

    if args.patterns:
        with open(args.units, newline="") as handle:
            print(" ".join(pattern for row in csv.DictReader(handle) for pattern in row["modules"].split()))
        return 0

    modules, _ = load(args.hierarchy)
    _, flat = load(args.flat)
    with open(args.units, newline="") as handle:
        units = list(csv.DictReader(handle))
    for row in units:
        if set(row) != {"unit", "modules", "lut", "ebr", "mult"}:
            sys.exit(f"utilization: malformed row in {args.units}: {row}")

    failures = []
    leftovers = {t: n for t, n in flat["num_cells_by_type"].items() if t.startswith("$") and t not in HARMLESS}
    if leftovers:
        failures.append(f"unmapped generic cells in the netlist: {leftovers}")

    # attribute every kept module to a unit, walking up its instance path
    by_path = {}
    for name, stats in modules.items():
        name = name.lstrip("\\")
        path = name.split("$", 1)[1] if "$" in name else name
        by_path[path] = (name, stats["num_cells_by_type"])

    def unit_of(path):
        while path:
            name, _ = by_path.get(path, (None, None))
            if name is not None:
                for row in units:
                    if any(fnmatch.fnmatchcase(name, pattern) for pattern in row["modules"].split()):
                        return row["unit"]
            path = path.rpartition(".")[0]
        return "top-level glue and unassigned"

    totals = {}
    instances = {}
    for path, (name, types) in by_path.items():
        unit = unit_of(path) if path != args.top else "top-level glue and unassigned"
        used = resources({t: n for t, n in types.items() if not t.startswith("$") and t in
                          ("LUT4", "CCU2C", "TRELLIS_DPR16X4", "TRELLIS_FF", "DP16KD", "MULT18X18D")})
        slot = totals.setdefault(unit, dict.fromkeys(DEVICE, 0))
        for key in DEVICE:
            slot[key] += used[key]
        instances.setdefault(unit, []).append(path)

    # print the comparison with the architecture's estimates
    lines = ["LUT counts LUT4 + 2 per CCU2C + 6 per TRELLIS_DPR16X4."]
    header = f"{'unit':<58} {'LUT':>7} {'est':>7} {'FF':>7} {'EBR':>5} {'est':>5} {'MULT':>5} {'est':>5}  status"
    lines.append(header)
    lines.append("-" * len(header))
    for row in units + [{"unit": "top-level glue and unassigned", "lut": "", "ebr": "", "mult": ""}]:
        used = totals.get(row["unit"])
        if used is None:
            lines.append(f"{row['unit'][:58]:<58} {'-':>7} {row['lut']:>7} {'-':>7} {'-':>5} {row['ebr']:>5} "
                         f"{'-':>5} {row['mult']:>5}  not built")
            continue
        status = "within estimate"
        if row["lut"]:
            over = [key for key, column in (("LUT", "lut"), ("EBR", "ebr"), ("MULT", "mult"))
                    if used[key] > int(row[column])]
            if over:
                status = "over estimate: " + ", ".join(over)
        else:
            status = ""
        lines.append(f"{row['unit'][:58]:<58} {used['LUT']:>7} {row['lut']:>7} {used['FF']:>7} {used['EBR']:>5} "
                     f"{row['ebr']:>5} {used['MULT']:>5} {row['mult']:>5}  {status}")

    flat_used = resources(flat["num_cells_by_type"])
    lines.append("-" * len(header))
    lines.append(f"{'flattened netlist':<58} {flat_used['LUT']:>7} {'':>7} {flat_used['FF']:>7} "
                 f"{flat_used['EBR']:>5} {'':>5} {flat_used['MULT']:>5}")
    lines.append(f"{'device (LFE5U-85F)':<58} {DEVICE['LUT']:>7} {'':>7} {DEVICE['FF']:>7} "
                 f"{DEVICE['EBR']:>5} {'':>5} {DEVICE['MULT']:>5}")
    for key, limit in DEVICE.items():
        if flat_used[key] > limit:
            failures.append(f"{key} use {flat_used[key]} exceeds the device's {limit}")

    cells = flat["num_cells_by_type"]
    lines.append("cells: " + ", ".join(f"{name} {cells.get(name, 0)}" for name in
                                       ("LUT4", "CCU2C", "TRELLIS_DPR16X4", "TRELLIS_FF", "DP16KD", "MULT18X18D")))
    lines.append(f"utilization: {flat_used['LUT']} LUT, {flat_used['FF']} FF, {flat_used['EBR']} EBR, "
                 f"{flat_used['MULT']} MULT in the flattened netlist")
    text = "\n".join(lines)
    print(text)
    if args.output:
        Path(args.output).write_text(text + "\n")
    for failure in failures:
        print(f"utilization: FAILED: {failure}", file=sys.stderr)
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
