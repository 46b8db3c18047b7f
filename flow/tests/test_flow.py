# Flow script tests

import json
import os
import subprocess
import sys
import time
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT / "mutation"))
import faults  # noqa: E402


def run(arguments, cwd=ROOT, **kwargs):
    return subprocess.run([sys.executable, *arguments], cwd=cwd, capture_output=True, text=True, **kwargs)


# stamps

def stage(tmp_path, inputs, command):
    return run([str(ROOT / "flow/stamp.py"), "--stage", "demo", "--build", str(tmp_path / "build"),
                "--input", *inputs, "--", *command], cwd=tmp_path)


def test_stamp_follows_content_not_dates(tmp_path):
    source = tmp_path / "source.txt"
    source.write_text("one\n")
    command = [sys.executable, "-c", "open('runs','a').write('x')"]
    assert stage(tmp_path, ["source.txt"], command).returncode == 0
    assert "up to date" in stage(tmp_path, ["source.txt"], command).stdout
    time.sleep(0.01)
    os.utime(source)
    assert "up to date" in stage(tmp_path, ["source.txt"], command).stdout
    source.write_text("two\n")
    assert stage(tmp_path, ["source.txt"], command).returncode == 0
    assert (tmp_path / "runs").read_text() == "xx"


def test_stamp_refuses_missing_input(tmp_path):
    result = stage(tmp_path, ["absent.txt"], ["true"])
    assert result.returncode != 0 and "missing inputs" in result.stderr


def test_stamp_failed_stage_reruns(tmp_path):
    (tmp_path / "source.txt").write_text("one\n")
    command = [sys.executable, "-c", "open('runs','a').write('x'); raise SystemExit(1)"]
    assert stage(tmp_path, ["source.txt"], command).returncode != 0
    assert stage(tmp_path, ["source.txt"], command).returncode != 0
    assert (tmp_path / "runs").read_text() == "xx"


# testbench closing line

@pytest.mark.parametrize("output, expected", [
    ("case a\n3 passed, 0 failed\n", 0),
    ("case a\n", 1),
    ("2 passed, 1 failed\n", 1),
    ("0 passed, 0 failed\n", 1),
])
def test_testbench_needs_clean_closing_line(output, expected):
    result = run(["flow/run_tests.py", "check", "--", sys.executable, "-c", f"print({output!r}, end='')"])
    assert (result.returncode != 0) == bool(expected)


# nextpnr reports

CLEAN_LOG = """Info: Routing complete.
Info: Router1 time 1.32s
Info: Checksum: 0xf35e16e3

Info: Critical path report for clock 'clk' (posedge -> posedge):
Info:       type curr  total name
Info:   clk-to-q  0.40  0.40 Source a_TRELLIS_FF_Q.Q
Info:    routing  0.53  0.92 Net a (65,61) -> (66,61)
Info:                          Sink b_TRELLIS_FF_Q.M
Info:                          Defined in:
Info:                               rtl/top/readout_top.sv:12.3-12.9
Info:      setup  0.00  0.92 Source b_TRELLIS_FF_Q.M
Info: 0.40 ns logic, 0.53 ns routing

Info: Max frequency for clock 'clk': 200.00 MHz (PASS at 120.00 MHz)

Info: Max delay posedge clk -> <async>: 2.72 ns

Info: Slack histogram:
Info:  legend: * represents 1 endpoint(s)
Info:          + represents [1,1) endpoint(s)
Info: [  3000,   4000) |***+

Info: Program finished normally.
"""

HOLD_LINES = """Info: 1 Hold/min time violations (showing 10 worst paths):

ERROR: Hold/min time violation for clock 'clk':
Info:       type curr  total name
Info:   clk-skew -0.76 -0.76 Net clk (57,11) -> (57,9)
Info:                          Sink b_TRELLIS_FF_Q.CLK
Info:   clk-to-q  0.52 -0.24 Source a_TRELLIS_FF_Q.Q
Info:       hold -0.12 -0.36 Source b_TRELLIS_FF_Q.M
Info: 0.52 ns logic, 0.00 ns routing
"""


def report(tmp_path, log, fmax=None, extra=None):
    data = {"critical_paths": [], "fmax": fmax or {"clk": {"achieved": 200.0, "constraint": 120.0}},
            "utilization": {bel: {"available": count, "used": 1} for bel, count in
                            {"TRELLIS_COMB": 83640, "TRELLIS_FF": 83640, "DP16KD": 208, "MULT18X18D": 156,
                             "TRELLIS_IO": 365}.items()}}
    data.update(extra or {})
    (tmp_path / "report.json").write_text(json.dumps(data))
    (tmp_path / "nextpnr.log").write_text(log)
    return run(["flow/timing_report.py", "--stage", "pnr", "--report", str(tmp_path / "report.json"),
                "--log", str(tmp_path / "nextpnr.log")])


