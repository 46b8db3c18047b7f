#!/usr/bin/env python3
# Synthesis bank planted faults

import os
import shutil
import subprocess
import sys

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", "..", ".."))
BUILD = os.path.join(ROOT, "build", "synthesis", "planted")

# name, file, original text, planted text, case, check that must fail
FAULTS = [
    ("newest sum not forwarded", "synthesis_bins.sv",
     "match[0] = a_valid && a_key == q_key;", "match[0] = 1'b0;", "pileup", "merge"),
    ("oldest forwarded sum dropped", "synthesis_bins.sv",
     "localparam int AGES     = 5;", "localparam int AGES     = 4;", "pileup", "merge"),
    ("bins not cleared after the merge", "synthesis_bins.sv",
     "lower_write <= clear_pair != 8'd128;", "lower_write <= 1'b0;", "random", "merge"),
    ("bin sums wrap instead of saturating", "synthesis_bins.sv",
     "if (value[SUM_BITS - 1:17] != {(SUM_BITS - 17){value[SUM_BITS - 1]}})", "if (1'b0)",
     "saturation", "merge"),
    ("mirror ignores the rounding bit of q", "synthesis_merge.sv",
     "odd         <= difference_re[0];", "odd         <= 1'b0;", "random", "merge"),
    ("p.im kept to 18 bits", "synthesis_merge.sv",
     "p_im        <= 19'((20'(sum_im) + 20'sd1) >>> 1);",
     "p_im        <= 19'(18'((20'(sum_im) + 20'sd1) >>> 1));", "full_scale", "merge"),
    ("forward transform in place of the inverse", "synthesis_bank.sv",
     "fft_r22sdf #(.INVERSE(1'b1)", "fft_r22sdf #(.INVERSE(1'b0)", "random", "transform"),
    ("prototype read without mirroring", "synthesis_filter.sv",
     "assign tap_read[k] = i[2] ? ~{i[1:0], j} : {i[1:0], j};", "assign tap_read[k] = {i[1:0], j};",
     "random", "words"),
    ("DAC word wraps instead of saturating", "synthesis_filter.sv",
     "if (rounded[20:15] != {6{rounded[20]}})", "if (1'b0)", "saturation", "words"),
    ("warm-up one frame short", "synthesis_bank.sv",
     "frames[c] > 5'(WARMUP_FRAMES)", "frames[c] >= 5'(WARMUP_FRAMES)", "random", "warm-up"),
    ("frame count kept over a reset", "synthesis_bank.sv",
     "        frames[c]      <= '0;\n", "", "reset", "warm-up"),
    ("merge reads the bins two cycles early", "synthesis_bank.sv",
     "localparam int MERGE_SLOT    = 5;", "localparam int MERGE_SLOT    = 3;", "pileup", "merge"),
    ("merge starts 20 periods late", "synthesis_bank.sv",
     "phase == origin(c) + 8'(SYNTHESIS_START)", "phase == origin(c) + 8'(SYNTHESIS_START + 20)",
     "random", "write before read"),
]


def main():
    chosen = [int(n) for n in sys.argv[1:]] or range(1, len(FAULTS) + 1)
    caught = 0
    missed = 0
    for number in chosen:
        name, file, original, planted, case, check = FAULTS[number - 1]
        folder = os.path.join(BUILD, str(number))
        shutil.rmtree(folder, ignore_errors=True)
        shutil.copytree(os.path.join(ROOT, "rtl"), os.path.join(folder, "rtl"))
        path = os.path.join(folder, "rtl", "dsp", file)
        text = open(path).read()
        if text.count(original) != 1:
            print(f"FAIL  fault {number} ({name}): original text found {text.count(original)} times in {file}")
            missed += 1
            continue
        open(path, "w").write(text.replace(original, planted))

        print(f"fault {number}: {name}, expecting the {case} {check} check to fail", flush=True)
        environment = dict(os.environ, SYNTHESIS_RTL=os.path.join(folder, "rtl"),
                           SYNTHESIS_BUILD=os.path.join(folder, "unit"))
        result = subprocess.run(["sh", os.path.join(ROOT, "tb", "unit", "synthesis", "run.sh"), case],
                                cwd=ROOT, env=environment, capture_output=True, text=True)
        lines = result.stdout.splitlines()
        failing = [line for line in lines if line.startswith(f"FAIL  {case} {check}:")]
        if failing and result.returncode != 0:
            print(f"pass  fault {number} caught: {failing[0][6:]}")
            caught += 1
        else:
            print(f"FAIL  fault {number} missed")
            for line in lines[-8:]:
                print(f"      {line}")
            missed += 1
    print(f"{caught} passed, {missed} failed")
    return 1 if missed else 0


if __name__ == "__main__":
    sys.exit(main())
