#!/usr/bin/env python3
# Line coverage of the RTL

import argparse
import re
import sys
from pathlib import Path


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--info", required=True)
    parser.add_argument("--files", required=True)
    parser.add_argument("--threshold", type=float, required=True)
    args = parser.parse_args()

    wanted = {str(Path(line.split("//")[0].strip()).resolve())
              for line in Path(args.files).read_text().splitlines() if line.split("//")[0].strip()}
    found, hit = {}, {}
    current = None
    for line in Path(args.info).read_text().splitlines():
        if line.startswith("SF:"):
            current = str(Path(line[3:]).resolve())
            found.setdefault(current, 0)
            hit.setdefault(current, 0)
        elif line.startswith("DA:") and current:
            count = int(line[3:].split(",")[1])
            found[current] += 1
            hit[current] += count > 0
    if not found:
        sys.exit(f"coverage: FAILED, no line data in {args.info}")

    # report every RTL file, including those the testbench never reached
    total_found = total_hit = 0
    print(f"{'file':<60} {'lines':>7} {'hit':>7} {'cover':>7}")
    for path in sorted(wanted):
        lines, covered = found.get(path, 0), hit.get(path, 0)
        total_found += lines
        total_hit += covered
        share = 100.0 * covered / lines if lines else 0.0
        name = str(Path(path).relative_to(Path.cwd().resolve())) if path.startswith(str(Path.cwd().resolve())) else path
        print(f"{name:<60} {lines:>7} {covered:>7} {share:>6.1f}%" + ("" if lines else "  no data"))
    share = 100.0 * total_hit / total_found if total_found else 0.0
    missing = [p for p in wanted if p not in found and re.search(r"^\s*module\b", Path(p).read_text(), re.M)]
    print(f"coverage: {share:.1f}% of {total_found} RTL lines, threshold {args.threshold:.0f}%")
    if missing:
        print(f"coverage: FAILED, {len(missing)} RTL files have no coverage data")
        return 1
    return 0 if share >= args.threshold else 1


if __name__ == "__main__":
    sys.exit(main())