def test_timing_report_clean(tmp_path):
    result = report(tmp_path, CLEAN_LOG)
    assert result.returncode == 0, result.stderr
    assert "Hold: 0 violations" in result.stdout and "Timing met" in result.stdout


def test_timing_report_rejects_unparsed_line(tmp_path):
    result = report(tmp_path, CLEAN_LOG.replace("Info: Slack histogram:", "Info: Something new:"))
    assert result.returncode != 0 and "unparsed line" in result.stderr


def test_timing_report_rejects_missing_section(tmp_path):
    assert report(tmp_path, CLEAN_LOG, extra={"unknown": 1}).returncode != 0
    assert report(tmp_path, CLEAN_LOG.replace("Info: Routing complete.\n", "")).returncode != 0
    without_histogram = "\n".join(line for line in CLEAN_LOG.splitlines() if "|" not in line and "histogram" not in
                                  line and "represents" not in line)
    assert report(tmp_path, without_histogram).returncode != 0


def test_timing_report_fails_on_hold_and_fmax(tmp_path):
    held = CLEAN_LOG.replace("Info: Slack histogram:", HOLD_LINES + "Info: Slack histogram:")
    result = report(tmp_path, held)
    assert result.returncode == 3 and "1 hold violations" in result.stderr
    slow = CLEAN_LOG.replace("200.00 MHz (PASS", "100.00 MHz (FAIL")
    result = report(tmp_path, slow, fmax={"clk": {"achieved": 100.0, "constraint": 120.0}})
    assert result.returncode == 3 and "FAILED" in result.stdout


def test_timing_report_miss_with_another_error_is_a_failure(tmp_path):
    slow = CLEAN_LOG.replace("200.00 MHz (PASS", "100.00 MHz (FAIL")
    slow = slow.replace("Info: Program finished normally.", "ERROR: Failed to write the bitstream\nInfo: Program finished normally.")
    result = report(tmp_path, slow, fmax={"clk": {"achieved": 100.0, "constraint": 120.0}})
    assert result.returncode == 1 and "Failed to write" in result.stderr


# utilization

def utilization(tmp_path, types):
    stat = {"modules": {"\\readout_top": {"num_cells_by_type": types}}, "design": {"num_cells_by_type": types}}
    (tmp_path / "stat.json").write_text(json.dumps(stat))
    return run(["flow/utilization.py", "--hierarchy", str(tmp_path / "stat.json"), "--flat",
                str(tmp_path / "stat.json"), "--units", "flow/units.csv", "--top", "readout_top"])


def test_utilization_limits(tmp_path):
    assert utilization(tmp_path, {"LUT4": 1000, "DP16KD": 10}).returncode == 0
    assert utilization(tmp_path, {"LUT4": 1000, "DP16KD": 209}).returncode != 0
    assert utilization(tmp_path, {"LUT4": 1000, "$mul": 1}).returncode != 0


# I/O standards

def test_io_types_rejects_lvds25(tmp_path):
    netlist = {"modules": {"top": {"ports": {"fco": {"direction": "input", "bits": [2]}}}}}
    (tmp_path / "top.json").write_text(json.dumps(netlist))
    for standard, expected in (("LVDS", 0), ("LVDS25", 1)):
        (tmp_path / "pins.lpf").write_text(f'IOBUF PORT "fco" IO_TYPE={standard};\n')
        result = run(["flow/io_types.py", "--netlist", str(tmp_path / "top.json"), "--top", "top",
                      "--lpf", str(tmp_path / "pins.lpf")])
        assert (result.returncode != 0) == bool(expected), result.stdout


# release rules

def seeds(tmp_path, met):
    for seed, ok in met.items():
        folder = tmp_path / "pnr" / f"seed{seed}"
        folder.mkdir(parents=True, exist_ok=True)
        (folder / "summary.json").write_text(json.dumps({
            "timing_met": ok, "hold_violations": 0, "allow_timing_fail": False,
            "clocks": {"clk": {"achieved": 130.0 if ok else 110.0, "target": 120.0, "met": ok}}}))
    return run(["flow/seed_table.py", "--build", str(tmp_path), "--committed", "1", "--seeds", *met,
                "--output", str(tmp_path / "seeds.txt")])


