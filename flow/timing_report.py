#!/usr/bin/env python3
# nextpnr report reader

import argparse
import json
import re
import sys
from pathlib import Path

REPORT_KEYS = {"critical_paths", "fmax", "utilization", "detailed_net_timings"}
DEVICE_BELS = {"TRELLIS_COMB": 83640, "TRELLIS_FF": 83640, "DP16KD": 208, "MULT18X18D": 156, "TRELLIS_IO": 365}
SHOWN_BELS = ["TRELLIS_COMB", "TRELLIS_FF", "TRELLIS_RAMW", "DP16KD", "MULT18X18D", "TRELLIS_IO",
              "IOLOGIC", "SIOLOGIC", "EHXPLLL", "DCSC", "DCCA", "DELAYF", "ECLKSYNCB", "CLKDIVF"]

# every line after routing must match one of these
NAME = r"'[^']*'"
PATTERNS = [
    ("blank", r"$"),
    ("router", r"Info: Router[12]? time [\d.]+s$"),
    ("checksum", r"Info: Checksum: 0x[0-9a-f]+$"),
    ("path_head", rf"Info: Critical path report for clock {NAME} \((?:pos|neg)edge -> (?:pos|neg)edge\):$"),
    ("xpath_head", rf"Info: Critical path report for cross-domain path {NAME} -> {NAME}:$"),
    ("path_columns", r"Info:\s+type curr\s+total name$"),
    ("path_step", r"Info:\s+(?:clk-to-q|source|routing|logic|setup|hold|clk-skew|clk-to-clk)\s+-?[\d.]+\s+-?[\d.]+ "
                  r"(?:Source|Net) .*$"),
    ("path_sink", r"Info:\s+Sink .*$"),
    ("path_defined", r"Info:\s+Defined in:$"),
    ("path_source", r"Info:\s{20,}\S.*$"),
    ("path_total", r"Info: -?[\d.]+ ns logic, -?[\d.]+ ns routing$"),
    ("fmax", rf"(?:Info|Warning|ERROR): Max frequency for clock\s+{NAME}: ([\d.]+) MHz "
             r"\((PASS|FAIL) at ([\d.]+) MHz\)$"),
    ("max_delay", r"Info: Max delay (.*?)\s*-> (.*?)\s*: ([\d.]+) ns$"),
    ("no_paths", rf"Info: Clock {NAME} has no interior paths$"),
    ("histogram", r"Info: Slack histogram:$"),
    ("legend", r"Info:\s+(?:legend: )?[*+] represents .*$"),
    ("bucket", r"Info: \[\s*-?\d+,\s*-?\d+\) \|[*+ ]*$"),
    ("hold_count", r"Info: (\d+) Hold/min time violations \(showing \d+ worst paths\):$"),
    ("hold_path", rf"(?:ERROR|Warning): Hold/min time violation for (?:clock {NAME}|path {NAME} -> {NAME}):$"),
    ("totals", r"(\d+) warnings?, (\d+) errors?$"),
    ("finished", r"Info: Program finished normally\.$"),
    ("warning", r"Warning: .*$"),
    ("error", r"ERROR: .*$"),
]
COMPILED = [(kind, re.compile(pattern)) for kind, pattern in PATTERNS]


def fail(message):
    print(f"timing_report: FAILED: {message}", file=sys.stderr)
    sys.exit(1)


def read_report(path):
    try:
        report = json.loads(Path(path).read_text())
    except (OSError, ValueError) as error:
        fail(f"cannot read {path}: {error}")
    unknown = set(report) - REPORT_KEYS
    if unknown:
        fail(f"unknown sections in {path}: {sorted(unknown)}")
    for key in ("utilization", "fmax", "critical_paths"):
        if key not in report:
            fail(f"section '{key}' missing from {path}")
    return report


def check_utilization(report, lines, failures):
    utilization = report["utilization"]
    for bel, available in DEVICE_BELS.items():
        entry = utilization.get(bel)
        if entry is None:
            fail(f"utilization of {bel} missing from the report")
        if entry.get("available") != available:
            failures.append(f"{bel}: {entry.get('available')} available, the LFE5U-85F has {available}")
    lines.append("Utilization")
    lines.append(f"  {'bel':<14} {'used':>7} {'available':>10} {'share':>7}")
    for bel in SHOWN_BELS:
        entry = utilization.get(bel)
        if entry is None:
            continue
        share = 100.0 * entry["used"] / entry["available"] if entry["available"] else 0.0
        lines.append(f"  {bel:<14} {entry['used']:>7} {entry['available']:>10} {share:>6.1f}%")
        if entry["used"] > entry["available"]:
            failures.append(f"{bel} over capacity")


def parse_log(path, failures):
    text = Path(path).read_text(errors="replace").splitlines()
    marks = [i for i, line in enumerate(text) if line.strip() == "Info: Routing complete."]
    if not marks:
        fail(f"no 'Routing complete' in {path}: routing did not finish")
    parsed = {"fmax": {}, "max_delay": [], "hold": 0, "hold_paths": [], "warnings": [], "errors": []}
    seen = set()
    for number, line in enumerate(text[marks[-1] + 1:], start=marks[-1] + 2):
        line = line.rstrip()
        for kind, pattern in COMPILED:
            match = pattern.match(line)
            if match:
                break
        else:
            fail(f"unparsed line {number} of {path}: {line!r}")
        seen.add(kind)
        if kind == "fmax":
            clock = re.search(NAME, line).group(0).strip("'")
            parsed["fmax"][clock] = (float(match.group(1)), match.group(2), float(match.group(3)))
        elif kind == "max_delay":
            parsed["max_delay"].append((match.group(1), match.group(2), float(match.group(3))))
        elif kind == "hold_count":
            parsed["hold"] = int(match.group(1))
        elif kind == "hold_path":
            parsed["hold_paths"].append(line.split(":", 1)[1].strip())
        elif kind == "warning":
            parsed["warnings"].append(line)
        elif kind == "error":
            parsed["errors"].append(line)
    for section in ("fmax", "histogram", "finished"):
        if section not in seen:
            fail(f"section '{section}' missing after routing in {path}")
    return parsed


