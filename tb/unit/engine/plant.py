#!/usr/bin/env python3
# Planted faults for the engine checks

import argparse
import os
import re
import shutil
import subprocess
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.abspath(os.path.join(HERE, "..", "..", ".."))
FILES = ["sim/ecp5/MULT18X18D.v", "rtl/pkg/readout_pkg.sv", "rtl/dsp/engine_delay.sv", "rtl/dsp/engine_complex_product.sv",
         "rtl/dsp/engine_pair_product.sv", "rtl/dsp/engine_nco.sv", "rtl/dsp/engine_table.sv",
         "rtl/dsp/detector_engine.sv"]
ENGINE = "rtl/dsp/detector_engine.sv"
TABLE = "rtl/dsp/engine_table.sv"

# Send every contribution through 14 more registers. At 68 detectors the last one then
# lands in cycle 180 of its window, one past the end, while every word stays right.
SEND_BLOCK = """  always_ff @(posedge clk) begin
    if (reset)
      contribution_valid <= '0;
    else if (pulse[PIPELINE_CYCLES - 1] && bin_active_29[8])
      contribution_valid <= window_module[0] ? 2'b10 : 2'b01;
    else
      contribution_valid <= '0;
    contribution_module  <= window_module;
    contribution_bin     <= bin_active_29[7:0];
    nuller_contribution  <= {nuller_bin_im, nuller_bin_re};
    carrier_contribution <= {carrier_bin_im_29, carrier_bin_re_29};
  end
"""
LATE_SEND_BLOCK = """  logic [14:0][84:0] late;

  always_ff @(posedge clk) begin
    late[0][84:83] <= reset ? 2'b00 : pulse[PIPELINE_CYCLES - 1] && bin_active_29[8]
                      ? (window_module[0] ? 2'b10 : 2'b01) : 2'b00;
    late[0][82:0]  <= {window_module, bin_active_29[7:0], nuller_bin_im, nuller_bin_re,
                       carrier_bin_im_29, carrier_bin_re_29};
    late[14:1]     <= late[13:0];
  end

  assign {contribution_valid, contribution_module, contribution_bin, nuller_contribution,
          carrier_contribution} = late[14];
"""

# name, check that must fail, file, original text, planted text
FAULTS = [
    ("demodulator without conjugate", "random.bins", ENGINE,
     "#(.CONJUGATE(1'b1), .SHIFT(TWIDDLE_SHIFT)) demodulator", "#(.CONJUGATE(1'b0), .SHIFT(TWIDDLE_SHIFT)) demodulator"),
    ("integrator wraps", "saturation.bins", ENGINE,
     "if (value[33:31] != {3{value[31]}})", "if (1'b0)"),
    ("ramp steps at module 1", "ramp.ramp", ENGINE,
     "end else if (opening[0] && window_module == 3'd0) begin", "end else if (opening[0] && window_module == 3'd1) begin"),
    ("ramp steps a cycle late", "ramp.ramp", ENGINE,
     "end else if (opening[0] && window_module == 3'd0) begin", "end else if (opening[1] && window_module == 3'd0) begin"),
    ("ramp drops at once", "ramp.ramp", ENGINE,
     "ramp_next = ramp > RAMP_BITS'(RAMP_STEP) ? ramp - RAMP_BITS'(RAMP_STEP) : '0;", "ramp_next = '0;"),
    ("ramping-up bit stays on", "ramp.status", ENGINE,
     "ramp_target_full && ramp != RAMP_BITS'(RAMP_FULL)", "ramp_target_full"),
    ("integrators run while frozen", "freeze.bins", ENGINE,
     "increment_i <= window_frozen ? '0 : 34'(rotated_re) <<< window_gain;",
     "increment_i <= 34'(rotated_re) <<< window_gain;"),
    ("warm-up ignored", "warmup.warmup", ENGINE,
     "bin_wide <= 10'd255 && !window_warmup;", "bin_wide <= 10'd255;"),
    ("bin truncated", "shared_bins.bins", ENGINE,
     "({1'b0, frequency[31:22]} + 11'd1) >> 1", "({1'b0, frequency[31:22]}) >> 1"),
    ("bin 0 processed", "edges.bins", ENGINE,
     "enable && bin_wide != '0 && bin_wide", "enable && bin_wide"),
    ("bin 256 processed", "edges.bins", ENGINE,
     "bin_wide <= 10'd255", "bin_wide <= 10'd256"),
    ("enable ignored", "edges.bins", ENGINE,
     "assign active            = enable && ", "assign active            = "),
    ("write to the open window lands at once", "race.bins", TABLE,
     "queue_empty && !(protect && address[12:10] == protect_module);", "queue_empty;"),
    ("held write drains into the open window", "race.bins", TABLE,
     "assign drain   = !queue_empty && !(protect && outgoing.index[9:7] == protect_module)",
     "assign drain   = !queue_empty"),
    ("frame count survives reset", "reset.warmup", ENGINE,
     "      frames_seen <= '0;\n", "      frames_seen <= frames_seen;\n"),
    ("ramp survives reset", "reset.ramp", ENGINE,
     "      ramp             <= '0;\n", "      ramp             <= ramp;\n"),
    ("detector count from the package", "random.bins", ENGINE,
     "if (detector == 7'(DETECTOR_COUNT - 1))", "if (detector == 7'(DETECTORS - 1))"),
    ("contribution sent to the wrong bank", "random.timing", ENGINE,
     "contribution_valid <= window_module[0] ? 2'b10 : 2'b01;", "contribution_valid <= window_module[0] ? 2'b01 : 2'b10;"),
    ("K re read back as K im", "random.readback", TABLE,
     "4'd1:    read_data = {14'd0, read_coefficient_re};", "4'd1:    read_data = {14'd0, read_coefficient_im};"),
    ("gain cut to three bits", "random.readback", TABLE,
     "? 4'd14 : write_data[3:0];", "? 4'd14 : {1'b0, write_data[2:0]};"),
    ("reads overtake queued writes", "order.readback", TABLE,
     "read_hold <= accept_write || !queue_empty || pending_valid;", "read_hold <= 1'b0;"),
    ("reads held for ever", "order.order", TABLE,
     "read_hold <= accept_write || !queue_empty || pending_valid;", "read_hold <= 1'b1;"),
    ("integrator sum one bit short", "saturation.bins", ENGINE,
     "sum_i <= 34'(integrator_i_18) + increment_i;", "sum_i <= 34'(33'(34'(integrator_i_18) + increment_i));"),
    ("contributions one cycle past the window", "detectors68.window", ENGINE,
     SEND_BLOCK, LATE_SEND_BLOCK),
]