def test_seed_rule(tmp_path):
    assert seeds(tmp_path, {"1": True, "2": False, "3": True, "4": False}).returncode == 0
    assert seeds(tmp_path, {"1": True, "2": False, "3": False, "4": False}).returncode != 0
    assert seeds(tmp_path, {"1": False, "2": True, "3": True, "4": True}).returncode != 0


def test_coverage_threshold(tmp_path):
    rtl = tmp_path / "unit.sv"
    rtl.write_text("module unit;\nendmodule\n")
    (tmp_path / "files.f").write_text(f"{rtl}\n")
    lines = "".join(f"DA:{n},{1 if n <= 9 else 0}\n" for n in range(1, 11))
    (tmp_path / "cover.info").write_text(f"SF:{rtl}\n{lines}end_of_record\n")
    arguments = ["flow/coverage_report.py", "--info", str(tmp_path / "cover.info"), "--files", str(tmp_path / "files.f")]
    assert run(arguments + ["--threshold", "90"]).returncode == 0
    assert run(arguments + ["--threshold", "95"]).returncode != 0


def test_coverage_exclusions_and_records(tmp_path):
    rtl = tmp_path / "unit.sv"
    rtl.write_text("module unit (input logic clk);\n  logic a;\n  always_ff @(posedge clk)\n    a <= !a;\n"
                   "`ifndef SYNTHESIS\n  always @(posedge clk)\n    if (a) $error(\"a\");\n`endif\nendmodule\n")
    wiring = tmp_path / "wiring.sv"
    wiring.write_text("module wiring (input logic a, output logic b);\n  assign b = a;\nendmodule\n")
    (tmp_path / "files.f").write_text(f"{rtl}\n{wiring}\n")
    (tmp_path / "cover.info").write_text(f"SF:{rtl}\nDA:3,5\nDA:4,5\nDA:6,5\nDA:7,0\nend_of_record\n")
    arguments = ["flow/coverage_report.py", "--info", str(tmp_path / "cover.info"), "--files", str(tmp_path / "files.f")]
    result = run(arguments + ["--threshold", "100"])
    assert result.returncode == 0, result.stdout
    report = (tmp_path / "coverage.txt").read_text()
    assert "unit.sv:7 (not hit)" in report and "lines left out of the count: 2" in report

    # a module with procedural code and no record fails, however high the figure
    wiring.write_text("module wiring (input logic clk, output logic b);\n  always_ff @(posedge clk) b <= !b;\n"
                      "endmodule\n")
    result = run(arguments + ["--threshold", "100"])
    assert result.returncode != 0 and "wiring.sv has no coverage record" in result.stdout


# planted faults

DESIGN = """module counter (input logic clk, input logic reset, output logic [7:0] count);
  logic [7:0] next;
  always_comb next = count + 8'd1;
  always_ff @(posedge clk)
    if (reset) count <= '0;
    else count <= next;
endmodule
"""


def design(root, text, name="rtl/counter.sv"):
    (root / "flow").mkdir(parents=True, exist_ok=True)
    (root / "rtl").mkdir(exist_ok=True)
    (root / name).write_text(text)
    (root / "flow/rtl_files.f").write_text(f"{name}\n")


def drawn_row(root):
    lines = (root / "rtl/counter.sv").read_text().splitlines()
    number = next(i for i, line in enumerate(lines) if "count + 8'd1" in line)
    return {"kind": "rtl", "file": "rtl/counter.sv", "line": faults.normalize("rtl", lines[number]),
            "before": faults.context(lines, number, "rtl", -1), "after": faults.context(lines, number, "rtl", 1),
            "operator": "swap_add_sub", "target": "+", "index": 0,
            "known": " ".join(faults.known_lines("rtl", "swap_add_sub", lines))}


def test_fault_follows_moved_renamed_and_rewritten_line(tmp_path):
    design(tmp_path, DESIGN)
    row = drawn_row(tmp_path)
    assert faults.locate(tmp_path, row)[:2] == ("rtl/counter.sv", 2)

    (tmp_path / "rtl/counter.sv").unlink()
    design(tmp_path, "// moved\n\n" + DESIGN, name="rtl/event_counter.sv")
    assert faults.locate(tmp_path, row)[:2] == ("rtl/event_counter.sv", 4)

    rewritten = DESIGN.replace("count + 8'd1;", "count + 8'd1;  // wraps at 255").replace("next =", "next  =")
    design(tmp_path, rewritten.replace("8'd1", "1'b1"), name="rtl/event_counter.sv")
    where = faults.locate(tmp_path, row)
    assert where is not None and where[1] == 2
    faults.apply(tmp_path, row, where)
    assert "count - 1'b1" in (tmp_path / "rtl/event_counter.sv").read_text()