def path_delay(path):
    return sum(step.get("delay", 0.0) for step in path["path"])


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--stage", choices=["pack", "pnr", "ooc"], required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--log", required=True)
    parser.add_argument("--output")
    parser.add_argument("--summary")
    parser.add_argument("--paths", type=int, default=5)
    parser.add_argument("--allow-timing-fail", action="store_true")
    args = parser.parse_args()

    report = read_report(args.report)
    failures, lines = [], []
    check_utilization(report, lines, failures)
    if args.stage == "pack":
        log = Path(args.log).read_text(errors="replace")
        if "Logic utilisation before packing" not in log:
            fail(f"no utilisation section in {args.log}")
        failures += [line for line in log.splitlines() if line.startswith("ERROR")]
        comb = report["utilization"]["TRELLIS_COMB"]
        lines.append(f"pack: {'clean' if not failures else 'FAILED'}, {comb['used']} of {comb['available']} "
                     f"LUT positions used")
        print("\n".join(lines))
        for failure in failures:
            print(f"pack: FAILED: {failure}", file=sys.stderr)
        return 1 if failures else 0

    parsed = parse_log(args.log, failures)
    fmax = report["fmax"]
    if not fmax:
        fail("no clock in the report: the design has no timing constraint")
    if set(fmax) != set(parsed["fmax"]):
        fail(f"clocks differ between report {sorted(fmax)} and log {sorted(parsed['fmax'])}")

    # achieved frequency of every clock
    lines.append("")
    lines.append("Clocks")
    lines.append(f"  {'clock':<44} {'target MHz':>10} {'achieved MHz':>13} {'margin':>8}  result")
    timing_met = True
    clock_rows = {}
    for clock in sorted(fmax):
        achieved, target = fmax[clock]["achieved"], fmax[clock]["constraint"]
        margin = 100.0 * (achieved / target - 1.0)
        met = achieved >= target
        timing_met &= met
        clock_rows[clock] = {"target": target, "achieved": achieved, "met": met}
        lines.append(f"  {clock:<44} {target:>10.2f} {achieved:>13.2f} {margin:>7.1f}%  {'met' if met else 'FAILED'}")
        if not met:
            failures.append(f"clock {clock} reaches {achieved:.2f} MHz against {target:.2f} MHz")

    # hold, which nextpnr lists only when it finds violations
    lines.append("")
    lines.append(f"Hold: {parsed['hold']} violations")
    for entry in parsed["hold_paths"]:
        lines.append(f"  {entry}")
    if parsed["hold"]:
        timing_met = False
        failures.append(f"{parsed['hold']} hold violations")

    # routed delays of the crossings
    if parsed["max_delay"]:
        lines.append("")
        lines.append("Crossings (largest routed delay)")
        for source, sink, delay in parsed["max_delay"]:
            lines.append(f"  {source:<40} -> {sink:<40} {delay:>7.2f} ns")

    # worst paths
    paths = sorted(report["critical_paths"], key=path_delay, reverse=True)[:args.paths]
    lines.append("")
    lines.append("Worst paths")
    for path in paths:
        steps = path["path"]
        start = steps[0]["from"]["cell"] if steps else "?"
        end = steps[-1]["to"]["cell"] if steps else "?"
        lines.append(f"  {path_delay(path):7.2f} ns  {path['from']} -> {path['to']}")
        lines.append(f"             {start} -> {end}")

    if parsed["errors"]:
        lines.append("")
        lines.append("Errors")
        lines += [f"  {line}" for line in parsed["errors"]]
    if parsed["warnings"]:
        lines.append("")
        lines.append(f"Warnings: {len(parsed['warnings'])}")
        lines += [f"  {line}" for line in parsed["warnings"][:20]]

    lines.append("")
    lines.append(f"Timing {'met' if timing_met else 'NOT met'}" +
                 (" (run with --timing-allow-fail, exploratory only)" if args.allow_timing_fail else ""))
    text = "\n".join(lines)
    print(text)
    if args.output:
        Path(args.output).write_text(text + "\n")
    if args.summary:
        summary = {"timing_met": timing_met, "hold_violations": parsed["hold"], "clocks": clock_rows,
                   "allow_timing_fail": args.allow_timing_fail,
                   "utilization": {bel: report["utilization"].get(bel) for bel in SHOWN_BELS}}
        Path(args.summary).write_text(json.dumps(summary, indent=1) + "\n")

    failures += [line for line in parsed["errors"] if "Max frequency" not in line and "Hold/min" not in line]
    misses = [f for f in failures if f.startswith(("clock ", f"{parsed['hold']} hold"))]
    if args.allow_timing_fail:
        failures = [f for f in failures if f not in misses]
    for failure in failures:
        print(f"{args.stage}: FAILED: {failure}", file=sys.stderr)

    # A run that only misses timing exits with 3, so that a release can report the miss in its
    # seed table and still count every other check of the seed.
    if failures and failures == misses:
        return 3
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
