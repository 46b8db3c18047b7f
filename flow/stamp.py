#!/usr/bin/env python3
# Content stamp for flow stages

import argparse
import hashlib
import os
import subprocess
import sys
import time
from pathlib import Path

IGNORED_PARTS = {"__pycache__", ".pytest_cache", ".git"}


def read_list(path):
    entries = []
    for raw in Path(path).read_text().splitlines():
        line = raw.split("//")[0].strip()
        if line and not line.startswith("#"):
            entries.append(line)
    return entries


def expand(path):
    path = Path(path)
    if path.is_dir():
        return sorted(p for p in path.rglob("*")
                      if p.is_file() and not IGNORED_PARTS & set(p.parts) and p.suffix != ".pyc")
    return [path]


def collect(inputs, lists):
    files, missing = [], []
    for name in lists:
        if not Path(name).is_file():
            missing.append(name)
            continue
        files.append(Path(name))
        for entry in read_list(name):
            if entry.startswith(("+", "-")):
                continue
            files.append(Path(entry))
    for name in inputs:
        if Path(name).exists():
            files.extend(expand(name))
        else:
            missing.append(name)
    missing += [str(f) for f in files if not f.is_file()]
    return sorted(set(files)), missing


def digest(files, command, tools):
    hasher = hashlib.sha256()
    hasher.update(("\0".join(command) + "\n").encode())
    for tool in tools:
        result = subprocess.run(tool, shell=True, capture_output=True, text=True)
        if result.returncode != 0:
            raise SystemExit(f"stamp: tool check failed: {tool}\n{result.stderr.strip()}")
        hasher.update(f"{tool}\n{result.stdout}".encode())
    for path in files:
        hasher.update(f"{path}\n".encode())
        hasher.update(hashlib.sha256(path.read_bytes()).digest())
    return hasher.hexdigest()


def main():
    parser = argparse.ArgumentParser(description="Run a stage only when its inputs changed.")
    parser.add_argument("--stage", required=True)
    parser.add_argument("--build", default="build")
    parser.add_argument("--input", nargs="*", default=[])
    parser.add_argument("--list", nargs="*", default=[])
    parser.add_argument("--output", nargs="*", default=[])
    parser.add_argument("--tool", action="append", default=[])
    parser.add_argument("--force", action="store_true", default=os.environ.get("FORCE") == "1")
    parser.add_argument("command", nargs=argparse.REMAINDER)
    args = parser.parse_args()
    command = args.command[1:] if args.command[:1] == ["--"] else args.command
    if not command:
        parser.error("no command given")

    # refuse a stage whose inputs are not there yet
    files, missing = collect(args.input, args.list)
    if missing:
        print(f"{args.stage}: FAILED, missing inputs:", file=sys.stderr)
        for name in missing:
            print(f"  {name}", file=sys.stderr)
        return 2

    folder = Path(args.build) / args.stage
    folder.mkdir(parents=True, exist_ok=True)
    stamp = folder / "stamp"
    log = folder / "stage.log"
    current = digest(files, command, args.tool)

    # skip when the same inputs and command have passed before
    outputs_present = all(Path(name).exists() for name in args.output)
    if not args.force and stamp.is_file() and outputs_present:
        recorded = stamp.read_text().split()
        if recorded and recorded[0] == current:
            tail = log.read_text().rstrip().splitlines()[-1:] if log.is_file() else []
            print(f"{args.stage}: up to date ({len(files)} inputs unchanged)")
            for line in tail:
                print(f"{args.stage}: last result: {line}")
            return 0

    stamp.unlink(missing_ok=True)
    print(f"{args.stage}: running {' '.join(command)}", flush=True)
    start = time.monotonic()

    # run the stage and keep its output beside the stamp
    with open(log, "w") as record:
        try:
            process = subprocess.Popen(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT,
                                       text=True, bufsize=1)
        except OSError as error:
            print(f"{args.stage}: FAILED, cannot start {command[0]}: {error}", file=sys.stderr)
            return 127
        for line in process.stdout:
            sys.stdout.write(line)
            sys.stdout.flush()
            record.write(line)
        returncode = process.wait()
    seconds = time.monotonic() - start

    absent = [name for name in args.output if not Path(name).exists()]
    if returncode != 0 or absent:
        for name in absent:
            print(f"{args.stage}: expected output {name} was not written", file=sys.stderr)
        print(f"{args.stage}: FAILED after {seconds:.0f} s (exit {returncode}, log {log})", file=sys.stderr)
        return returncode or 1

    stamp.write_text(f"{current} {time.strftime('%Y-%m-%dT%H:%M:%S')} {seconds:.0f}s\n")
    print(f"{args.stage}: passed in {seconds:.0f} s")
    return 0


if __name__ == "__main__":
    sys.exit(main())
