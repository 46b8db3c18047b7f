#!/usr/bin/env python3
# Line coverage of the RTL

import argparse
import json
import os
import re
import subprocess
import sys
import time
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
CASES = ROOT / "tests" / "cases"
SUMMARY = re.compile(r"^(\d+) passed, (\d+) failed\s*$")
PASS_CHECKS = ("first pass ran", "second pass ran", "single pass ran")

# Only code that never reaches the netlist is left out of the count, and every line left out is
# listed in the report with the reason below.
EXCLUDE_REGION = "simulation-only block (`ifndef SYNTHESIS or the `else of `ifdef SYNTHESIS)"
EXCLUDE_TRANSLATE = "between synthesis translate_off and translate_on"
EXCLUDE_MESSAGE = "simulation message ($display, $error and the like), dropped by synthesis"
MESSAGE = re.compile(r"\$(display|write|strobe|monitor|info|warning|error|fatal|stop|finish)\b")


def log(text):
    print(f"coverage: {text}", flush=True)


def read_list(path):
    files = []
    for line in Path(path).read_text().splitlines():
        line = line.split("//", 1)[0].strip()
        if line and not line.startswith(("+", "-")):
            files.append(line)
    return files


def read_cases(path):
    cases = []
    for number, raw in enumerate(Path(path).read_text().splitlines(), 1):
        fields = raw.split("#")[0].split()
        if not fields:
            continue
        if len(fields) != 2 or fields[0] not in ("short", "long", "rates", "release"):
            raise SystemExit(f"coverage: FAILED, cannot read {path}:{number}: {raw}")
        # full-size cases run only for a release, outside the coverage build
        if fields[0] != "release":
            cases.append(fields[1])
    if not cases:
        raise SystemExit(f"coverage: FAILED, no case listed in {path}")
    return cases


def describe(name):
    path = CASES / f"tb_{name}.json"
    return json.loads(path.read_text()) if path.is_file() else {}


def case_folders(name):
    # a case with variants runs each in its own folder
    description = describe(name)
    variants = description.get("variants")
    if variants:
        return [f"{name}_{number}" for number in range(len(variants))]
    # and a case of several power-ups each power-up
    runs = description.get("runs")
    if runs:
        return [f"{name}_{number}" for number in range(len(runs))]
    return [name]


def case_passes(name):
    return (2,) if describe(name).get("single_pass") else (1, 2)


def case_weight(name):
    description = describe(name)
    samples = description.get("samples")
    if samples is None and description.get("runs"):
        samples = sum(run.get("samples", 0) for run in description["runs"])
    if samples is None and (CASES / f"{description.get('model_case')}.json").is_file():
        samples = json.loads((CASES / f"{description['model_case']}.json").read_text())["samples"]
    return (samples or 0) * len(description.get("variants", [None]))


def excluded_lines(path):
    reasons = {}
    branches = []
    translate_off = False
    for number, text in enumerate(Path(path).read_text().splitlines(), 1):
        code = text.split("//", 1)[0].strip()

        # track `ifdef SYNTHESIS branches, which hold no coverage point themselves
        directive = re.match(r"`(ifdef|ifndef|elsif|else|endif)\b\s*(\w*)", code)
        if directive:
            kind, name = directive.groups()
            if kind in ("ifdef", "ifndef"):
                branches.append([kind == "ifndef", name == "SYNTHESIS"])
            elif kind in ("else", "elsif") and branches:
                branches[-1][0] = not branches[-1][0]
            elif kind == "endif" and branches:
                branches.pop()
            continue

        if re.search(r"(synthesis|pragma)\s+translate_off", text):
            translate_off = True
        if translate_off:
            reasons[number] = EXCLUDE_TRANSLATE
            translate_off = not re.search(r"(synthesis|pragma)\s+translate_on", text)
        elif any(simulation and synthesis for simulation, synthesis in branches):
            reasons[number] = EXCLUDE_REGION
        elif MESSAGE.search(code):
            reasons[number] = EXCLUDE_MESSAGE
    return reasons