def test_deleted_line_is_not_replaced_by_a_neighbour(tmp_path):
    design(tmp_path, DESIGN.replace("  always_comb next = count + 8'd1;\n",
                                    "  always_comb next = count + 8'd1;\n  logic [7:0] last = count + 8'd2;\n"))
    row = drawn_row(tmp_path)
    design(tmp_path, DESIGN.replace("  always_comb next = count + 8'd1;\n", "  logic [7:0] last = count + 8'd2;\n"))
    assert faults.locate(tmp_path, row) is None


def test_unit_benches_of_a_folder():
    assert faults.unit_benches(ROOT, "rtl/flash/flash_boot.sv") == ["flash", "flash_engines"]
    assert faults.unit_benches(ROOT, "rtl/dsp/engine_nco.sv") == ["engine"]
    assert faults.unit_benches(ROOT, "rtl/top/readout_top.sv") == []


def test_flash_image_faults_move_the_golden_copy_or_the_jump():
    lines = (ROOT / faults.FLASH_IMAGE).read_text().splitlines()
    found = {line.split("=")[0].strip(): faults.targets("flash_image", "constant_off_by_one", line)[0][2]
             for line in lines if faults.targets("flash_image", "constant_off_by_one", line)}
    assert sorted(found) == ["GOLDEN_ADDRESS", "JUMP_ADDRESS"]
    assert faults.replacement("constant_off_by_one", found["GOLDEN_ADDRESS"]) == "0x340001"


# multiplier cascade pins

def test_cascade_pins_reject_constants(tmp_path):
    for bits, expected in ((["0"], 1), ([7], 0)):
        cell = {"type": "MULT18X18D", "connections": {"A0": [5], "SRIA0": bits, "C0": ["0"]}}
        (tmp_path / "top.json").write_text(json.dumps({"modules": {"top": {"cells": {"mult": cell}}}}))
        result = run(["flow/cascade_pins.py", "--netlist", str(tmp_path / "top.json"), "--top", "top"])
        assert (result.returncode != 0) == bool(expected), result.stdout


# seed checks of a release

SEED_CHECKS = ("floorplan", "timing", "place_and_route", "io_cells", "dac_skew", "placement_picture", "wire_use")


def seed_folder(tmp_path, seed, results, status):
    folder = tmp_path / "pnr" / f"seed{seed}"
    folder.mkdir(parents=True)
    if results is not None:
        (folder / "checks.txt").write_text("".join(f"{check} {results.get(check, 'passed')}\n"
                                                   for check in SEED_CHECKS))
    (tmp_path / "release").mkdir(exist_ok=True)
    if status is not None:
        (tmp_path / "release" / f"pnr_seed{seed}.status").write_text(f"{status}\n")


def test_seed_checks_count_every_check_of_every_seed(tmp_path):
    seed_folder(tmp_path, 1, {}, 0)
    seed_folder(tmp_path, 2, {"timing": "missed"}, 1)
    seed_folder(tmp_path, 3, {"placement_picture": "failed"}, 2)
    seed_folder(tmp_path, 4, {"io_cells": "failed"}, 1)
    seed_folder(tmp_path, 5, None, 1)
    seed_folder(tmp_path, 6, {}, 2)
    output = tmp_path / "seed_checks.txt"
    result = run(["flow/seed_checks.py", "--build", str(tmp_path), "--seeds", "1", "2", "3", "4", "5", "6",
                  "--status", str(tmp_path / "release"), "--output", str(output)])
    assert result.returncode == 1
    lines = output.read_text().splitlines()
    assert len(lines) == 6 * (len(SEED_CHECKS) + 1)
    failed = {" ".join(line.split()[:2]) for line in lines if line.split()[2] != "passed"}
    assert failed == {"seed3 placement_picture", "seed4 io_cells", "seed6 stage"} | \
        {f"seed5 {check}" for check in SEED_CHECKS}
    assert "seed2 timing passed (report read, timing missed (seed table))" in lines
    assert f"seed checks: {len(lines) - len(failed)} passed, {len(failed)} failed" in result.stdout


def test_seed_checks_reject_a_record_they_cannot_read(tmp_path):
    seed_folder(tmp_path, 1, {"io_cells": "skipped"}, 0)
    output = tmp_path / "seed_checks.txt"
    result = run(["flow/seed_checks.py", "--build", str(tmp_path), "--seeds", "1", "--output", str(output)])
    assert result.returncode == 1
    assert all(line.split()[2] == "failed" for line in output.read_text().splitlines())