def plant(folder, file_name, original, planted):
    for name in FILES:
        os.makedirs(os.path.dirname(os.path.join(folder, name)), exist_ok=True)
        shutil.copy(os.path.join(ROOT, name), os.path.join(folder, name))
    path = os.path.join(folder, file_name)
    text = open(path).read()
    if text.count(original) != 1:
        return False
    open(path, "w").write(text.replace(original, planted))
    return True


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--build", required=True)
    parser.add_argument("--nco", required=True)
    parser.add_argument("numbers", nargs="*", type=int, help="plant only these faults, counted from 0")
    args = parser.parse_args()
    cases = os.path.join(os.path.dirname(args.build), "cases")
    caught = missed = 0

    # bad NCO table
    bad = os.path.join(args.build, "nco_bad.hex")
    os.makedirs(args.build, exist_ok=True)
    lines = open(os.path.join(ROOT, args.nco)).read().splitlines()
    lines[500] = "f" + lines[500][1:]
    open(bad, "w").write("\n".join(lines) + "\n")
    result = subprocess.run([sys.executable, os.path.join(HERE, "engine_cases.py"), "--check-nco", bad],
                            capture_output=True, text=True, cwd=ROOT)
    ok = result.returncode != 0 and "FAIL nco.folding" in result.stdout
    print(("caught" if ok else "MISSED") + ": corrupted NCO word fails nco.folding")
    caught, missed = caught + ok, missed + (not ok)

    for number, (name, target, file_name, original, planted) in enumerate(FAULTS):
        if args.numbers and number not in args.numbers:
            continue
        case, check = target.split(".")
        folder = os.path.join(args.build, f"fault{number:02d}")
        if not plant(folder, file_name, original, planted):
            print(f"MISSED: {name} (text not found once in {file_name})")
            missed += 1
            continue
        if not os.path.exists(os.path.join(cases, case + ".txt")):
            subprocess.run([sys.executable, os.path.join(HERE, "engine_cases.py"), "--out", cases, case],
                           check=True, cwd=ROOT)
        count = "68" if case == "detectors68" else "64"
        build = subprocess.run(
            ["verilator", "--cc", "--exe", "--build", "-j", "2", "-O2", "-Wno-fatal", "-Wno-UNUSEDPARAM",
             "--top-module", "detector_engine", f"-GDETECTOR_COUNT={count}", f'-GNCO_TABLE="{args.nco}"',
             "-Mdir", os.path.join(folder, "obj"), "-o", "engine_tb",
             *[os.path.join(folder, f) for f in FILES], os.path.join(HERE, "engine_tb.cpp")],
            capture_output=True, text=True, cwd=ROOT)
        if build.returncode != 0:
            print(f"MISSED: {name} (does not build)")
            missed += 1
            continue
        run = subprocess.run([os.path.join(folder, "obj", "engine_tb"), os.path.join(cases, case + ".txt"), count],
                             capture_output=True, text=True, cwd=ROOT)
        failed = re.search(rf"^FAIL {re.escape(target)} .*$", run.stdout, re.M)
        ok = failed is not None
        print(("caught" if ok else "MISSED") + f": {name} fails {target}"
              + (f" ({failed.group(0)[len('FAIL ' + target) + 1:]})" if ok else ""))
        caught, missed = caught + ok, missed + (not ok)
    print(f"{caught} passed, {missed} failed")
    return 0 if missed == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
