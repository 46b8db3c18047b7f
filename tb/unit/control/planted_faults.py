#!/usr/bin/env python3
"""Plant faults in copies of the control RTL and check that a testbench catches each.

Usage: planted_faults.py [verilator|icarus] [fault number ...]
"""

import os
import re
import shutil
import subprocess
import sys

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", "..", ".."))
RTL = os.path.join(ROOT, "rtl", "control")
BUILD = os.path.join(ROOT, "build", "control", "planted")

# name, file, original text, planted text, testbench
FAULTS = [
    ("DCO low limit accepts 100 MHz", "control_clock_monitor.sv",
     "DCO_LOW        = 171;", "DCO_LOW        = 120;", "tb_clock_monitor"),
    ("DCO stall limit too long", "control_clock_monitor.sv",
     "DCO_STALL       = 16;", "DCO_STALL       = 200;", "tb_clock_monitor tb_fault_machine tb_start_sequencer"),
    ("reference stall limit too long", "control_clock_monitor.sv",
     "REFERENCE_STALL = 64;", "REFERENCE_STALL = 4000;", "tb_clock_monitor tb_fault_machine"),
    ("reference high limit too wide", "control_clock_monitor.sv",
     "REFERENCE_HIGH = 52;", "REFERENCE_HIGH = 60;", "tb_clock_monitor"),
    ("clock fault keeps glitchless mode", "control_fault_machine.sv",
     "        dac_clock_plain_mux <= 1'b1;\n        dac_force_midscale  <= 1'b1;\n        outputs_allowed",
     "        dac_force_midscale  <= 1'b1;\n        outputs_allowed", "tb_fault_machine"),
    ("good time cut short", "control_fault_machine.sv",
     "timer == TIMER_BITS'(GOOD_CYCLES)", "timer == TIMER_BITS'(10)", "tb_fault_machine"),
    ("select leaves the local clock before the mode", "control_fault_machine.sv",
     "            state               <= SWITCH_MODE;\n            timer               <= '0;\n            dac_clock_plain_mux <= 1'b0;",
     "            state               <= SWITCH_MODE;\n            timer               <= '0;\n            dac_clock_select    <= 1'b0;",
     "tb_fault_machine"),
    ("restart ignores the reference", "control_fault_machine.sv",
     "sample_clock_good && reference_good && synth_locked", "sample_clock_good && synth_locked",
     "tb_fault_machine"),
    ("midscale released before the sample path", "control_fault_machine.sv",
     "        HOLD: begin\n          dac_force_midscale <= !sample_path_ready;",
     "        HOLD: begin\n          dac_force_midscale <= 1'b0;", "tb_fault_machine"),
    ("dsp released with adc_bit", "control_start_sequencer.sv",
     "            adc_bit_reset <= 1'b0;\n            dac_reset     <= 1'b0;",
     "            adc_bit_reset <= 1'b0;\n            dsp_reset     <= 1'b0;\n            dac_reset     <= 1'b0;",
     "tb_start_sequencer"),
    ("no restart on sample clock loss", "control_start_sequencer.sv",
     "(step >= STEP_RELEASE_ADC && !clock_ready)", "(1'b0 && !clock_ready)", "tb_start_sequencer"),
    ("clocks awaited before programming", "control_start_sequencer.sv",
     "            step      <= STEP_SYNTHESIZER;\n            timer     <= '0;\n            rom_index <= 4'(ROM_SYNTHESIZER);",
     "            step      <= STEP_WAIT_CLOCKS;\n            timer     <= '0;\n            rom_index <= 4'(ROM_SYNTHESIZER);",
     "tb_start_sequencer"),
    ("output format write skipped", "control_pkg.sv",
     "ROM_ADC_TEST    = 7;", "ROM_ADC_TEST    = 8;", "tb_start_sequencer"),
    ("receiver takes a request held over its reset", "table_port_dsp.sv",
     "if (armed && request_seen)", "if (request_seen)", "tb_table_handshake tb_start_sequencer"),
    ("receiver arms on its own reset value", "table_port_dsp.sv",
     "control_synchronizer #(.RESET_VALUE (1'b1)) request_sync", "control_synchronizer #(.RESET_VALUE (1'b0)) request_sync",
     "tb_table_handshake"),
    ("read data cleared by reset", "table_port_dsp.sv",
     "  always_ff @(posedge clk_dsp)\n    if (state == READ_SAMPLE)",
     "  always_ff @(posedge clk_dsp or posedge dsp_reset)\n    if (dsp_reset)\n      table_acknowledge_data <= '0;\n    else if (state == READ_SAMPLE)",
     "tb_table_handshake"),
    ("read data sampled a cycle early", "table_port_dsp.sv",
     "        READ_FIRST:\n          state <= READ_SECOND;", "        READ_FIRST:\n          state <= READ_SAMPLE;",
     "tb_table_handshake tb_start_sequencer"),
    ("sender waits for ever on a stopped dsp clock", "control_table_arbiter.sv",
     "!dsp_available || timer == TIMER_BITS'(TIMEOUT_CYCLES - 1)", "!dsp_available",
     "tb_table_handshake"),
    ("request raised while dsp is in reset", "control_table_arbiter.sv",
     ["          if (pending) begin\n            if (dsp_available)",
      "        LOAD:\n          if (dsp_available)"],
     ["          if (pending) begin\n            if (1'b1)",
      "        LOAD:\n          if (1'b1)"],
     "tb_table_handshake"),
    ("no quiet time after reset", "control_table_arbiter.sv",
     "timer == TIMER_BITS'(QUIET_CYCLES - 1)", "1'b1", "tb_table_handshake"),
    ("dsp taken as not ready after an eth reset", "control_table_arbiter.sv",
     "control_synchronizer #(.RESET_VALUE (1'b1)) ready_sync", "control_synchronizer ready_sync",
     "tb_table_handshake"),
    ("DCO high limit rejects 140 MHz", "control_clock_monitor.sv",
     "DCO_HIGH       = 179;", "DCO_HIGH       = 170;", "tb_clock_monitor"),
    ("stopped input counted as in range", "control_rate_monitor.sv",
     ["assign stalled = quiet == QUIET_BITS'(STALL_CYCLES);", "rate_ok    <= total >= COUNT_BITS'(LOW_LIMIT)"],
     ["assign stalled = 1'b0;", "rate_ok    <= 1'b1"], "tb_clock_monitor"),
    ("window ten times longer", "control_clock_monitor.sv",
     ["WINDOW_CYCLES  = 1000;", "DCO_LOW        = 171;", "DCO_HIGH       = 179;",
      "REFERENCE_LOW  = 48;", "REFERENCE_HIGH = 52;"],
     ["WINDOW_CYCLES  = 10000;", "DCO_LOW        = 1740;", "DCO_HIGH       = 1760;",
      "REFERENCE_LOW  = 495;", "REFERENCE_HIGH = 505;"], "tb_clock_monitor tb_fault_machine"),
    ("synthesizer lock inverted", "control_clock_monitor.sv",
     ".data_in (synth_lock_pin), .data_out (synth_locked)", ".data_in (!synth_lock_pin), .data_out (synth_locked)",
     "tb_clock_monitor tb_fault_machine"),
    ("reset selects the sample clock", "control_fault_machine.sv",
     "      dac_clock_select    <= 1'b1;\n      dac_clock_plain_mux <= 1'b1;\n      dac_force_midscale  <= 1'b1;\n      outputs_allowed     <= 1'b0;\n      clock_ready         <= 1'b0;\n    end else begin",
     "      dac_clock_select    <= 1'b0;\n      dac_clock_plain_mux <= 1'b1;\n      dac_force_midscale  <= 1'b1;\n      outputs_allowed     <= 1'b0;\n      clock_ready         <= 1'b0;\n    end else begin",
     "tb_fault_machine"),
    ("PLL released without a DCO", "control_fault_machine.sv",
     "          if (!dco_good) begin\n            sample_pll_reset <= 1'b1;", "          if (!dco_good) begin\n            sample_pll_reset <= 1'b0;",
     "tb_fault_machine"),
    ("midscale held until the outputs run", "control_fault_machine.sv",
     "        HOLD: begin\n          dac_force_midscale <= !sample_path_ready;",
     "        HOLD: begin\n          dac_force_midscale <= 1'b1;", "tb_fault_machine"),
    ("ramp flag cleared with the outputs", "control_fault_machine.sv",
     "frame_fault_flags[3] <= !outputs_allowed || ramp_timer != RAMP_BITS'(RAMP_CYCLES);",
     "frame_fault_flags[3] <= !outputs_allowed;", "tb_fault_machine"),
    ("ramp flag stuck", "control_fault_machine.sv",
     "frame_fault_flags[3] <= !outputs_allowed || ramp_timer != RAMP_BITS'(RAMP_CYCLES);",
     "frame_fault_flags[3] <= 1'b1;", "tb_fault_machine"),
    ("reference loss handled as a clock fault", "control_fault_machine.sv",
     "assign sample_clock_good = dco_good && sample_pll_locked;",
     "assign sample_clock_good = dco_good && sample_pll_locked && reference_good;", "tb_fault_machine tb_start_sequencer"),
    ("reference flag never set", "control_fault_machine.sv",
     "frame_fault_flags[0] <= !reference_good;", "frame_fault_flags[0] <= 1'b0;", "tb_fault_machine"),
    ("synthesizer lock ignored", "control_fault_machine.sv",
     "reference_good && synth_locked && local_pll_locked", "reference_good && local_pll_locked", "tb_fault_machine"),
    ("synthesizer flag never set", "control_fault_machine.sv",
     "frame_fault_flags[1] <= !synth_locked;", "frame_fault_flags[1] <= 1'b0;", "tb_fault_machine"),
    ("sample clock flag never set", "control_fault_machine.sv",
     "frame_fault_flags[2] <= !clock_ready || !sample_clock_good;", "frame_fault_flags[2] <= 1'b0;", "tb_fault_machine"),
    ("PLL lock ignored", "control_fault_machine.sv",
     "assign sample_clock_good = dco_good && sample_pll_locked;", "assign sample_clock_good = dco_good;", "tb_fault_machine"),
    ("PLL lock never times out", "control_fault_machine.sv",
     "end else if (pll_timer == PLL_BITS'(LOCK_TIMEOUT_CYCLES - 1)) begin", "end else if (1'b0) begin", "tb_fault_machine"),
    ("clock fault without midscale", "control_fault_machine.sv",
     "        dac_force_midscale  <= 1'b1;\n        outputs_allowed     <= 1'b0;\n        clock_ready         <= 1'b0;\n      end\n    end",
     "        outputs_allowed     <= 1'b0;\n        clock_ready         <= 1'b0;\n      end\n    end", "tb_fault_machine tb_start_sequencer"),
    ("reference loss keeps ready for ever", "control_rate_monitor.sv",
     ["      stall_seen <= 1'b1;\n      rate_ok    <= 1'b0;", "        stall_seen <= stalled;"],
     ["      stall_seen <= 1'b0;\n      rate_ok    <= 1'b0;", "        stall_seen <= stall_seen || stalled;"],
     "tb_fault_machine tb_start_sequencer"),
    ("train request left unreset", "control_start_sequencer.sv",
     "      train_request     <= 1'b0;\n      adc_bit_reset     <= 1'b1;\n      dac_reset         <= 1'b1;\n      dsp_reset         <= 1'b1;\n      sample_path_ready <= 1'b0;\n    end else if (restart)",
     "      adc_bit_reset     <= 1'b1;\n      dac_reset         <= 1'b1;\n      dsp_reset         <= 1'b1;\n      sample_path_ready <= 1'b0;\n    end else if (restart)",
     "tb_start_sequencer", "icarus"),
    ("dsp out of reset at power-up", "control_start_sequencer.sv",
     "      dsp_reset         <= 1'b1;\n      sample_path_ready <= 1'b0;\n    end else if (restart)",
     "      dsp_reset         <= 1'b0;\n      sample_path_ready <= 1'b0;\n    end else if (restart)", "tb_start_sequencer"),
    ("restart keeps dsp running", "control_start_sequencer.sv",
     "      dac_reset         <= 1'b1;\n      dsp_reset         <= 1'b1;\n      sample_path_ready <= 1'b0;\n    end else begin",
     "      dac_reset         <= 1'b1;\n      sample_path_ready <= 1'b0;\n    end else begin", "tb_start_sequencer"),
    ("SPI repeats the first bit", "control_spi_master.sv",
     "data_out <= shift[FRAME_BITS-2];", "data_out <= shift[FRAME_BITS-1];", "tb_start_sequencer"),
    ("SDIO driven after the frame", "control_spi_master.sv",
     "            data_out    <= 1'b0;\n            data_enable <= 1'b0;", "            data_out    <= 1'b0;",
     "tb_start_sequencer"),
    ("sequencer never times out", "control_start_sequencer.sv",
     "&& timer == TIMER_BITS'(TIMEOUT_CYCLES - 1));", "&& 1'b0);", "tb_start_sequencer"),
    ("training result ignored", "control_start_sequencer.sv",
     "              if (train_ok) begin", "              if (1'b1) begin", "tb_start_sequencer"),
    ("refusal waits for the quiet time", "control_table_arbiter.sv",
     "          if (pending && !dsp_available) begin\n            client_acknowledge <= 1'b1;\n            client_error       <= 1'b1;\n          end\n        end",
     "        end", "tb_start_sequencer"),
    ("every reply an error", "control_table_arbiter.sv",
     "            client_error       <= 1'b0;", "            client_error       <= 1'b1;", "tb_start_sequencer"),
    ("write repeated while the request is held", "table_port_dsp.sv",
     "              table_write_strobe <= 1'b1;\n              state              <= ANSWER;",
     "              table_write_strobe <= 1'b1;\n              state              <= IDLE;", "tb_start_sequencer"),
    ("read let past a queued table write", "table_port_dsp.sv",
     "end else if (table_read_hold) begin", "end else if (1'b0) begin", "tb_table_handshake"),
    ("dsp readiness ignored", "control_table_arbiter.sv",
     "assign dsp_available = ready_seen && !dsp_reset_request;", "assign dsp_available = 1'b1;", "tb_table_handshake"),
]


