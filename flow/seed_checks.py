#!/usr/bin/env python3
# Checks of every place-and-route seed for a release

import argparse
import sys
from pathlib import Path

CHECKS = ("floorplan", "timing", "place_and_route", "io_cells", "dac_skew", "placement_picture", "wire_use")


def read_checks(path):
    """Results by check name, or a reason why the record cannot be used."""
    if not path.is_file():
        return None, f"no check record {path}"
    results = {}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        fields = line.split()
        if len(fields) != 2 or fields[0] not in CHECKS or fields[1] not in ("passed", "missed", "failed"):
            return None, f"unparsed line {number} of {path}: {line!r}"
        if fields[0] in results:
            return None, f"{fields[0]} recorded twice in {path}"
        if fields[1] == "missed" and fields[0] != "timing":
            return None, f"{fields[0]} recorded as missed in {path}"
        results[fields[0]] = fields[1]
    return results, ""


def seed_lines(build, seed, status_folder):
    folder = Path(build) / "pnr" / f"seed{seed}"
    results, problem = read_checks(folder / "checks.txt")
    lines = []
    for check in CHECKS:
        if results is None:
            lines.append((check, "failed", problem))
        elif check not in results:
            lines.append((check, "failed", "not recorded, the stage stopped before it"))
        elif results[check] == "missed":
            lines.append((check, "passed", "report read, timing missed (seed table)"))
        else:
            lines.append((check, results[check], ""))

    # the stage status must agree with its checks
    if status_folder:
        path = Path(status_folder) / f"pnr_seed{seed}.status"
        status = path.read_text().strip() if path.is_file() else "missing"
        missed = results is not None and results.get("timing") == "missed"
        clean = results is not None and all(results.get(check) == "passed" for check in CHECKS)
        if status == "0" and clean or status not in ("0", "missing") and not clean:
            lines.append(("stage", "passed", f"status {status}"))
        elif status == "missing":
            lines.append(("stage", "failed", "no exit status, the stage did not end"))
        else:
            reason = "every check passed" if clean else "timing missed" if missed else "a check failed"
            lines.append(("stage", "failed", f"status {status} although {reason}"))
    return lines


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--build", required=True)
    parser.add_argument("--seeds", nargs="+", required=True)
    parser.add_argument("--status", help="folder of the release's stage status files")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    rows, failed = [], 0
    for seed in args.seeds:
        for check, result, note in seed_lines(args.build, seed, args.status):
            failed += result != "passed"
            rows.append(f"seed{seed} {check} {result}" + (f" ({note})" if note else ""))
            print(f"seed checks: {rows[-1]}")
    Path(args.output).write_text("\n".join(rows) + "\n")
    print(f"seed checks: {len(rows) - failed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
