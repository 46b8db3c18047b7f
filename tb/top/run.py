#!/usr/bin/env python3
# Top-level testbench driver

import argparse
import hashlib
import json
import os
import subprocess
import sys
import time

import numpy as np

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
HERE = os.path.join(ROOT, "tb", "top")
CASES = os.path.join(ROOT, "tests", "cases")
MODULES = 8


def log(text):
    print(f"tb_top: {text}", flush=True)


def read_list(path):
    files = []
    with open(path) as handle:
        for line in handle:
            line = line.split("//", 1)[0].split("#", 1)[0].strip()
            if line and not line.startswith("+") and not line.startswith("-"):
                files.append(line)
    return files


def sources():
    files = read_list(os.path.join(ROOT, "flow", "sim_files.f"))
    files += read_list(os.path.join(ROOT, "flow", "rtl_files.f"))
    files += [os.path.join("tb", "top", name) for name in
              ("adc_device.sv", "adc_spi_device.sv", "synth_device.sv", "dac_monitor.sv", "tb_top.sv")]
    return files


# build once per content of the sources
def build(build_root):
    files = sources()
    digest = hashlib.sha256()
    for name in files + [os.path.join("tb", "top", "probes.svh"), os.path.join("tb", "top", "run.py")]:
        digest.update(name.encode())
        with open(os.path.join(ROOT, name), "rb") as handle:
            digest.update(handle.read())
    key = digest.hexdigest()[:16]
    folder = os.path.join(build_root, "obj_" + key)
    binary = os.path.join(folder, "Vtb_top")
    if os.path.exists(binary):
        log(f"simulator up to date ({key})")
        return binary
    log(f"building the simulator ({len(files)} files)")
    command = ["verilator", "--binary", "--timing", "-j", "4", "-O2", "--x-assign", "unique",
               "--x-initial", "unique", "-Wno-fatal", "-Wno-lint", "-Wno-style",
               "--top-module", "tb_top", "-I" + os.path.join(ROOT, "tb", "top"),
               "-CFLAGS", "-O1", "--Mdir", folder, "-o", "Vtb_top"] + files
    started = time.time()
    result = subprocess.run(command, cwd=ROOT, capture_output=True, text=True)
    if result.returncode != 0:
        sys.stdout.write(result.stdout[-6000:] + result.stderr[-6000:])
        raise SystemExit("tb_top: error: the simulator did not build")
    log(f"built in {time.time() - started:.0f} s")
    return binary


