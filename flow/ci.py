#!/usr/bin/env python3
# Continuous integration stages

import argparse
import os
import subprocess
import sys
import time
from pathlib import Path

# stage, make target, stages that must pass first
STAGES = [
    ("flow-test", "flow-test", []),
    ("lint", "lint", []),
    ("model-test", "model-test", []),
    ("unit", "unit", []),
    ("tb-short", "tb-short", []),
    ("synth", "synth", []),
    ("kept-state", "kept-state", []),
    ("check-pins", "check-pins", []),
    ("pack", "pack", ["synth"]),
    ("mutation", "mutation", ["flow-test", "lint", "unit", "tb-short", "check-pins", "pack"]),
]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--jobs", type=int, default=3)
    args = parser.parse_args()

    build = Path(os.environ.get("BUILD", "build"))
    logs = build / "ci"
    logs.mkdir(parents=True, exist_ok=True)
    pending = list(STAGES)
    running = {}
    results = {}

    while pending or running:
        # start every stage whose prerequisites are settled
        for stage in list(pending):
            name, target, needs = stage
            if any(n not in results for n in needs):
                continue
            if len(running) >= args.jobs:
                break
            pending.remove(stage)
            blocked = [n for n in needs if not results[n][0]]
            if blocked:
                results[name] = (False, 0.0, f"not run, {', '.join(blocked)} failed")
                print(f"ci: {name} FAILED, not run because {', '.join(blocked)} failed", flush=True)
                continue
            log = open(logs / f"{name}.log", "w")
            jobs = args.jobs if name in ("unit", "mutation") else 1
            process = subprocess.Popen(["make", "--no-print-directory", target, f"JOBS={jobs}"],
                                       stdout=log, stderr=subprocess.STDOUT)
            running[name] = (process, log, time.monotonic())
            print(f"ci: {name} started", flush=True)

        # collect finished stages
        for name, (process, log, start) in list(running.items()):
            if process.poll() is None:
                continue
            log.close()
            seconds = time.monotonic() - start
            del running[name]
            text = (logs / f"{name}.log").read_text(errors="replace").rstrip().splitlines()
            passed = process.returncode == 0
            own = [line for line in text if line.strip() and not line.startswith("make")]
            results[name] = (passed, seconds, own[-1] if own else "")
            print(f"ci: {name} {'passed' if passed else 'FAILED'} in {seconds:.0f} s", flush=True)
            if not passed:
                for line in text[-40:]:
                    print(f"  | {line}")
        time.sleep(0.5)

    print()
    print(f"{'stage':<12} {'result':<8} {'seconds':>8}  last line")
    for name, _, _ in STAGES:
        passed, seconds, last = results[name]
        print(f"{name:<12} {'passed' if passed else 'FAILED':<8} {seconds:>8.0f}  {last[:90]}")
    passed = sum(1 for r in results.values() if r[0])
    failed = len(results) - passed
    print(f"{passed} passed, {failed} failed")
    return 0 if failed == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
