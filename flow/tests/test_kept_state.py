# Kept state check tests

import json
import subprocess
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parents[2]
SCRIPT = ROOT / "flow/kept_state.py"
CASES = ROOT / "tests/cases/kept_state_cases.sv"
LIST = ROOT / "tests/cases/kept_state_cases.csv"


def check(tmp_path, top, rows=LIST, netlist=None):
    command = [sys.executable, str(SCRIPT), "--list", str(rows), "--top", top,
               "--build", str(tmp_path / top)]
    command += ["--netlist", str(netlist)] if netlist else ["--rtl", str(CASES)]
    result = subprocess.run(command, cwd=ROOT, capture_output=True, text=True, timeout=300)
    print(result.stdout + result.stderr)
    return result


def test_async_reset_on_the_write_strobe_fails(tmp_path):
    result = check(tmp_path, "kept_async_reset")
    assert result.returncode == 1
    assert "(a) reaches strobe, which changes between edges of clk_dsp" in result.stdout
    assert "asynchronous reset from pin reset_request" in result.stdout
    assert "path: kept[0] <- strobe" in result.stdout


def test_reset_after_two_flops_passes(tmp_path):
    result = check(tmp_path, "kept_two_flop")
    assert result.returncode == 0
    assert "passed  dsp     kept" in result.stdout
    assert "1 of them change between edges" in result.stdout


def test_single_synchronizer_stage_fails(tmp_path):
    result = check(tmp_path, "kept_single_stage")
    assert result.returncode == 1
    assert "(b) reaches chain[1], a single stage after chain[0]" in result.stdout
    assert "path: kept[0] <- chain[1] <- chain[0]" in result.stdout


def test_crossing_is_listed_and_not_failed(tmp_path):
    result = check(tmp_path, "kept_crossing")
    assert result.returncode == 0
    assert "kept: payload (clk_eth)" in result.stdout


def test_power_up_reset_must_be_listed(tmp_path):
    rows = tmp_path / "rows.csv"
    rows.write_text("domain,pattern,rule,reference\ndsp,kept,kept,case\n")
    result = check(tmp_path, "kept_two_flop", rows=rows)
    assert result.returncode == 1
    assert "(own reset) changes between edges itself" in result.stdout
    assert "asynchronous reset from power_up.chain[1] <- pin power_on" in result.stdout


@pytest.mark.parametrize("row, message", [
    ("dsp,absent_register,kept,case", "pattern absent_register matches no register"),
    ("eth,kept,kept,case", "kept is clocked by clk_dsp, not by clk_eth"),
])
def test_list_that_does_not_fit_fails(tmp_path, row, message):
    rows = tmp_path / "rows.csv"
    text = LIST.read_text()
    if row.startswith("eth"):
        text = text.replace("dsp,kept,kept", "eth,kept,kept")
    else:
        text += row + "\n"
    rows.write_text(text)
    result = check(tmp_path, "kept_two_flop", rows=rows)
    assert result.returncode == 1
    assert message in result.stdout


def test_unknown_cell_type_fails(tmp_path):
    assert check(tmp_path, "kept_two_flop").returncode == 0
    design = json.loads((tmp_path / "kept_two_flop/elaborated.json").read_text())
    cells = design["modules"]["kept_two_flop"]["cells"]
    latch = next(cell for cell in cells.values() if cell["type"] in ("$not", "$logic_not", "$and",
                                                                     "$logic_and", "$mux"))
    latch["type"] = "$dlatch"
    netlist = tmp_path / "changed.json"
    netlist.write_text(json.dumps(design))
    result = check(tmp_path, "kept_two_flop", netlist=netlist)
    assert result.returncode == 1
    assert "cell type $dlatch is not modelled" in result.stdout


def test_missing_netlist_fails(tmp_path):
    result = check(tmp_path, "kept_two_flop", netlist=tmp_path / "absent.json")
    assert result.returncode != 0
