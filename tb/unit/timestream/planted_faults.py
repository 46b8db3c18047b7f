#!/usr/bin/env python3
"""Plant faults in copies of the timestream RTL and check that the testbench catches each.

Usage: planted_faults.py [fault number ...]
"""

import os
import shutil
import subprocess
import sys

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", "..", ".."))
RTL = os.path.join(ROOT, "rtl", "timestream")
BUILD = os.path.join(ROOT, "build", "timestream", "planted")

# name, file, [(original text, planted text), ...]
FAULTS = [
    ("rounding without the half", "timestream_decimator.sv",
     [("rounded <= sum_old + (SUM_BITS'(1) << (window_shift - 4'd1));", "rounded <= sum_old;")]),
    ("IRIG-B time taken at the frame end", "timestream_decimator.sv",
     [("end_seconds <= start_seconds;", "end_seconds <= irig_seconds;")]),
    ("new ratio taken in mid-frame", "timestream_decimator.sv",
     [("      if (starting)\n        active_shift <= next_shift;", "      active_shift <= next_shift;")]),
    ("flags sampled only at window openings", "timestream_decimator.sv",
     [("flags_seen[m] <= flags_seen[m] | conditions;", "flags_seen[m] <= flags_seen[m];")]),
    ("no room check before a datagram", "timestream_decimator.sv",
     [("assign room = write_open && write_free >= (FIFO_ADDRESS_BITS + 1)'(DATAGRAM_WORDS);",
       "assign room = write_open;")]),
    ("fragment committed after the FIFO closes", "timestream_decimator.sv",
     [("write_enable <= header_active || (valid_4 && !(last_4 && broken));",
       "write_enable <= header_active || valid_4;"),
      ("write_commit <= valid_4 && last_4 && !broken;", "write_commit <= valid_4 && last_4;"),
      ("write_abort  <= valid_4 && last_4 && broken;", "write_abort  <= 1'b0;")]),
    ("drop count left out of the header", "timestream_decimator.sv",
     [("{4'd0, window_shift, 8'd0, dropped}", "{4'd0, window_shift, 8'd0, 16'd0}")]),
    ("module 0's warm-up given to every module", "timestream_decimator.sv",
     [("assign conditions        = {!irig_time_valid, 1'b0, frame_fault_flags};",
       "assign conditions        = {!irig_time_valid, warm_up, frame_fault_flags};")]),
    ("drop count shown in Gray code", "timestream_packetizer.sv",
     [("status_stream_dropped[b] <= ^(dropped_gray_seen >> b);",
       "status_stream_dropped[b] <= dropped_gray_seen[b];")]),
    ("wrong multicast prefix", "timestream_packetizer.sv",
     [("24'h01_00_5e", "24'h01_00_5f")]),
    ("disabled modules sent", "timestream_packetizer.sv",
     [("if (fill_done && module_enable[fill_module])", "if (fill_done)")]),
    ("upper half latched on its own read", "dsp_registers.sv",
     [("if (table_address == FRAME_LOW)\n        frame_high", "if (table_address == FRAME_HIGH)\n        frame_high")]),
    ("frame counter loses its carry", "frame_counter.sv",
     [("if (low_full)", "if (1'b0)")]),
    ("decimation not clamped", "dsp_registers.sv",
     [("decimation_shift <= SHIFT_MAX;", "decimation_shift <= table_write_data[3:0];")]),
]


def plant(number):
    name, file_name, edits = FAULTS[number]
    rtl = os.path.join(BUILD, f"fault{number}", "rtl")
    shutil.rmtree(rtl, ignore_errors=True)
    shutil.copytree(RTL, rtl)
    path = os.path.join(rtl, file_name)
    with open(path) as source:
        text = source.read()
    for original, planted in edits:
        if text.count(original) != 1:
            print(f"FAIL fault {number} ({name}): its line is not found once in {file_name}")
            return False
        text = text.replace(original, planted)
    with open(path, "w") as source:
        source.write(text)
    print(f"planted: fault {number}, {name}", flush=True)
    environment = dict(os.environ, TIMESTREAM_RTL=rtl, TIMESTREAM_BUILD=os.path.join(BUILD, f"fault{number}"))
    result = subprocess.run(["bash", "tb/unit/timestream/run.sh"], cwd=ROOT, env=environment,
                            capture_output=True, text=True)
    failures = [line for line in result.stdout.splitlines() if line.startswith("FAIL")]
    caught = result.returncode != 0 and bool(failures)
    for line in failures[:3]:
        print(f"  {line}")
    print(f"{'PASS' if caught else 'FAIL'} fault {number} ({name}) {'caught' if caught else 'missed'}", flush=True)
    return caught


def main():
    numbers = [int(arg) for arg in sys.argv[1:]] or range(len(FAULTS))
    results = [plant(number) for number in numbers]
    print(f"{sum(results)} passed, {len(results) - sum(results)} failed")
    sys.exit(0 if all(results) else 1)


if __name__ == "__main__":
    main()
