#!/usr/bin/env python3
# Gate-level smoke test of the top level

import argparse
import os
import re
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parents[3]
TOP = ROOT / "tb" / "top"
sys.path.insert(0, str(TOP))
sys.path.insert(0, str(ROOT / "flow"))
import gate_sources  # noqa: E402
import run  # noqa: E402


def log(text):
    print(f"gate smoke: {text}", flush=True)


def testbench_parameters():
    # take the parameters that tb_top gives readout_top, so the netlist is built with them
    text = (TOP / "tb_top.sv").read_text()
    block = re.search(r"readout_top\s*#\s*\((.*?)\)\s*dut\b", text, re.DOTALL)
    if not block:
        raise SystemExit("gate smoke: FAIL no readout_top instance with parameters in tb_top.sv")
    constants = dict(re.findall(r"(?:localparam|parameter)\s+(?:int\s+)?(\w+)\s*=\s*([\w']+)", text))
    parameters = []
    for name, setting in re.findall(r"\.(\w+)\s*\(\s*([\w']+)\s*\)", block.group(1)):
        setting = constants.get(setting, setting).replace("_", "")
        if not re.fullmatch(r"\d+|\d*'[hdb][0-9a-fA-F]+", setting):
            raise SystemExit(f"gate smoke: FAIL cannot read the value of {name} ({setting})")
        parameters.append((name, setting))
    return parameters


def probes(folder, netlist):
    # A flattened net keeps its dotted path as an escaped name, which a macro cannot end, so
    # each probed one is renamed with underscores in the netlist and in a copy of the probes.
    # A net with packed dimensions in the RTL is flat in the netlist, so it gets an alias
    # with the RTL's dimensions.
    text = (TOP / "probes.svh").read_text()
    rtl = (ROOT / "rtl" / "top" / "readout_top.sv").read_text()
    design = netlist.read_text()
    aliases = []
    lines = []
    for line in text.splitlines():
        match = re.match(r"(\s*`define\s+\w+\s+)tb_top\.dut\.(\S+)\s*$", line)
        if match:
            name = match.group(2)
            plain = name.replace(".", "__")
            if "." in name:
                design = design.replace(f"\\{name} ", f"{plain} ")
            net = re.search(rf"^\s*(?:wire|reg)\s+(?:\[[^\]]*\]\s*)?{re.escape(plain)}\s*;", design, re.MULTILINE)
            instance, _, port = name.rpartition(".")
            if not net and instance and re.search(rf"^\s*\w+\s+\\{re.escape(instance)} \s*\(", design, re.MULTILINE):
                # a port of a cell that the netlist keeps, such as USRMCLK, which has no pin
                plain = instance.replace(".", "__")
                design = design.replace(f"\\{instance} ", f"{plain} ")
                lines.append(f"{match.group(1)}tb_top.dut.{plain}.{port}")
                continue
            if not net:
                raise SystemExit(f"gate smoke: FAIL probe {name} is not a net of the netlist")
            packed = re.search(rf"^\s*(?:logic|wire)\s+((?:\[\d+:\d+\]\s*){{2,}})[^;]*\b{re.escape(name)}\b", rtl,
                               re.MULTILINE)
            if packed:
                aliases.append(f"  wire {packed.group(1).strip()} {plain}__probe;\n  assign {plain}__probe = {plain};\n")
                plain += "__probe"
            line = f"{match.group(1)}tb_top.dut.{plain}"
        lines.append(line)
    end = design.index("\nendmodule")
    netlist.write_text(design[:end] + "\n" + "".join(aliases) + design[end:])
    (folder / "probes.svh").write_text("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--build", default=str(ROOT / "build" / "gate" / "smoke"))
    parser.add_argument("--case", default="short")
    parser.add_argument("--samples", type=int, help="shorten the case")
    parser.add_argument("--reuse", action="store_true", help="keep the synthesis of an earlier run")
    parser.add_argument("--threads", type=int, default=int(os.environ.get("GATE_THREADS", "8")),
                        help="simulation threads of the netlist model")
    args = parser.parse_args()
    build = Path(args.build)
    build.mkdir(parents=True, exist_ok=True)
    started = time.time()

    # synthesize the top level as the testbench builds it
    parameters = testbench_parameters()
    rtl = gate_sources.read_list(ROOT / "flow" / "rtl_files.f")
    netlist = build / "readout_top_gate.v"
    log("synthesizing readout_top with " + " ".join(f"{name}={setting}" for name, setting in parameters))
    command = [sys.executable, str(ROOT / "tb" / "unit" / "gate" / "netlist.py"), "--top", "readout_top",
               "--files"] + [str(ROOT / name) for name in rtl] + ["--output", str(netlist)]
    for name, setting in parameters:
        command += ["--parameter", f"{name}={setting}"]

    # keep the top-level nets that tb_top probes, which flattening may rename
    for name in re.findall(r"`define\s+\w+\s+tb_top\.dut\.(\w+)\s*$", (TOP / "probes.svh").read_text(), re.MULTILINE):
        command += ["--keep-wire", name]
    if args.reuse:
        command.append("--reuse")
    if subprocess.run(command, cwd=ROOT).returncode != 0:
        raise SystemExit("gate smoke: FAIL synthesis")
    log(f"netlist written after {time.time() - started:.0f} s")
    include = build / "include"
    include.mkdir(exist_ok=True)
    probes(include, netlist)

    # build the testbench around the netlist
    testbench = [name for name in run.sources() if name.startswith(os.path.join("tb", "top"))]

    def build_netlist(build_root, coverage=False, detectors=None, second_cycles=None):
        # the netlist is synthesized at readout_top's own detector count; a case that names
        # another count builds a testbench that checks that count, and fails on this netlist
        if coverage:
            raise SystemExit("gate smoke: FAIL no coverage build of the netlist")
        if second_cycles is not None:
            raise SystemExit("gate smoke: FAIL the netlist keeps the confirmation second it was synthesized with")
        folder = os.path.join(build_root, "obj_gate")
        binary = os.path.join(folder, "Vtb_top")
        command = ["verilator", "--binary", "--timing", "-j", str(max(2, args.threads)), "-O2",
                   "--threads", str(args.threads), "--x-assign", "unique",
                   "--x-initial", "unique", "-Wno-fatal", "-Wno-lint", "-Wno-style", "--top-module", "tb_top",
                   "-I" + str(include), "-I" + str(TOP), "-CFLAGS", "-O1", "--Mdir", folder, "-o", "Vtb_top",
                   str(netlist)] + testbench
        if detectors is not None:
            command.append(f"-GDETECTORS={detectors}")
        log(f"building the simulator on the netlist ({len(testbench)} testbench files)")
        begun = time.time()
        result = subprocess.run(command, cwd=ROOT, capture_output=True, text=True)
        if result.returncode != 0:
            sys.stdout.write(result.stdout[-6000:] + result.stderr[-6000:])
            raise SystemExit("gate smoke: FAIL the simulator did not build")
        log(f"built in {time.time() - begun:.0f} s")
        return binary

    run.build = build_netlist
    case = None
    if args.samples:
        case = dict(run.json.load(open(os.path.join(run.CASES, f"tb_{args.case}.json"))), samples=args.samples)
    tally, _ = run.run_case(args.case, str(build), case=case)
    log(f"case {args.case} on the netlist took {time.time() - started:.0f} s in all")
    print(f"{tally.passed} passed, {tally.failed} failed")
    return 1 if tally.failed else 0


if __name__ == "__main__":
    sys.exit(main())