# gate-level cell models

def gate_models(tmp_path, types):
    cells = {f"cell{i}": {"type": name} for i, name in enumerate(types)}
    (tmp_path / "top.json").write_text(json.dumps({"modules": {"top": {"cells": cells}}}))
    return run(["flow/gate_sources.py", "--netlist", "top.v", "--json", str(tmp_path / "top.json"), "--top", "top",
                "--models", "flow/sim_files.f", "--output", str(tmp_path / "sources.f")])


def test_gate_models_take_yosys_cells_first(tmp_path):
    result = gate_models(tmp_path, ["LUT4", "LUT4", "TRELLIS_FF", "CCU2C", "DP16KD", "MULT18X18D", "$_TBUF_"])
    assert result.returncode == 0, result.stdout
    table = {line.split()[0]: line.split()[2:] for line in (tmp_path / "models.txt").read_text().splitlines()[1:]}
    assert table["LUT4"][0] == "yosys" and table["LUT4"][1].endswith("ecp5/common_sim.vh")
    assert table["TRELLIS_FF"][0] == table["CCU2C"][0] == table["$_TBUF_"][0] == "yosys"
    assert table["DP16KD"] == ["project", "sim/ecp5/DP16KD.v"]
    assert table["MULT18X18D"] == ["project", "sim/ecp5/MULT18X18D.v"]
    sources = (tmp_path / "sources.f").read_text().split()
    assert "sim/ecp5/LUT4.v" not in sources and "sim/ecp5/DP16KD.v" in sources
    library = (tmp_path / "cells.v").read_text()
    assert library.count("module LUT4(") == 1 and "module DP16KD(" not in library
    assert "project models set aside for Yosys's own: LUT4\n" in result.stdout


def test_gate_models_fail_on_a_cell_without_one(tmp_path):
    result = gate_models(tmp_path, ["LUT4", "EXTREFB"])
    assert result.returncode == 1
    assert "FAILED, EXTREFB has no behavioural model" in result.stdout


# I/O cell check

def io_design(tmp_path, change=None):
    cells, ports, bit = {}, {}, [10]

    def net():
        bit[0] += 1
        return bit[0]

    dac_clock, sdram_clock = net(), net()
    groups = [("dac_data", 128, "output"), ("dac_clk", 8, "output"), ("adc_data", 8, "input"),
              ("sdram_cke", 1, "output"), ("sdram_cs_n", 1, "output"), ("sdram_ras_n", 1, "output"),
              ("sdram_cas_n", 1, "output"), ("sdram_we_n", 1, "output"), ("sdram_ba", 2, "output"),
              ("sdram_a", 13, "output"), ("sdram_dq", 32, "inout")]
    for row, (group, count, direction) in enumerate(groups):
        ports[group] = {"direction": direction, "bits": []}
        clock = sdram_clock if group.startswith("sdram") else dac_clock
        for index in range(count):
            pin, pad_net, path, tristate, pad_input = f"{group}[{index}]", net(), net(), net(), net()
            ports[group]["bits"].append(pad_net)
            x, y, letter = 126 - row, index, "AB"[index % 2]
            pad = {"type": "TRELLIS_IO", "attributes": {"BEL": f"X{x}/Y{y}/PIO{letter}"}, "parameters": {},
                   "port_directions": {"B": "inout", "IOLDO": "input", "IOLTO": "input", "O": "output"},
                   "connections": {"B": [pad_net], "IOLDO": [path] if direction != "input" else [],
                                   "IOLTO": [], "O": [path] if direction == "input" else []}}
            if group == "dac_clk":
                parameters = {"MODE": "IDDRX1_ODDRX1"}
                pins = {"TXDATA0": [net()], "TXDATA1": [net()], "CLK": [clock], "IOLDO": [path]}
            elif group == "adc_data":
                parameters = {"MODE": "IDDRX1_ODDRX1"}
                pins = {"PADDI": [path], "RXDATA0": [net()], "RXDATA1": [net()], "LOADN": [net()],
                        "MOVE": [net()], "CLK": [net()]}
            else:
                pad["parameters"]["DATAMUX_OREG"] = "IOLDO"
                parameters = {"MODE": "IREG_OREG", "OUTREG.OUTREGMODE": "FF"}
                pins = {"TXDATA0": [net()], "CLK": [clock], "IOLDO": [path]}
            if group == "sdram_dq":
                pad["parameters"]["TRIMUX_TSREG"] = "IOLTO"
                pad["connections"].update(IOLTO=[tristate], O=[pad_input])
                parameters.update({"TSREG.OUTREGMODE": "FF", "FF.INREGMODE": "FF"})
                pins.update(TSDATA0=[net()], IOLTO=[tristate], PADDI=[pad_input], INFF=[net()])
            outputs = {"IOLDO", "IOLTO", "RXDATA0", "RXDATA1", "INFF"}
            logic = {"type": "SIOLOGIC", "attributes": {"BEL": f"X{x}/Y{y}/SIOLOGIC{letter}"},
                     "parameters": parameters, "connections": pins,
                     "port_directions": {name: "output" if name in outputs else "input" for name in pins}}
            cells[pin + "$tr_io"] = pad
            cells[pin + "$tr_io$IOL"] = logic
    if change:
        change(cells, ports)
    path = tmp_path / "design.json"
    path.write_text(json.dumps({"modules": {"top": {"cells": cells, "ports": ports}}}))
    return run([str(ROOT / "flow/check_io_cells.py"), "--design", str(path)])


