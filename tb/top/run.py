#!/usr/bin/env python3
# Top-level testbench driver

import argparse
import collections
import hashlib
import json
import os
import copy
import fcntl
import subprocess
import sys
import threading
import time

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import scenarios  # noqa: E402
import boot_model  # noqa: E402
import flash_cases  # noqa: E402

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
HERE = os.path.join(ROOT, "tb", "top")
CASES = os.path.join(ROOT, "tests", "cases")
MODULES = 8
SEED = os.environ.get("RANDOM_SEED") or "5"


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
    # the simulation stand-in of the role memory until the flow generates it
    if "rtl/flash/flash_role.sv" not in files and os.path.exists(os.path.join(ROOT, "tb", "flash", "flash_role.sv")):
        files.append(os.path.join("tb", "flash", "flash_role.sv"))
    files += [os.path.join("tb", "top", name) for name in
              ("adc_device.sv", "adc_spi_device.sv", "synth_device.sv", "dac_monitor.sv", "rgmii_phy.sv",
               "sdram_device.sv", "irig_source.sv", "spi_flash.sv", "tb_top.sv")]
    return files


# build once per content of the sources, detector count and confirmation second
def build(build_root, coverage=False, detectors=None, second_cycles=None):
    files = sources()
    options = ["verilator", "--binary", "--timing", "-j", "2", "-O2", "--x-assign", "unique",
               "--x-initial", "unique", "-Wno-fatal", "-Wno-lint", "-Wno-style",
               "--top-module", "tb_top", "-I" + os.path.join(ROOT, "tb", "top"), "-CFLAGS", "-O2"]
    if detectors is not None:
        options += [f"-GDETECTORS={detectors}"]
    if second_cycles is not None:
        options += [f"-GFLASH_SECOND_CYCLES={second_cycles}"]
    if coverage:
        options += ["--coverage-line"]
    digest = hashlib.sha256(" ".join(options).encode())
    for name in files + [os.path.join("tb", "top", "probes.svh")]:
        digest.update(name.encode())
        with open(os.path.join(ROOT, name), "rb") as handle:
            digest.update(handle.read())
    key = digest.hexdigest()[:16]
    folder = os.path.join(build_root, ("obj_coverage_" if coverage else "obj_") + key)
    binary = os.path.join(folder, "Vtb_top")
    # Runs with the same options share one folder, and the release runs several test sets at
    # once. Two Verilator builds in one folder overwrite each other's objects, so a build
    # holds the folder's lock, and a run that waited on it finds the simulator built.
    os.makedirs(build_root, exist_ok=True)
    with open(folder + ".lock", "w") as lock:
        fcntl.flock(lock, fcntl.LOCK_EX)
        if os.path.exists(binary):
            log(f"simulator up to date ({key})")
            return binary
        count = f", {detectors} detectors" if detectors is not None else ""
        log(f"building the simulator ({len(files)} files{count}{', line coverage' if coverage else ''})")
        command = options + ["--Mdir", folder, "-o", "Vtb_top"] + files
        started = time.time()
        result = subprocess.run(command, cwd=ROOT, capture_output=True, text=True)
        if result.returncode != 0:
            if os.path.exists(binary):
                os.remove(binary)
            sys.stdout.write(result.stdout[-6000:] + result.stderr[-6000:])
            raise SystemExit("tb_top: error: the simulator did not build")
        log(f"built in {time.time() - started:.0f} s")
        return binary