def read_info(path):
    lines = {}
    current = None
    for text in Path(path).read_text().splitlines():
        if text.startswith("SF:"):
            current = str((ROOT / text[3:]).resolve())
            lines.setdefault(current, {})
        elif text.startswith("DA:") and current:
            number, count = text[3:].split(",")[:2]
            lines[current][int(number)] = max(lines[current].get(int(number), 0), int(count))
    return lines


def line_set(first, text):
    numbers = {first}
    for part in filter(None, text.split(",")):
        low, _, high = part.partition("-")
        numbers.update(range(int(low), int(high or low) + 1))
    return numbers


def read_points(path):
    # points of one source block merged over instances, keyed by file, line, column and kind
    points = {}
    for text in Path(path).read_text(errors="replace").splitlines():
        if not text.startswith("C '"):
            continue
        body, _, count = text[3:].rpartition("' ")
        fields = dict(item.split("\x02", 1) for item in body.split("\x01") if "\x02" in item)
        kind, _, module = fields.get("page", "").partition("/")
        if kind not in ("v_line", "v_branch") or "f" not in fields:
            continue
        first = int(fields.get("l", 0))
        key = (str((ROOT / fields["f"]).resolve()), first, fields.get("n", ""), fields.get("o", ""))
        entry = points.setdefault(key, {"count": 0, "lines": line_set(first, fields.get("S", "")),
                                        "module": module.split("__")[0], "kind": fields.get("o", "")})
        entry["count"] += int(count)
    return points


def spans(numbers):
    ranges = []
    for number in sorted(numbers):
        if ranges and number == ranges[-1][1] + 1:
            ranges[-1][1] = number
        else:
            ranges.append([number, number])
    return ", ".join(f"{low}" if low == high else f"{low}-{high}" for low, high in ranges)


def run_cases(cases, build, jobs, logs):
    sys.path.insert(0, str(ROOT / "tb" / "top"))
    import run as top_run

    # build once before the cases share it
    log("building the simulator with line coverage")
    try:
        top_run.build(str(build), coverage=True)
    except SystemExit as error:
        log(f"FAILED, the simulator did not build ({error})")
        return None

    for name in cases:
        for folder in case_folders(name):
            for stale in (build / folder).glob("coverage*.dat"):
                stale.unlink()

    def one(name):
        started = time.time()
        log(f"case {name} started")
        log_path = logs / f"{name}.log"
        with open(log_path, "w") as handle:
            status = subprocess.run([sys.executable, str(ROOT / "tb" / "top" / "run.py"), name, "--coverage",
                                     "--build", str(build)], cwd=ROOT, stdout=handle, stderr=subprocess.STDOUT).returncode
        text = log_path.read_text(errors="replace").splitlines()
        closing = next((SUMMARY.match(line.strip()) for line in reversed(text) if SUMMARY.match(line.strip())), None)
        passes = [line for line in text if any(line.endswith(f": {check}") for check in PASS_CHECKS)]
        failed_passes = [line for line in passes if "FAIL:" in line]
        result = {"name": name, "status": status, "seconds": time.time() - started, "log": str(log_path),
                  "passed": int(closing.group(1)) if closing else None,
                  "failed": int(closing.group(2)) if closing else None,
                  "ran": bool(closing is not None and passes and not failed_passes),
                  "misses": [line.split("FAIL: ", 1)[1] for line in text if "tb_top: FAIL: " in line]}
        if result["ran"]:
            log(f"case {name} ran in {result['seconds']:.0f} s, {result['passed']} passed, {result['failed']} failed")
        else:
            log(f"case {name} did not run to its end (exit {status}, see {os.path.relpath(log_path)})")
        return result

    order = sorted(cases, key=case_weight, reverse=True)
    log(f"{len(order)} cases, {jobs} at a time")
    with ThreadPoolExecutor(max_workers=jobs) as pool:
        results = {result["name"]: result for result in pool.map(one, order)}
    return [results[name] for name in cases]