def kind(line):
    """Check name with its numbers masked, so that instances of one check count once."""
    return re.sub(r"[0-9]+(\.[0-9]+)?", "#", line.split(" ", 1)[1]).strip()


def check_kinds(simulator):
    """Names of every check in a clean run."""
    kinds = set()
    env = dict(os.environ, CONTROL_BUILD=os.path.join(BUILD, "clean", simulator))
    result = subprocess.run([os.path.join(ROOT, "tb", "unit", "control", "run.sh"), simulator],
                            env=env, capture_output=True, text=True)
    for line in result.stdout.splitlines():
        line = line.strip()
        if line.startswith("PASS ") or line.startswith("FAIL "):
            kinds.add(kind(line))
    return kinds


def main():
    simulator = sys.argv[1] if len(sys.argv) > 1 else "verilator"
    chosen = {int(arg) for arg in sys.argv[2:]}
    missed = 0
    caught_kinds = set()
    for number, fault in enumerate(FAULTS, 1):
        name, filename, original, planted, test = fault[:5]
        fault_simulator = fault[5] if len(fault) > 5 else simulator
        if chosen and number not in chosen:
            continue
        folder = os.path.join(BUILD, f"{number:02d}")
        shutil.rmtree(folder, ignore_errors=True)
        shutil.copytree(RTL, os.path.join(folder, "rtl"))
        path = os.path.join(folder, "rtl", filename)
        text = open(path).read()
        originals = original if isinstance(original, list) else [original]
        planteds = planted if isinstance(planted, list) else [planted]
        counts = [text.count(item) for item in originals]
        if counts != [1] * len(originals):
            print(f"{number:2d} {name}: original text found {counts} times, not planted")
            missed += 1
            continue
        for item, replacement in zip(originals, planteds):
            text = text.replace(item, replacement)
        open(path, "w").write(text)
        env = dict(os.environ, CONTROL_RTL=os.path.join(folder, "rtl"),
                   CONTROL_BUILD=os.path.join(folder, fault_simulator))
        result = subprocess.run([os.path.join(ROOT, "tb", "unit", "control", "run.sh"), fault_simulator]
                                + test.split(), env=env, capture_output=True, text=True)
        failures = [line.strip() for line in result.stdout.splitlines() if line.strip().startswith("FAIL ")]
        caught_kinds.update(kind(line) for line in failures)
        if result.returncode != 0:
            print(f"{number:2d} {name}: caught by {test} ({fault_simulator})")
            for line in failures:
                print(f"     {line}")
        else:
            print(f"{number:2d} {name}: NOT caught by {test}")
            missed += 1
    print(f"{(len(chosen) or len(FAULTS)) - missed} caught, {missed} missed")

    # every check must have failed at least once
    unseen = 0
    if not chosen:
        print("checks never seen to fail:")
        for name in sorted(check_kinds(simulator) - caught_kinds):
            print(f"  {name}")
            unseen += 1
        print(f"{unseen} checks never seen to fail")
    return 1 if missed or unseen else 0


if __name__ == "__main__":
    sys.exit(main())