def simulate(binary, arguments, output):
    log("simulating: " + " ".join(arguments))
    started = time.time()
    with open(output, "w") as handle:
        process = subprocess.Popen([binary, "+verilator+rand+reset+2", "+verilator+seed+5"] + arguments, cwd=ROOT,
                                   stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
        for line in process.stdout:
            handle.write(line)
            if line.startswith("tb_top:") or "Error" in line or "error" in line:
                sys.stdout.write("  " + line)
                sys.stdout.flush()
        status = process.wait()
    log(f"simulation ended with status {status} after {time.time() - started:.0f} s")
    return status


# first-pass record to model events, numbered by dsp period: an event seen while sample n
# was the last presented falls in period n + 4
RECORD_LAG = 4


def read_record(path):
    epochs, allowed, writes = [], [], []
    reset = None
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.split()
            if not fields:
                continue
            kind = fields[0]
            if kind == "reset":
                reset = (int(fields[1]), int(fields[2]))
            elif kind == "origin":
                origin = int(fields[1])
                if origin < 0:
                    raise SystemExit(f"tb_top: error: {path}:{number}: origin not found")
                epoch = {"begin": 0, "origin": origin}
                if reset is not None:
                    # The formatter clears its holding register at the end of the cycle in
                    # which the reset arrives. The dac clock takes the nuller word of period P
                    # at the end of slot 2 and the carrier word of P + 1 at the end of slot 5,
                    # and a register changing on that same edge still gives its old value.
                    period, slot = reset
                    epoch = {"begin": period, "origin": origin,
                             "carrier_zero_from": period + (1 if slot <= 4 else 2),
                             "nuller_zero_from": period + (0 if slot <= 1 else 1)}
                epochs.append(epoch)
            elif kind == "allowed":
                allowed.append([int(fields[1]) + RECORD_LAG, int(fields[2]), int(fields[3])])
            elif kind == "table":
                writes.append([int(fields[1]) + RECORD_LAG, int(fields[2]), "0x" + fields[3], "0x" + fields[4]])
            else:
                raise SystemExit(f"tb_top: error: {path}:{number}: unparsed line: {line.strip()}")
    return {"epochs": epochs, "allowed": allowed, "writes": writes, "initial_table": False}


def read_capture(path, samples):
    carrier = np.full((samples, MODULES), -99999, dtype=np.int64)
    nuller = np.full((samples, MODULES), -99999, dtype=np.int64)
    edges = np.zeros((2, samples, MODULES), dtype=np.int64)
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.split()
            if len(fields) != 4 or fields[0] not in ("c", "n"):
                raise SystemExit(f"tb_top: error: {path}:{number}: unparsed line: {line.strip()}")
            index, bus, word = int(fields[1]), int(fields[2]), int(fields[3], 16)
            if index < 0 or index >= samples:
                continue
            # offset binary at the pins
            word = (word ^ 0x8000) - 65536 if word < 32768 else word ^ 0x8000
            target = carrier if fields[0] == "c" else nuller
            target[index, bus] = word
            edges[0 if fields[0] == "c" else 1, index, bus] += 1
    return carrier, nuller, edges


class Tally:
    def __init__(self):
        self.passed = 0
        self.failed = 0

    def check(self, condition, text):
        if condition:
            self.passed += 1
            log(f"pass: {text}")
        else:
            self.failed += 1
            log(f"FAIL: {text}")


def best_offset(actual, expected, span=6):
    best = None
    for offset in range(-span, span + 1):
        if offset >= 0:
            a, e = actual[offset:], expected[:len(expected) - offset]
        else:
            a, e = actual[:offset], expected[-offset:]
        valid = a != -99999
        mismatches = int(np.count_nonzero((a != e) & valid))
        if best is None or mismatches < best[1]:
            best = (offset, mismatches)
    return best


def compare(tally, capture, vectors, window_start):
    description = json.load(open(os.path.join(vectors, "case.json")))
    samples = description["samples"]
    latency = description["latency"]
    expected = {
        "carrier": np.fromfile(os.path.join(vectors, "carrier.bin"), dtype="<i2").reshape(samples, MODULES),
        "nuller": np.fromfile(os.path.join(vectors, "nuller.bin"), dtype="<i2").reshape(samples, MODULES),
    }
    carrier, nuller, edges = read_capture(capture, samples)
    actual = {"carrier": carrier, "nuller": nuller}
    # compare from the last period without a full set of DAC edges, which must come before
    # the sample path first starts
    captured = (carrier != -99999).all(axis=1) & (nuller != -99999).all(axis=1)
    gaps = np.nonzero(~captured)[0]
    steady_from = int(gaps[-1]) + 1 if len(gaps) else 0
    first_origin = description["events"]["epochs"][0]["origin"]
    tally.check(steady_from <= first_origin,
                f"DAC clocks steady from sample {steady_from}, before the sample path starts at {first_origin}")
    window_start = max(window_start, steady_from)
    log(f"words compared from sample {window_start} to {samples}")
    window = slice(window_start, samples)
    # the clock switch at start-up may double an edge while the words are midscale
    doubled = int(np.count_nonzero(edges[:, first_origin:, :] > 1))
    tally.check(doubled == 0, f"one carrier and one nuller edge per bus and sample from sample {first_origin} "
                f"({doubled} periods with more)")
    measured = []
    for module in range(MODULES):
        for name in ("carrier", "nuller"):
            a = actual[name][window, module]
            e = expected[name][window, module].astype(np.int64)
            missing = int(np.count_nonzero(a == -99999))
            wrong = np.nonzero((a != e) & (a != -99999))[0]
            text = f"module {module} {name}: {len(a) - missing - len(wrong)} of {len(a)} words equal"
            if missing:
                text += f", {missing} not captured"
            if len(wrong):
                first = wrong[0] + window_start
                text += (f", first mismatch at sample {first}: "
                         f"got {actual[name][first, module]}, expected {expected[name][first, module]}")
            tally.check(missing == 0 and len(wrong) == 0, text)
        offset, mismatches = best_offset(actual["nuller"][window, module],
                                         expected["nuller"][window, module].astype(np.int64))
        measured.append(latency + offset)
        log(f"module {module}: latency {latency + offset} samples ({mismatches} mismatches at that alignment)")
    tally.check(len(set(measured)) == 1 and measured[0] == latency,
                f"latency {sorted(set(measured))} in every module, model {latency}")
    return description


def model(*arguments):
    command = [os.path.join(ROOT, "model", "run")] + list(arguments)
    log("model: " + " ".join(arguments))
    return subprocess.run(command, cwd=ROOT).returncode


def run_case(name, build_root):
    case = json.load(open(os.path.join(CASES, f"tb_{name}.json")))
    model_case = json.load(open(os.path.join(CASES, case["model_case"] + ".json")))
    samples = model_case["samples"]
    folder = os.path.join(build_root, name)
    os.makedirs(folder, exist_ok=True)
    binary = build(build_root)
    tally = Tally()
    arguments = [f"+samples={samples}"] + [f"+{key}={value}" for key, value in case.get("plusargs", {}).items()]

    # detector table of the case
    table_folder = os.path.join(folder, "table")
    tally.check(model("vectors", case["model_case"], table_folder) == 0, "model wrote the detector table")
    table = os.path.join(table_folder, "table.txt")

    # first pass: record origins, permissions and table strobes
    record1 = os.path.join(folder, "record1.txt")
    status = simulate(binary, arguments + ["+pass=1", f"+table={table}", f"+record={record1}",
                                           f"+capture={os.path.join(folder, 'capture1.txt')}"],
                      os.path.join(folder, "pass1.log"))
    tally.check(status == 0, "first pass ran")
    events = read_record(record1)
    tally.check(len(events["epochs"]) >= 1, f"first pass recorded {len(events['epochs'])} dsp epochs")

    # model vectors for exactly those events
    vectors = os.path.join(folder, "vectors")
    events_path = os.path.join(folder, "events.json")
    json.dump(events, open(events_path, "w"), indent=1)
    tally.check(model("vectors", case["model_case"], vectors, "--events", events_path) == 0,
                "model wrote the vectors for the recorded events")

    # second pass: compare
    record2 = os.path.join(folder, "record2.txt")
    capture = os.path.join(folder, "capture2.txt")
    status = simulate(binary, arguments + ["+pass=2", f"+table={table}", f"+vectors={vectors}",
                                           f"+record={record2}", f"+capture={capture}"],
                      os.path.join(folder, "pass2.log"))
    tally.check(status == 0, "second pass ran")
    tally.check(read_record(record2) == events, "both passes saw the same origins and events")
    window_start = case.get("compare_from", 0)
    compare(tally, capture, vectors, window_start)
    return tally


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("cases", nargs="+")
    parser.add_argument("--build", default=os.path.join(ROOT, "build", "tb_top"))
    args = parser.parse_args()
    os.makedirs(args.build, exist_ok=True)
    passed = failed = 0
    for name in args.cases:
        log(f"case {name}")
        tally = run_case(name, args.build)
        passed += tally.passed
        failed += tally.failed
    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