def merge(data, build):
    merged, info = build / "merged.dat", build / "coverage.info"
    for command in (["verilator_coverage", "--write", str(merged)] + [str(path) for path in data],
                    ["verilator_coverage", "--write-info", str(info), str(merged)]):
        result = subprocess.run(command, capture_output=True, text=True)
        if result.returncode != 0:
            log(f"FAILED, {' '.join(command[:3])} exited {result.returncode}: {result.stderr.strip()[-500:]}")
            return None, None
    return merged, info


def collect(args, build, failures):
    logs = build / "logs"
    logs.mkdir(parents=True, exist_ok=True)
    cases = read_cases(args.cases)

    # run every case with coverage
    results = []
    if not args.report_only:
        results = run_cases(cases, build, max(1, min(args.jobs, 3)), logs)
        if results is None:
            return None, None, []
        (build / "cases.json").write_text(json.dumps(results, indent=1))
    elif (build / "cases.json").exists():
        results = json.loads((build / "cases.json").read_text())
        log(f"reporting the last run of {len(results)} cases in {os.path.relpath(build)}")
    else:
        failures.append(f"no earlier run in {os.path.relpath(build)}")
    for result in results:
        if not result["ran"]:
            failures.append(f"case {result['name']} did not run to its end")

    # collect one file per pass of every case
    data = []
    for name in cases:
        for folder in case_folders(name):
            for number in case_passes(name):
                path = build / folder / f"coverage{number}.dat"
                if path.is_file() and path.stat().st_size:
                    data.append(path)
                else:
                    failures.append(f"no coverage data {path.relative_to(build)}")
    if not data:
        log("FAILED, no coverage data at all")
        return None, None, results
    log(f"merging {len(data)} coverage files of {len(cases)} cases")
    merged, info = merge(data, build)
    return merged, info, results


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--cases", default=str(ROOT / "tb" / "top" / "cases.txt"))
    parser.add_argument("--files", default=str(ROOT / "flow" / "rtl_files.f"))
    parser.add_argument("--threshold", type=float, required=True)
    parser.add_argument("--build", default=str(ROOT / "build" / "coverage"))
    parser.add_argument("--jobs", type=int, default=3, help="cases at a time, at most 3")
    parser.add_argument("--report-only", action="store_true", help="merge and report the data of the last run")
    parser.add_argument("--info", help="report this line-coverage file alone, without running or merging")
    parser.add_argument("--data", help="merged coverage data that goes with --info, for the uncovered blocks")
    args = parser.parse_args()

    failures = []
    started = time.time()
    if args.info:
        build = Path(args.info).absolute().parent
        info, merged, results = Path(args.info), Path(args.data) if args.data else None, []
    else:
        build = Path(args.build).absolute()
        merged, info, results = collect(args, build, failures)
        if info is None:
            for failure in failures:
                log(f"FAILED, {failure}")
            return 1

    # count lines per RTL file
    counts = read_info(info)
    points = read_points(merged) if merged else {}
    wanted = read_list(args.files)
    rows, excluded, uncovered = [], [], {}
    total_lines = total_hit = 0
    for name in wanted:
        path = str((ROOT / name).resolve())
        if path not in counts:
            code = re.sub(r"//.*", "", re.sub(r"/\*.*?\*/", "", Path(path).read_text(), flags=re.S))
            if not re.search(r"^\s*module\b", code, re.M):
                rows.append((name, 0, 0, "package"))
            elif re.search(r"\b(always|always_ff|always_comb|always_latch|initial|function|task)\b|\?", code):
                failures.append(f"{name} has no coverage record")
                rows.append((name, 0, 0, None))
            else:
                rows.append((name, 0, 0, "structural"))
            continue
        reasons = excluded_lines(path)
        lines = {}
        for number, count in sorted(counts[path].items()):
            if number in reasons:
                excluded.append((name, number, count, reasons[number]))
            else:
                lines[number] = count
        hit = sum(1 for count in lines.values() if count)
        rows.append((name, len(lines), hit, ""))
        total_lines += len(lines)
        total_hit += hit
        missed = {number for number, count in lines.items() if not count}
        if missed:
            uncovered[name] = (path, missed)
    share = 100.0 * total_hit / total_lines if total_lines else 0.0

    # per-file table
    table = [f"{'file':<44} {'lines':>6} {'hit':>6} {'percent':>8}"]
    for name, lines, hit, note in rows:
        if note is None:
            table.append(f"{name:<44} {'':>6} {'':>6} {'':>8}  no coverage record")
        elif note == "package":
            table.append(f"{name:<44} {0:>6} {0:>6} {'':>8}  package, Verilator counts no line of it")
        elif note == "structural":
            table.append(f"{name:<44} {0:>6} {0:>6} {'':>8}  no coverable line (instances and assigns)")
        else:
            table.append(f"{name:<44} {lines:>6} {hit:>6} {100.0 * hit / lines if lines else 100.0:>7.1f}%")
    table.append(f"{'total':<44} {total_lines:>6} {total_hit:>6} {share:>7.1f}%")

    # uncovered lines by file and innermost block
    listing = []
    unhit = {}
    for key, entry in points.items():
        if not entry["count"]:
            unhit.setdefault(key[0], []).append((len(entry["lines"]), key))
    for name, (path, missed) in uncovered.items():
        source = Path(path).read_text().splitlines()
        listing.append(f"{name}: {len(missed)} lines")
        blocks = {}
        for number in sorted(missed):
            owners = [(size, key) for size, key in unhit.get(path, []) if number in points[key]["lines"]]
            owner = min(owners)[1] if owners else (path, number, "", "")
            blocks.setdefault(owner, set()).add(number)
        for key in sorted(blocks, key=lambda k: min(blocks[k])):
            entry = points.get(key, {"module": "?", "kind": "line"})
            text = source[key[1] - 1].strip() if 0 < key[1] <= len(source) else ""
            listing.append(f"  {spans(blocks[key]):<16} {entry['module']}, {entry['kind'] or 'line'} at {key[1]}: "
                           f"{text[:70]}")

    # excluded lines and their reasons
    exclusions = [f"{name}:{number} ({'hit' if count else 'not hit'}): {reason}"
                  for name, number, count, reason in excluded]

    # cases with failing checks still give their coverage
    misses = [f"{result['name']}: {result['failed']} of {result['passed'] + result['failed']} checks failed: "
              + "; ".join(result["misses"][:3]) for result in results if result["ran"] and result["failed"]]

    report = ["Line coverage of the RTL from the top-level cases", ""]
    report += [f"cases: {', '.join(result['name'] for result in results)}", ""]
    report += ["case                 seconds  passed  failed"]
    report += [f"{r['name']:<20} {r['seconds']:>7.0f} {r['passed'] if r['passed'] is not None else '-':>7} "
               f"{r['failed'] if r['failed'] is not None else '-':>7}" + ("" if r["ran"] else "  did not run")
               for r in results]
    report += ["", *table, "", "cases with failing checks (their coverage is counted):"]
    report += [f"  {line}" for line in misses] or ["  none"]
    report += ["", f"lines left out of the count: {len(exclusions)}"] + [f"  {line}" for line in exclusions]
    (build / "coverage.txt").write_text("\n".join(report) + "\n")
    (build / "uncovered.txt").write_text("\n".join(listing) + "\n")

    print("\n".join(table))
    for line in misses:
        log(f"case with failing checks, coverage counted: {line}")
    log(f"{len(exclusions)} lines left out of the count, listed in {os.path.relpath(build / 'coverage.txt')}")
    log(f"uncovered lines by file and block in {os.path.relpath(build / 'uncovered.txt')}")
    log(f"{share:.1f}% of {total_lines} RTL lines hit, threshold {args.threshold:.0f}%, "
        f"{time.time() - started:.0f} s")
    if share < args.threshold:
        failures.append(f"{share:.1f}% is below the threshold of {args.threshold:.0f}%")
    for failure in failures:
        log(f"FAILED, {failure}")
    log("passed" if not failures else f"FAILED, {len(failures)} of the checks above")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