def test_io_cells_pass_when_every_register_is_in_its_cell(tmp_path):
    result = io_design(tmp_path)
    assert result.returncode == 0, result.stdout
    assert "196 of 196 pins passed" in result.stdout


def test_io_cells_fail_on_a_register_in_the_fabric(tmp_path):
    def fabric(cells, ports):
        logic = cells.pop("dac_data[5]$tr_io$IOL")
        pad = cells["dac_data[5]$tr_io"]
        pad["connections"]["IOLDO"], pad["connections"]["I"] = [], logic["connections"]["IOLDO"]
        cells["flop"] = {"type": "TRELLIS_FF", "attributes": {}, "parameters": {},
                         "port_directions": {"Q": "output"}, "connections": {"Q": logic["connections"]["IOLDO"]}}
    result = io_design(tmp_path, fabric)
    assert result.returncode == 1
    assert "dac_data[5]: register outside its I/O cell" in result.stdout


def test_io_cells_fail_on_a_dq_release_in_the_fabric(tmp_path):
    def fabric(cells, ports):
        logic = cells["sdram_dq[7]$tr_io$IOL"]
        pad = cells["sdram_dq[7]$tr_io"]
        del logic["parameters"]["TSREG.OUTREGMODE"]
        del pad["parameters"]["TRIMUX_TSREG"]
        pad["connections"]["T"] = [999]
        cells["flop"] = {"type": "TRELLIS_FF", "attributes": {}, "parameters": {},
                         "port_directions": {"Q": "output"}, "connections": {"Q": [999]}}
    result = io_design(tmp_path, fabric)
    assert result.returncode == 1
    assert "sdram_dq[7]: no tristate register" in result.stdout


def test_io_cells_fail_on_a_command_register_in_the_fabric(tmp_path):
    def fabric(cells, ports):
        logic = cells.pop("sdram_a[4]$tr_io$IOL")
        pad = cells["sdram_a[4]$tr_io"]
        pad["connections"]["IOLDO"], pad["connections"]["I"] = [], logic["connections"]["IOLDO"]
        cells["flop"] = {"type": "TRELLIS_FF", "attributes": {}, "parameters": {},
                         "port_directions": {"Q": "output"}, "connections": {"Q": logic["connections"]["IOLDO"]}}
    result = io_design(tmp_path, fabric)
    assert result.returncode == 1
    assert "sdram_a[4]: register outside its I/O cell" in result.stdout


def test_io_cells_fail_on_sdram_registers_on_two_clocks(tmp_path):
    def second_clock(cells, ports):
        cells["sdram_we_n[0]$tr_io$IOL"]["connections"]["CLK"] = [998]
    result = io_design(tmp_path, second_clock)
    assert result.returncode == 1
    assert "sdram I/O cells on 2 clock nets" in result.stdout


def test_io_cells_fail_on_logic_at_another_site(tmp_path):
    def moved(cells, ports):
        cells["adc_data[3]$tr_io$IOL"]["attributes"]["BEL"] = "X0/Y40/IOLOGICA"
    result = io_design(tmp_path, moved)
    assert result.returncode == 1
    assert "adc_data[3]: I/O logic at X0/Y40/IOLOGICA" in result.stdout


