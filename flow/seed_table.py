#!/usr/bin/env python3
# Seed comparison for a release

import argparse
import json
import re
import sys
from pathlib import Path


def routing_minutes(folder):
    log = folder / "nextpnr.log"
    if not log.is_file():
        return None
    match = re.search(r"Router1 time ([0-9.]+)s", log.read_text())
    return float(match.group(1)) / 60 if match else None


def stage_minutes(folder):
    # a passed stage leaves its time in the stamp, a failed one only in the release log
    stamp = folder / "stamp"
    if stamp.is_file():
        match = re.search(r" ([0-9]+)s\s*$", stamp.read_text())
        return int(match.group(1)) / 60 if match else None
    log = folder.parent.parent / "release" / f"pnr_{folder.name}.log"
    if log.is_file():
        match = re.search(r"FAILED after ([0-9]+) s", log.read_text())
        return int(match.group(1)) / 60 if match else None
    return None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--build", required=True)
    parser.add_argument("--committed", required=True)
    parser.add_argument("--seeds", nargs="+", required=True)
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    rows, met = [], {}
    clocks = set()
    summaries = {}
    for seed in args.seeds:
        path = Path(args.build) / "pnr" / f"seed{seed}" / "summary.json"
        summaries[seed] = json.loads(path.read_text()) if path.is_file() else None
        if summaries[seed]:
            clocks |= set(summaries[seed]["clocks"])
    clocks = sorted(clocks)

    # one column per seed, one row per clock
    header = f"{'clock (achieved MHz)':<44}" + "".join(f"{'seed ' + s + ('*' if s == args.committed else ''):>12}"
                                                       for s in args.seeds)
    rows.append(header)
    for clock in clocks:
        cells = []
        for seed in args.seeds:
            entry = (summaries[seed] or {}).get("clocks", {}).get(clock)
            cells.append(f"{entry['achieved']:>11.1f}{'' if entry['met'] else '!'}" if entry else f"{'-':>12}")
        rows.append(f"{clock:<44}" + "".join(cells))
    holds = "".join(f"{(str(s['hold_violations']) if s else '-'):>12}" for s in summaries.values())
    rows.append(f"{'hold violations':<44}" + holds)
    for seed, summary in summaries.items():
        met[seed] = bool(summary) and summary["timing_met"] and not summary["allow_timing_fail"]
    rows.append(f"{'timing met':<44}" + "".join(f"{('yes' if met[s] else 'no'):>12}" for s in args.seeds))

    # utilization and run time of each seed
    for kind in ("TRELLIS_COMB", "TRELLIS_FF", "DP16KD", "MULT18X18D"):
        cells = []
        for seed in args.seeds:
            entry = ((summaries[seed] or {}).get("utilization") or {}).get(kind)
            cells.append(f"{entry['used']:>12}" if entry else f"{'-':>12}")
        rows.append(f"{kind + ' used':<44}" + "".join(cells))
    for label, reader in (("routing (min)", routing_minutes), ("place and route (min)", stage_minutes)):
        cells = []
        for seed in args.seeds:
            minutes = reader(Path(args.build) / "pnr" / f"seed{seed}")
            cells.append(f"{minutes:>12.1f}" if minutes is not None else f"{'-':>12}")
        rows.append(f"{label:<44}" + "".join(cells))
    rows.append("* committed seed, ! below target")

    others = [s for s in args.seeds if s != args.committed and met[s]]
    missing = [s for s in args.seeds if not summaries[s]]
    verdict = met[args.committed] and bool(others) and not missing
    if missing:
        rows.append(f"release timing: FAILED, no place-and-route summary for seed {', '.join(missing)}")
    rows.append(f"release timing: {'met' if verdict else 'NOT met'} "
                f"(committed seed {'met' if met[args.committed] else 'missed'}, {len(others)} of "
                f"{len(args.seeds) - 1} other seeds met)")
    text = "\n".join(rows)
    print(text)
    Path(args.output).write_text(text + "\n")
    return 0 if verdict else 1


if __name__ == "__main__":
    sys.exit(main())