def simulate(binary, arguments, output, coverage=None, host_start=None):
    log(f"simulating, seed {SEED}: " + " ".join(arguments))
    if coverage:
        if os.path.exists(coverage):
            os.remove(coverage)
        arguments = arguments + [f"+verilator+coverage+file+{coverage}"]
    started = time.time()
    with open(output, "w") as handle:
        process = subprocess.Popen([binary, "+verilator+rand+reset+2", f"+verilator+seed+{SEED}"] + arguments, cwd=ROOT,
                                   stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
        # a host that drives the schedule through its named pipe runs beside the simulation
        host_thread = None
        if host_start:
            host_thread = threading.Thread(target=host_start, args=(process,), daemon=True)
            host_thread.start()
        for line in process.stdout:
            handle.write(line)
            if line.startswith("tb_top:") or "Error" in line or "error" in line:
                sys.stdout.write("  " + line)
                sys.stdout.flush()
        status = process.wait()
        if host_thread is not None:
            host_thread.join(timeout=60)
    log(f"simulation ended with status {status} after {time.time() - started:.0f} s")
    if coverage and not os.path.exists(coverage):
        log(f"error: no coverage data written to {coverage}")
        return status or 1
    return status


# first-pass record to model events, numbered by dsp period: an event seen while sample n
# was the last presented falls in period n + 4
RECORD_LAG = 4

# the first power-up that a case with several runs simulates, the earlier ones kept from the last run
FIRST_POWER_UP = 0


def read_record(path):
    epochs, allowed, writes, ratio, conditions, hops, dac = [], [], [], [], [], [], []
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
            elif kind == "counter":
                epochs[-1]["frame_counter"] = int(fields[1])
            elif kind == "ratio":
                # module 0's window of the next hop reads the new value
                ratio.append([int(fields[3]) + 1, int(fields[4])])
            elif kind == "dac":
                dac.append([int(fields[1]), int(fields[2])])
            elif kind == "hop":
                hops.append([int(fields[1]), int(fields[2])])
            elif kind == "condition":
                conditions.append([int(fields[1]) + RECORD_LAG, int(fields[2]), int(fields[3])])
            elif kind in ("write", "read"):
                # host access order, which the scenario checks and the model does not need
                continue
            else:
                raise SystemExit(f"tb_top: error: {path}:{number}: unparsed line: {line.strip()}")
    return {"epochs": epochs, "allowed": allowed, "writes": writes, "initial_table": False, "stops": stops,
            "ratio": ratio, "conditions": conditions, "hops": hops, "dac": dac}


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
        return bool(condition)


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


def compare(tally, capture, vectors, window_start, events, not_compared=()):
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

    # A dac reset sets the output registers to midscale at once and the model knows nothing of
    # it, so the words inside it are expected at midscale and two at each end are not compared.
    midscale = np.zeros(samples, dtype=bool)
    began = None
    for index, level in events.get("dac", []):
        if level == 1:
            began = index
        elif began is not None:
            midscale[began + 2:index] = True
            unpredictable[began - 2:began + 2] = True
            unpredictable[index:index + 4] = True
            began = None
    # A fault that the case injects can move a few words, which the model cannot know
    for first, last in not_compared:
        unpredictable[first:last + 1] = True
    if not_compared:
        log(f"samples {not_compared} not compared, disturbed by the injected fault")
    if midscale.any():
        log(f"dac resets: {int(midscale.sum())} samples expected at midscale")
        for name in expected:
            expected[name] = np.where(midscale[:, None], 0, expected[name])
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


def tone_levels(words, frequencies):
    # Blackman-Harris projection of one module's words on each frequency, in dB re 1 LSB
    n = np.arange(len(words))
    window = (0.35875 - 0.48829 * np.cos(2 * np.pi * n / len(n)) + 0.14128 * np.cos(4 * np.pi * n / len(n))
              - 0.01168 * np.cos(6 * np.pi * n / len(n)))
    basis = np.exp(-2j * np.pi * np.outer(n, np.asarray(frequencies) / 20e6))
    return 20 * np.log10(2 * np.abs((words * window) @ basis) / window.sum() + 1e-12)


def check_upper_carriers(tally, actual, expected, table_path, detectors, start, length):
    # The carriers of slots 64 and up must stand at the carrier pins as high as the others.
    table = {}
    for line in open(table_path):
        if line.strip():
            address, data = (int(word, 16) for word in line.split())
            table[address] = data
    low, weak, model_differs = [], [], []
    window = slice(start, start + length)
    for module in range(MODULES):
        enabled = [slot for slot in range(detectors) if table.get((module * 128 + slot) * 8 + 4, 0) & 1]
        frequencies = [table[(module * 128 + slot) * 8] * 20e6 / 2 ** 32 for slot in enabled]
        words = actual["carrier"][window, module]
        if len(words) < length or (words == -99999).any():
            tally.check(False, f"carriers of slots 64 and up: module {module} captured over samples {start} "
                        f"to {start + length}")
            return
        levels = tone_levels(words.astype(np.float64), frequencies)
        model = tone_levels(expected["carrier"][window, module].astype(np.float64), frequencies)
        lower = [level for slot, level in zip(enabled, levels) if slot < 64]
        upper = [(slot, level, reference) for slot, level, reference in zip(enabled, levels, model) if slot >= 64]
        median = float(np.median(lower))
        low.append(min(level for _, level, _ in upper) - median)
        weak += [f"module {module} slot {slot} at {level - median:+.1f} dB" for slot, level, _ in upper
                 if level < median - 6]
        model_differs += [f"module {module} slot {slot}" for slot, level, reference in upper
                          if abs(level - reference) > 0.01]
        log(f"module {module}: carriers of slots {', '.join(str(s) for s, _, _ in upper)} at "
            f"{', '.join(f'{level:.1f}' for _, level, _ in upper)} dB re 1 LSB, slots 0 to 63 median {median:.1f} dB")
    tally.check(not weak and len(low) == MODULES,
                f"carriers of slots 64 to {detectors - 1} at the carrier pins of every module, lowest "
                f"{min(low):+.1f} dB re the median of slots 0 to 63 over samples {start} to {start + length} "
                f"(limit -6 dB, {weak[:3]})")
    tally.check(not model_differs, f"carriers of slots 64 and up: levels equal the model's words ({model_differs[:3]})")


def compare_stream(tally, datagrams, folder, lost=(), modules=0xFF):
    path = os.path.join(folder, "timestream.json")
    if not os.path.exists(path):
        tally.check(False, f"timestream: the model's datagrams exist ({path})")
        return
    # the model writes every module, and the board sends only those enabled
    expected = {(d["module"], d["frame_counter"]): d for d in json.load(open(path))["datagrams"]
                if modules >> d["module"] & 1}
    got = {(d.module, d.frame_counter): d for d in datagrams}
    missing = sorted(key for key in set(expected) - set(got) if key[1] not in lost)
    extra = sorted(set(got) - set(expected))
    tally.check(expected and not missing and not extra, f"timestream: the datagrams sent are those of the model, "
                f"{len(expected)} in all ({len(missing)} missing {missing[:4]}, {len(extra)} extra {extra[:4]})")
    wrong_values, wrong_flags, values = [], [], 0
    for key in sorted(set(expected) & set(got)):
        model_datagram, datagram = expected[key], got[key]
        values += 2 * len(datagram.i)
        if datagram.i != model_datagram["I"] or datagram.q != model_datagram["Q"]:
            slot = next(k for k in range(len(datagram.i)) if (datagram.i[k], datagram.q[k]) !=
                        (model_datagram["I"][k], model_datagram["Q"][k])) if len(datagram.i) == len(model_datagram["I"]) else -1
            wrong_values.append(f"module {key[0]} counter {key[1]} slot {slot}")
        mask = model_datagram["flags_checked"]
        if (datagram.flags ^ model_datagram["flags"]) & mask or datagram.log2_decimation != model_datagram["log2_ratio"]:
            wrong_flags.append(f"module {key[0]} counter {key[1]}: flags {datagram.flags:02x}, "
                               f"model {model_datagram['flags']:02x} under {mask:02x}")
    tally.check(not wrong_values, f"timestream: I and Q equal the model, {values} values "
                f"({len(wrong_values)} datagrams differ, first {wrong_values[:3]})")
    tally.check(not wrong_flags, f"timestream: flags and ratio equal the model ({wrong_flags[:3]})")


def model(*arguments):
    command = [os.path.join(ROOT, "model", "run")] + list(arguments)
    log("model: " + " ".join(arguments))
    return subprocess.run(command, cwd=ROOT).returncode


def model_case_for(case, folder):
    # a case may run the model case for another length or detector count
    model_case = json.load(open(os.path.join(CASES, case["model_case"] + ".json")))
    if "samples" not in case and "detectors" not in case:
        return case["model_case"], model_case
    model_case["samples"] = case.get("samples", model_case["samples"])
    model_case["detectors"] = case.get("detectors", model_case["detectors"])
    model_case["name"] = case["model_case"]
    path = os.path.join(folder, "model_case.json")
    json.dump(model_case, open(path, "w"), indent=1)
    return path, model_case


def run_case(name, build_root, case=None, reuse=False, plant=None, coverage=False):
    if case is None:
        case = json.load(open(os.path.join(CASES, f"tb_{name}.json")))
    if "variants" in case:
        return run_variants(name, build_root, case, reuse, plant, coverage)
    if "runs" in case:
        return run_power_ups(name, build_root, case, reuse, plant, coverage, FIRST_POWER_UP)
    folder = os.path.join(build_root, name)
    os.makedirs(folder, exist_ok=True)
    model_name, model_case = model_case_for(case, folder)
    samples = model_case["samples"]
    detectors = model_case["detectors"]
    log(f"{detectors} detectors per module")
    binary = None if reuse else build(build_root, coverage, case.get("detectors"), case.get("flash_second_cycles"))
    tally = Tally()
    plusargs = case.get("plusargs", {})
    arguments = [f"+samples={samples}"] + [f"+{key}={value}" for key, value in plusargs.items()]
    started = time.time()

    # detector table of the case
    table_folder = os.path.join(folder, "table")
    if not reuse:
        tally.check(model("vectors", model_name, table_folder) == 0, "model wrote the detector table")
    table = os.path.join(table_folder, "table.txt")

    # host schedule for the PHY, or a named pipe for a host that runs beside the simulation
    scenario = scenarios.Scenario(case, table if os.path.exists(table) else None, detectors)
    interactive = case.get("interactive")
    for step in case.get("host", []):
        options = dict(step)
        kind = options.pop("step")
        getattr(scenario, "step_" + kind)(**options)
    schedule = os.path.join(folder, "schedule.txt")
    scenario.write(schedule)
    if interactive:
        schedule = os.path.join(folder, "schedule.fifo")
        if os.path.exists(schedule):
            os.remove(schedule)
        os.mkfifo(schedule)
        log(f"host {interactive['host']} drives the schedule through {schedule}")
    else:
        log(f"host schedule of {len(scenario.schedule.lines)} lines, {len(scenario.records())} requests")
    hosts = {}

    def host_for(number):
        if not interactive:
            return None
        link = flash_cases.PipeLink(schedule, os.path.join(folder, f"phy{number}.txt"), None,
                                    seed=interactive.get("seed", 7), board_mac=interactive.get("board_mac", host_mac()),
                                    board_ip=interactive.get("board_ip", host_ip()))
        state = copy.deepcopy(interactive["state"])
        state.setdefault("table", [list(pair) for pair in scenario.table])
        context = flash_cases.Context(link, case, interactive, state, interactive["images"],
                                      interactive.get("updates"))
        hosts[number] = context

        def start(process):
            link.process = process
            flash_cases.run_host(flash_cases.SCRIPTS[interactive["host"]], context)
        return start

    def pass_arguments(number):
        return arguments + [f"+pass={number}", f"+phy_schedule={schedule}",
                            f"+phy_log={os.path.join(folder, f'phy{number}.txt')}",
                            f"+record={os.path.join(folder, f'record{number}.txt')}",
                            f"+capture={os.path.join(folder, f'capture{number}.txt')}",
                            f"+sdram_record={os.path.join(folder, f'sdram{number}.txt')}",
                            f"+irig_record={os.path.join(folder, f'irig{number}.txt')}",
                            f"+flash_save={os.path.join(folder, f'flash{number}.txt')}",
                            f"+flash_log={os.path.join(folder, f'flash_log{number}.txt')}"]

    # A single-pass run has nothing to compare with the model, so it writes no capture.
    if case.get("single_pass"):
        return run_single_pass(name, folder, case, binary, pass_arguments, host_for, hosts, scenario, interactive,
                               tally, reuse, coverage, started)

    # first pass: record origins, permissions and table strobes
    record1 = os.path.join(folder, "record1.txt")
    if not reuse:
        status = simulate(binary, pass_arguments(1), os.path.join(folder, "pass1.log"),
                          os.path.join(folder, "coverage1.dat") if coverage else None, host_for(1))
        tally.check(status == 0, "first pass ran")
    events = read_record(record1)
    tally.check(len(events["epochs"]) >= 1, f"first pass recorded {len(events['epochs'])} dsp epochs")

    # model vectors for exactly those events
    vectors = os.path.join(folder, "vectors")
    events_path = os.path.join(folder, "events.json")
    json.dump(events, open(events_path, "w"), indent=1)
    if not reuse:
        tally.check(model("vectors", model_name, vectors, "--events", events_path) == 0,
                    "model wrote the vectors for the recorded events")

    # expected timestream of the same events
    stream_folder = os.path.join(folder, "timestream")
    if case.get("timestream") and not reuse:
        command = [sys.executable, "-m", "readout.timestream", model_name, "--out", stream_folder,
                   "--events", events_path]
        log("model: " + " ".join(command[2:]))
        status = subprocess.run(command, cwd=ROOT, env=dict(os.environ, PYTHONPATH=os.path.join(ROOT, "model"))).returncode
        tally.check(status == 0, "model wrote the timestream datagrams for the recorded events")

    # second pass: compare
    record2 = os.path.join(folder, "record2.txt")
    capture = os.path.join(folder, "capture2.txt")
    if not reuse:
        status = simulate(binary, pass_arguments(2) + [f"+vectors={vectors}"], os.path.join(folder, "pass2.log"),
                          os.path.join(folder, "coverage2.dat") if coverage else None, host_for(2))
        tally.check(status == 0, "second pass ran")
    tally.check(read_record(record2) == events, "both passes saw the same origins and events")
    window_start = case.get("compare_from", 0)
    description, measured, actual, expected = compare(tally, capture, vectors, window_start, events,
                                                      case.get("not_compared", []))
    if "carrier_check" in case and detectors > 64:
        check_upper_carriers(tally, actual, expected, table, detectors, *case["carrier_check"])
    if "clock_stop_at" in plusargs:
        check_midscale(tally, os.path.join(folder, "pass2.log"))
    if "reference_loss_at" in plusargs:
        loss_at = plusargs["reference_loss_at"]
        check_reference_loss(tally, actual, loss_at, loss_at + plusargs.get("reference_loss_samples", 20000))

    # SDRAM command timing
    sdram_lines = [line for line in open(os.path.join(folder, "pass2.log")) if line.startswith("tb_top: sdram:")]
    tally.check(len(sdram_lines) == 1 and sdram_lines[0].split()[2] == "0" and sdram_lines[0].split()[-1] == "1",
                f"SDRAM initialized and every command met the part's timing ({sdram_lines[-1].strip() if sdram_lines else 'no report'})")

    # LEDs
    led_lines = [line for line in open(os.path.join(folder, "pass2.log")) if "led[0] differed" in line]
    tally.check(len(led_lines) == 1 and led_lines[0].split()[8] == "0",
                f"led[0] shows sequencer step 8 ({led_lines[-1].strip() if led_lines else 'no report'})")

    # Ethernet side, on the second pass
    result = scenarios.Result(os.path.join(folder, "phy2.txt"), record2, os.path.join(folder, "pass2.log"),
                              folder, events)
    tally.check(result.phy.ended, "PHY log of the second pass complete")
    log(f"host: {len(result.sent)} frames sent, {len(result.frames)} received "
        f"({dict(collections.Counter(frame.kind for frame in result.frames))})")
    if plant:
        scenarios.plant(result, plant)
    if case.get("timestream"):
        result.stream_model = lambda part, datagrams, lost=(), modules=0xFF: compare_stream(part, datagrams, stream_folder,
                                                                                           lost, modules)
    if interactive:
        context = hosts.get(2)
        if context is None:
            tally.check(False, "the host ran beside the second pass")
        else:
            scenario.check_frames(result, tally)
            lines = open(os.path.join(folder, "pass2.log")).read().splitlines()
            flash_cases.check_run(tally, interactive, folder, lines, context.results, context.link,
                                  interactive["images"], context.state, os.path.join(folder, "flash2.txt"),
                                  actual)
            json.dump(context.state, open(os.path.join(folder, "state.json"), "w"))
    else:
        scenario.evaluate(result, tally)
    log(f"case {name} took {time.time() - started:.0f} s")
    return tally, measured


# One pass, for a run whose sample clock stands still while the host works, so that the DAC
# words follow no model. The checks that do not need the words stay.
def run_single_pass(name, folder, case, binary, pass_arguments, host_for, hosts, scenario, interactive, tally,
                    reuse, coverage, started):
    arguments = [argument for argument in pass_arguments(2) if not argument.startswith("+capture=")] + ["+no_capture"]
    if not reuse:
        status = simulate(binary, arguments, os.path.join(folder, "pass2.log"),
                          os.path.join(folder, "coverage2.dat") if coverage else None, host_for(2))
        tally.check(status == 0, "single pass ran")
    lines = open(os.path.join(folder, "pass2.log")).read().splitlines()
    log("single pass: DAC words not compared with the model")
    if "clock_stop_at" in case.get("plusargs", {}):
        check_midscale(tally, os.path.join(folder, "pass2.log"))
    sdram_lines = [line for line in lines if line.startswith("tb_top: sdram:")]
    tally.check(len(sdram_lines) == 1 and sdram_lines[0].split()[2] == "0" and sdram_lines[0].split()[-1] == "1",
                f"SDRAM initialized and every command met the part's timing ({sdram_lines[-1].strip() if sdram_lines else 'no report'})")
    events = read_record(os.path.join(folder, "record2.txt"))
    result = scenarios.Result(os.path.join(folder, "phy2.txt"), os.path.join(folder, "record2.txt"),
                              os.path.join(folder, "pass2.log"), folder, events)
    tally.check(result.phy.ended, "PHY log of the single pass complete")
    log(f"host: {len(result.sent)} frames sent, {len(result.frames)} received "
        f"({dict(collections.Counter(frame.kind for frame in result.frames))})")
    context = hosts.get(2)
    if not interactive or context is None:
        tally.check(False, "the host ran beside the single pass")
    else:
        scenario.check_frames(result, tally)
        flash_cases.check_run(tally, interactive, folder, lines, context.results, context.link,
                              interactive["images"], context.state, os.path.join(folder, "flash2.txt"), None)
        json.dump(context.state, open(os.path.join(folder, "state.json"), "w"))
    log(f"case {name} took {time.time() - started:.0f} s")
    return tally, []


def host_mac():
    return scenarios.host.BOARD_MAC


def host_ip():
    return scenarios.host.BOARD_IP


# Power-ups of one case: each run starts on the flash contents that the last one left, with
# the role that the device's boot decision gives them.
def run_power_ups(name, build_root, case, reuse=False, plant=None, coverage=False, first=0):
    tally = Tally()
    latencies = []
    folder = os.path.join(build_root, name)
    os.makedirs(folder, exist_ok=True)
    # every image as a loadable bitstream and as an update file, made from a stand-in of a
    # given size or taken from an update file that make flash-image wrote
    images, updates = {}, {}
    for image, size in case["images"].items():
        if isinstance(size, str):
            path = os.path.join(ROOT, size)
            if not tally.check(os.path.exists(path), f"update file {image} from {size}"):
                return tally, latencies
            updates[image] = path
            images[image] = flash_cases.bitstream_of_update(folder, image, path)
        else:
            images[image] = flash_cases.image_file(folder, image, size, seed=len(images) + 11)
            updates[image] = flash_cases.update_file(folder, image, images[image], case.get("build_word", 0x12345678))
    log(f"images: {', '.join(f'{key} {os.path.getsize(path)} bytes' for key, path in images.items())}")
    contents = flash_cases.initial_contents(folder, case.get("flash", {}), images)
    registered = {path: open(path, "rb").read() for path in images.values()}
    state = {}
    for number, run in enumerate(case["runs"]):
        if "flash" in run:
            # another board, with contents of its own
            contents = flash_cases.initial_contents(folder, run["flash"], images, f"flash_initial_{number}.txt")
        decision, reason = boot_model.decide(boot_model.read_contents(contents), registered)
        log(f"case {name}, power-up {number}: boot model: {decision} ({reason})")
        if not tally.check(decision in ("primary", "golden"), f"power-up {number}: the device configures ({reason})"):
            break
        single = {key: value for key, value in case.items() if key not in ("runs", "images", "flash")}
        single.update({key: value for key, value in run.items() if key in ("samples", "compare_from", "not_compared")})
        plusargs = dict(case.get("plusargs", {}), **flash_cases.FLASH_TIMES)
        plusargs.update(run.get("plusargs", {}))
        plusargs["flash_load"] = contents
        plusargs.update(boot_model.plusargs(decision))
        single["plusargs"] = plusargs
        single["interactive"] = dict(run, index=number, images=images, updates=updates, state=state, load=contents)
        run_name = f"{name}_{number}"
        if number < first:
            log(f"case {name}, power-up {number}: taken from the last run")
        else:
            part, measured = run_case(run_name, build_root, single, reuse, plant, coverage)
            tally.passed += part.passed
            tally.failed += part.failed
            latencies.extend(measured)
        saved = os.path.join(build_root, run_name, "state.json")
        state = json.load(open(saved)) if os.path.exists(saved) else dict(state)
        contents = os.path.join(build_root, run_name, "flash2.txt")
        if not tally.check(os.path.exists(contents), f"power-up {number} left its flash contents"):
            break
    return tally, latencies


def run_variants(name, build_root, case, reuse=False, plant=None, coverage=False):
    tally = Tally()
    latencies = []
    for number, variant in enumerate(case["variants"]):
        single = {key: value for key, value in case.items() if key != "variants"}
        single["plusargs"] = dict(case.get("plusargs", {}), **variant)
        log(f"case {name}, variant {number}: {variant}")
        part, measured = run_case(f"{name}_{number}", build_root, single, reuse, plant, coverage)
        tally.passed += part.passed
        tally.failed += part.failed
        latencies.extend(measured)
    tally.check(len(set(latencies)) == 1, f"latency {sorted(set(latencies))} across all {len(case['variants'])} variants")
    return tally, latencies


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("cases", nargs="+")
    parser.add_argument("--build", default=os.path.join(ROOT, "build", "tb_top"))
    parser.add_argument("--reuse", action="store_true", help="check the logs of the last run again")
    parser.add_argument("--plant", choices=scenarios.PLANTS, help="plant a fault in the parsed run (with --reuse)")
    parser.add_argument("--coverage", action="store_true",
                        help="build with line coverage and write coverage1.dat and coverage2.dat in each case folder")
    parser.add_argument("--from-power-up", type=int, default=0,
                        help="start a case of several power-ups at this one, on the flash contents the last run left")
    args = parser.parse_args()
    global FIRST_POWER_UP
    FIRST_POWER_UP = args.from_power_up
    os.makedirs(args.build, exist_ok=True)
    passed = failed = 0
    for name in args.cases:
        log(f"case {name}")
        tally, _ = run_case(name, args.build, reuse=args.reuse, plant=args.plant, coverage=args.coverage)
        passed += tally.passed
        failed += tally.failed
    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
