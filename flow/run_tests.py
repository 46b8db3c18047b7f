#!/usr/bin/env python3
# Unit and top-level testbench runner

import argparse
import os
import re
import subprocess
import sys
import time
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

SUMMARY = re.compile(r"^(?:\w+: )?(\d+) passed, (\d+) failed(?:, \d+ skipped)?\s*$")
SHARED_INPUTS = ["rtl", "sim", "model", "tests", "tools", "flow/rtl_files.f", "flow/sim_files.f", "flow/run_tests.py"]
TOOLS = ["verilator --version", "iverilog -V 2>&1 | head -1", "python3 --version"]

# Seed of the random initial values in CI, the one the top-level cases were first run with
CI_SEED = 5


def closing_counts(text):
    for line in reversed(text.splitlines()):
        match = SUMMARY.match(line.strip())
        if match:
            return int(match.group(1)), int(match.group(2))
    return None


def run_one(stage, script, arguments, inputs, build, extra_env):
    work = Path(build) / stage / "work"
    environment = dict(os.environ, BUILD_DIR=str(work), **extra_env)
    command = [sys.executable, "flow/stamp.py", "--stage", stage, "--build", build,
               "--input", *[name for name in inputs if Path(name).exists()]]
    for tool in TOOLS:
        command += ["--tool", tool]
    command += ["--", sys.executable, "flow/run_tests.py", "check", "--", "bash", script, *arguments]
    start = time.monotonic()
    result = subprocess.run(command, env=environment, capture_output=True, text=True)
    return stage, result.returncode, result.stdout + result.stderr, time.monotonic() - start


def check(command):
    # run one testbench and insist on its closing line
    process = subprocess.Popen(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True, bufsize=1)
    lines = []
    for line in process.stdout:
        sys.stdout.write(line)
        sys.stdout.flush()
        lines.append(line)
    returncode = process.wait()
    counts = closing_counts("".join(lines))
    if counts is None:
        print("check: FAILED, no closing 'N passed, N failed' line")
        return 1
    passed, failed = counts
    if returncode != 0 or failed or not passed:
        print(f"check: FAILED (exit {returncode}, {passed} passed, {failed} failed)")
        return returncode or 1
    return 0


def main():
    if sys.argv[1:2] == ["check"]:
        command = sys.argv[2:]
        return check(command[1:] if command[:1] == ["--"] else command)

    parser = argparse.ArgumentParser()
    parser.add_argument("kind", choices=["unit", "top"])
    parser.add_argument("--folder")
    parser.add_argument("--set", choices=["short", "long", "rates", "release"])
    parser.add_argument("--jobs", type=int, default=1)
    parser.add_argument("--only", nargs="*", default=None)
    parser.add_argument("--build", default=os.environ.get("BUILD", "build"))
    parser.add_argument("--seed", type=int, default=int(os.environ.get("RANDOM_SEED") or CI_SEED),
                        help="seed of the random initial values in Verilator")
    args = parser.parse_args()

    folder = Path(args.folder)
    jobs = []
    missing_scripts = 0
    extra_env = {"RANDOM_SEED": str(args.seed)}
    if args.kind == "unit":
        scripts = sorted(folder.glob("*/run.sh"))
        if args.only is not None:
            scripts = [s for s in scripts if s.parent.name in args.only]
        else:
            lacking = sorted(p.name for p in folder.iterdir() if p.is_dir() and not (p / "run.sh").is_file()) \
                if folder.is_dir() else []
            for name in lacking:
                print(f"unit: FAILED, {folder}/{name} has no run.sh")
            missing_scripts = len(lacking)
        for script in scripts:
            inputs = [str(script.parent)] + SHARED_INPUTS
            jobs.append((f"unit/seed{args.seed}/{script.parent.name}", str(script), [], inputs))
        if not jobs and not missing_scripts:
            print(f"unit: FAILED, no testbench found as {folder}/<name>/run.sh")
            return 1
    else:
        script = folder / "run.sh"
        cases_file = folder / "cases.txt"
        if not script.is_file() or not cases_file.is_file():
            print(f"tb-{args.set}: FAILED, {script} or {cases_file} does not exist yet")
            return 1
        for raw in cases_file.read_text().splitlines():
            fields = raw.split("#")[0].split()
            if len(fields) == 2 and fields[0] == args.set:
                jobs.append((f"tb/{args.set}/seed{args.seed}/{fields[1]}", str(script), [fields[1]],
                             [str(folder)] + SHARED_INPUTS))
            elif fields and (len(fields) != 2 or fields[0] not in ("short", "long", "rates", "release")):
                print(f"tb-{args.set}: FAILED, cannot read line in {cases_file}: {raw}")
                return 1
        if args.only is not None:
            jobs = [job for job in jobs if job[2][0] in args.only]
        if not jobs:
            print(f"tb-{args.set}: FAILED, no {args.set} case listed in {cases_file}")
            return 1
        extra_env.update(TB_SET=args.set, SHARED_BUILD_DIR=str(Path(args.build) / "tb" / "model"))

    label = "unit" if args.kind == "unit" else f"tb-{args.set}"
    print(f"{label}: {len(jobs)} testbenches, random initial values with seed {args.seed}, {args.jobs} at a time",
          flush=True)
    results = []
    with ThreadPoolExecutor(max_workers=max(1, args.jobs)) as pool:
        futures = [pool.submit(run_one, *job, args.build, extra_env) for job in jobs]
        for future in futures:
            stage, returncode, output, seconds = future.result()
            verdict = "passed" if returncode == 0 else "FAILED"
            print(f"---- {stage} {verdict} ({seconds:.0f} s)")
            if returncode != 0 or os.environ.get("VERBOSE") == "1":
                print(output.rstrip())
            else:
                tail = [line for line in output.splitlines() if SUMMARY.match(line.split("last result: ")[-1].strip())]
                if tail:
                    print(f"     {tail[-1].split('last result: ')[-1].strip()}")
            results.append(returncode == 0)
            sys.stdout.flush()

    passed = sum(results)
    failed = len(results) - passed + missing_scripts
    print(f"{label}: {passed} passed, {failed} failed")
    return 0 if failed == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
