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
    stop = None
    stops = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.split()
            if not fields:
                continue
            kind = fields[0]
            if kind == "stop":
                stop = int(fields[1])
                stops.append(stop)
            elif kind == "reset":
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
                    if stop is not None:
                        # a stopped sample clock clears the DAC registers at once, and no
                        # word is latched until the clock runs again
                        epoch = {"begin": stop, "origin": origin,
                                 "carrier_zero_from": stop, "nuller_zero_from": stop}
                stop = None
                epochs.append(epoch)
            elif kind == "allowed":
                allowed.append([int(fields[1]) + RECORD_LAG, int(fields[2]), int(fields[3])])
            elif kind == "table":
                writes.append([int(fields[1]) + RECORD_LAG, int(fields[2]), "0x" + fields[3], "0x" + fields[4]])
            else:
                raise SystemExit(f"tb_top: error: {path}:{number}: unparsed line: {line.strip()}")
    return {"epochs": epochs, "allowed": allowed, "writes": writes, "initial_table": False, "stops": stops}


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


def compare(tally, capture, vectors, window_start, events):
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
    first_origin = description["events"]["epochs"][0]["origin"]
    captured = (carrier != -99999).all(axis=1) & (nuller != -99999).all(axis=1)
    gaps = np.nonzero(~captured[:first_origin])[0]
    steady_from = int(gaps[-1]) + 1 if len(gaps) else 0
    tally.check(steady_from <= first_origin,
                f"DAC clocks steady from sample {steady_from}, before the sample path starts at {first_origin}")
    window_start = max(window_start, steady_from)
    log(f"words compared from sample {window_start} to {samples}")
    window = slice(window_start, samples)

    # After a sample-clock stop the PLL runs free until the monitor switches to the local
    # oscillator, so the words of the first 2 us (40 samples) are not predictable. From
    # there on every word is compared, and the DAC clock runs from the local oscillator
    # until the next origin.
    stops = events.get("stops", [])
    unpredictable = np.zeros(samples, dtype=bool)
    fallback = np.zeros(samples, dtype=bool)
    origins = [epoch["origin"] for epoch in description["events"]["epochs"]]
    for stop in stops:
        unpredictable[stop:stop + 40] = True
        later = [origin for origin in origins if origin > stop]
        fallback[stop:later[0] if later else samples] = True
    if stops:
        log(f"sample clock stopped at {stops}: 40 samples after each not compared")
    # the clock switch at start-up may double an edge while the words are midscale
    doubled = int(np.count_nonzero((edges[:, first_origin:, :] > 1) & ~fallback[None, first_origin:, None]))
    tally.check(doubled == 0, f"one carrier and one nuller edge per bus and sample from sample {first_origin} "
                f"({doubled} periods with more)")
    measured = []
    for module in range(MODULES):
        for name in ("carrier", "nuller"):
            keep = ~unpredictable[window]
            a = actual[name][window, module][keep]
            e = expected[name][window, module].astype(np.int64)[keep]
            # a word may be missing only while the DAC clock runs from the local oscillator,
            # when every word is midscale
            missing = int(np.count_nonzero((a == -99999) & (e != 0)))
            wrong = np.nonzero((a != e) & (a != -99999))[0]
            text = f"module {module} {name}: {len(a) - missing - len(wrong)} of {len(a)} words equal"
            if missing:
                text += f", {missing} not captured"
            if len(wrong):
                first = np.arange(window_start, samples)[keep][wrong[0]]
                text += (f", first mismatch at sample {first}: "
                         f"got {actual[name][first, module]}, expected {expected[name][first, module]}")
            tally.check(missing == 0 and len(wrong) == 0, text)
        offset, mismatches = best_offset(actual["nuller"][window, module],
                                         expected["nuller"][window, module].astype(np.int64))
        measured.append(latency + offset)
        log(f"module {module}: latency {latency + offset} samples ({mismatches} mismatches at that alignment)")
    tally.check(len(set(measured)) == 1 and measured[0] == latency,
                f"latency {sorted(set(measured))} in every module, model {latency}")
    return description, measured, actual, expected