def test_io_cells_fail_on_a_missing_port_or_design(tmp_path):
    result = io_design(tmp_path, lambda cells, ports: ports.pop("dac_clk"))
    assert result.returncode == 1 and "dac_clk: no such port" in result.stdout
    result = run([str(ROOT / "flow/check_io_cells.py"), "--design", str(tmp_path / "absent.json")])
    assert result.returncode == 1 and "cannot read" in result.stdout


# clock crossings

sys.path.insert(0, str(ROOT / "flow"))
import crossings  # noqa: E402

TABLE_HEADER = ",".join(crossings.HEADER)
CROSSING_DOCUMENT = """Crossings
---------

The routed figures are from seed 0 of commit 0000000.

.. list-table::
   :header-rows: 1

   * - No.
     - From, to
     - Signals
     - Method
     - Bound needed
     - Routed delay
   * - X1
     - eth to dsp
     - Request
     - Two-flop synchronizer.
     - Maximum delay under 8 ns.
"""


class FlatDesign:
    """Two flops on eth drive a dsp flop, directly and through a LUT."""

    def __init__(self):
        eth, dsp = crossings.CLOCK_NETS["eth"], crossings.CLOCK_NETS["dsp"]
        ff = lambda name, data, out, clock: crossings.Cell(
            name, "TRELLIS_FF", "X1/Y1/SLICEA.FF0", {},
            {"CLK": (clock, False), "M": (data, False), "Q": (out, True)})
        self.cells = {cell.name: cell for cell in [
            ff("u_send.request_TRELLIS_FF_Q", None, "request", eth),
            ff("u_send.other_TRELLIS_FF_Q", None, "other", eth),
            ff("u_receive.first_TRELLIS_FF_Q", "request", "first", dsp),
            ff("u_receive.stray_TRELLIS_FF_Q", "mixed", "stray", dsp),
            crossings.Cell("u_receive.mix_LUT4_Z", "TRELLIS_COMB", "X1/Y1/SLICEA.K0", {},
                           {"A": ("other", False), "B": ("first", False), "F": ("mixed", True)}),
        ]}
        self.drivers = {}
        for cell in self.cells.values():
            for port, (net, output) in cell.ports.items():
                if output:
                    self.drivers[net] = (cell.name, port)
        self.names = sorted(self.cells)
        self.delays = {("request", "u_receive.first_TRELLIS_FF_Q", "M"): (0.5, 0.7),
                       ("other", "u_receive.mix_LUT4_Z", "A"): (1.0, 1.2),
                       ("first", "u_receive.mix_LUT4_Z", "B"): (0.2, 0.3),
                       ("mixed", "u_receive.stray_TRELLIS_FF_Q", "M"): (0.1, 0.2)}

    def starting(self, prefix):
        return crossings.names_starting(self.names, prefix)

    def route(self, net, cell, port):
        return self.delays.get((net, cell, port), (0.0, 0.0))


def crossing_check(tmp_path, lines, report=None):
    table = tmp_path / "crossings.csv"
    table.write_text(TABLE_HEADER + "\n" + "\n".join(lines) + "\n")
    delays = crossings.CellDelays(json.loads(Path(crossings.TIMING_DATABASE.format(8)).read_text()))
    design = FlatDesign()
    if report is None:
        report = dict(NEXTPNR_ARRIVALS)
    return crossings.analyse(design, delays, crossings.read_table(table), ["X1"], report)


# arrivals as nextpnr reports them: clock-to-out 0.329 to 0.395 ns, LUT 0.153 to 0.180 ns, slow routes
NEXTPNR_ARRIVALS = {("u_receive.first_TRELLIS_FF_Q", "M"): [(1.029, 1.095)],
                    ("u_receive.stray_TRELLIS_FF_Q", "M"): [(1.882, 1.975), (0.982, 1.075)]}


REQUEST_LINE = "X1,request,eth,u_send.request*,dsp,u_receive.first*,{limit},"
STRAY_LINE = "X1,stray,eth,u_send.other*,dsp,u_receive.stray*,,"


def test_crossing_figure_and_limit(tmp_path):
    results, problems = crossing_check(tmp_path, [REQUEST_LINE.format(limit=8), STRAY_LINE])
    assert problems == []
    assert results[0]["largest"] == pytest.approx(0.395 + 0.7)
    assert results[0]["smallest"] == pytest.approx(0.329 + 0.5)
    assert results[1]["largest"] == pytest.approx(0.395 + 1.2 + 0.180 + 0.2)
    results, problems = crossing_check(tmp_path, [REQUEST_LINE.format(limit=1.0), STRAY_LINE])
    assert any("largest delay 1.095 ns over the limit of 1.0 ns" in problem for problem in problems)