def check_probes(tally, log_path, record_path):
    done, refused = set(), set()
    for line in open(log_path):
        fields = line.split()
        if len(fields) >= 4 and fields[:2] == ["tb_top:", "probe"]:
            (done if fields[3] == "done" else refused).add(int(fields[2]))
    executed = []
    for line in open(record_path):
        fields = line.split()
        if fields and fields[0] == "table" and int(fields[3], 16) == PROBE_ADDRESS:
            executed.append(int(fields[4], 16))
    tally.check(len(done) + len(refused) >= 1, f"{len(done) + len(refused)} table accesses in the first "
                f"cycle after a reset ended ({len(done)} done, {len(refused)} refused)")
    tally.check(sorted(executed) == sorted(done),
                f"each access reported done ran exactly once and none reported refused ran "
                f"(ran {sorted(executed)}, done {sorted(done)})")


def check_midscale(tally, log_path):
    times = [float(line.split()[5]) for line in open(log_path) if "midscale on every bus" in line]
    tally.check(len(times) == 1 and times[0] <= 1000.0,
                f"midscale within 1 ms of the sample clock stopping ({times} us)")


def check_reference_loss(tally, actual, loss_at, back_at):
    # every word zero from some index after the loss until the reference returns
    words = np.concatenate([actual["carrier"], actual["nuller"]], axis=1)[loss_at:back_at]
    nonzero = np.nonzero((words != 0).any(axis=1))[0]
    settled = int(nonzero[-1]) + 1 if len(nonzero) else 0
    tally.check(settled < len(words) and settled * 0.05 <= 1000.0,
                f"both combs at zero {settled * 0.05:.1f} us after the reference was lost")


PROBE_ADDRESS = 0x1FF8


def model(*arguments):
    command = [os.path.join(ROOT, "model", "run")] + list(arguments)
    log("model: " + " ".join(arguments))
    return subprocess.run(command, cwd=ROOT).returncode


def run_case(name, build_root, case=None):
    if case is None:
        case = json.load(open(os.path.join(CASES, f"tb_{name}.json")))
    if "variants" in case:
        return run_variants(name, build_root, case)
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
    description, measured, actual, expected = compare(tally, capture, vectors, window_start, events)
    check_probes(tally, os.path.join(folder, "pass2.log"), record2)
    plusargs = case.get("plusargs", {})
    if "clock_stop_at" in plusargs:
        check_midscale(tally, os.path.join(folder, "pass2.log"))
    if "reference_loss_at" in plusargs:
        loss_at = plusargs["reference_loss_at"]
        check_reference_loss(tally, actual, loss_at, loss_at + plusargs.get("reference_loss_samples", 20000))
    return tally, measured


def run_variants(name, build_root, case):
    tally = Tally()
    latencies = []
    for number, variant in enumerate(case["variants"]):
        single = {key: value for key, value in case.items() if key != "variants"}
        single["plusargs"] = dict(case.get("plusargs", {}), **variant)
        log(f"case {name}, variant {number}: {variant}")
        part, measured = run_case(f"{name}_{number}", build_root, single)
        tally.passed += part.passed
        tally.failed += part.failed
        latencies.extend(measured)
    tally.check(len(set(latencies)) == 1, f"latency {sorted(set(latencies))} across all {len(case['variants'])} variants")
    return tally, latencies


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("cases", nargs="+")
    parser.add_argument("--build", default=os.path.join(ROOT, "build", "tb_top"))
    args = parser.parse_args()
    os.makedirs(args.build, exist_ok=True)
    passed = failed = 0
    for name in args.cases:
        log(f"case {name}")
        tally, _ = run_case(name, args.build)
        passed += tally.passed
        failed += tally.failed
    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