def test_crossing_unlisted_and_missing_paths(tmp_path):
    results, problems = crossing_check(tmp_path, [REQUEST_LINE.format(limit=8)])
    assert any(problem.startswith("unlisted crossing from u_send.other") for problem in problems)
    results, problems = crossing_check(tmp_path, [REQUEST_LINE.format(limit=8), STRAY_LINE,
                                                  "X1,nothing,eth,u_send.request*,dsp,u_receive.stray*,,"])
    assert "X1 nothing: no path from the launching cells to the capture cells" in problems


def test_crossing_pattern_that_matches_nothing_fails(tmp_path):
    results, problems = crossing_check(tmp_path, [
        "X1,request,eth,u_send.request* u_send.renamed*,dsp,u_receive.first*,8,", STRAY_LINE])
    assert problems == ["X1 request: launch pattern u_send.renamed* matches no cell on eth"]
    assert results[0]["largest"] == pytest.approx(0.395 + 0.7)
    results, problems = crossing_check(tmp_path, [
        REQUEST_LINE.format(limit=8), STRAY_LINE, "X1,wrong clock,eth,u_send.request*,eth,u_receive.first*,,"])
    assert "X1 wrong clock: capture pattern u_receive.first* matches no cell on eth" in problems
    assert "X1 wrong clock: no capture cell matches" in problems


def test_crossing_arrival_must_agree_with_nextpnr(tmp_path):
    report = dict(NEXTPNR_ARRIVALS)
    report[("u_receive.first_TRELLIS_FF_Q", "M")] = [(1.029, 1.200)]
    results, problems = crossing_check(tmp_path, [REQUEST_LINE.format(limit=8), STRAY_LINE], report)
    assert any("nextpnr's report gives" in problem for problem in problems)


@pytest.mark.parametrize("line, message", [
    ("X1,request,eth,u_send.request*,dsp,u_receive.first*,8", "7 fields"),
    ("X1,request,eth,u_send.request*,dsp,u_receive.first*,eight,", "is not a number"),
    ("X1,request,eth,u_send.request*,usb,u_receive.first*,8,", "unknown capture clock"),
    ("crossing one,request,eth,u_send.request*,dsp,u_receive.first*,8,", "is not of the form"),
])
def test_crossing_table_rejects_bad_lines(tmp_path, line, message):
    with pytest.raises(crossings.TableError, match=message):
        crossing_check(tmp_path, [line])


def test_crossing_table_and_document_must_list_the_same_crossings(tmp_path):
    table = tmp_path / "crossings.csv"
    table.write_text(TABLE_HEADER + "\n" + REQUEST_LINE.format(limit=8).replace("X1", "X2") + "\n")
    problems = crossings.compare_lists(crossings.read_table(table), ["X1"])
    assert problems == ["X1 is in the crossing table but has no line in the cell table",
                        "X2 has cell patterns but no row in the crossing table"]


def test_crossing_figures_written_into_the_document(tmp_path):
    document = tmp_path / "clocks.rst"
    document.write_text(CROSSING_DOCUMENT)
    results, problems = crossing_check(tmp_path, [REQUEST_LINE.format(limit=8), STRAY_LINE])
    path = tmp_path / "crossings.json"
    path.write_text(json.dumps({"run": "seed 3 of commit 1234567", "lines": results}))
    assert run([str(ROOT / "flow/crossings.py"), "--results", str(path), "--document", str(document)]).returncode == 0
    text = document.read_text()
    assert "The routed figures are from seed 3 of commit 1234567." in text
    assert "     - | request 1.09 ns\n       | stray 1.98 ns\n" in text
    assert run([str(ROOT / "flow/crossings.py"), "--results", str(path), "--document", str(document)]).returncode == 0
    assert document.read_text() == text
    document.write_text(CROSSING_DOCUMENT.replace("The routed figures are from", "Figures of"))
    result = run([str(ROOT / "flow/crossings.py"), "--results", str(path), "--document", str(document)])
    assert result.returncode == 1 and "to name the run" in result.stdout


# every power-up of a flash case leaves its own coverage files, and a single-pass case one
def test_coverage_folders_of_power_ups():
    sys.path.insert(0, str(ROOT / "flow"))
    import coverage_report
    assert coverage_report.case_folders("flash_update") == ["flash_update_0", "flash_update_1"]
    assert coverage_report.case_passes("flash_update") == (1, 2)
    assert coverage_report.case_passes("flash_update_stopped") == (2,)
    assert coverage_report.case_folders("short") == ["short"]
