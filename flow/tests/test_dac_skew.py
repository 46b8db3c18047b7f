# DAC pin skew check against the budget

import os
import subprocess
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT / "flow"))
import dac_skew  # noqa: E402

BUDGET_TEXT = (ROOT / "doc" / "timing_budgets.rst").read_text()
BOARD_ROW = """   * - Board trace mismatch, within one bus or between buses
     - 0.20
     - 0.20
     - assumed, board layout
"""


def budget():
    return dac_skew.read_budget(BUDGET_TEXT)


def pins(delays):
    # Give every pin 0.300 ns of clock route and the rest to the pad, 17 pins a bus.
    rows = []
    for bus in range(dac_skew.BUSES):
        names = [f"dac_data[{bus * dac_skew.BITS + bit}]" for bit in range(dac_skew.BITS)] + [f"dac_clk[{bus}]"]
        for index, pin in enumerate(names):
            total = delays(bus, index)
            rows.append((bus, pin, f"X{bus}/Y{index}/PIOA", 0.3, total - 0.3, 0.3 + (total - 0.3)))
    return rows


def judge(delays):
    lines, failures = dac_skew.spread_report(pins(delays), budget())
    print("\n".join(lines[-(dac_skew.BUSES + 2):]))
    for failure in failures:
        print(f"failure: {failure}")
    return failures


def edited(old, new):
    assert old in BUDGET_TEXT
    return BUDGET_TEXT.replace(old, new, 1)


# limits from the budget

def test_budget_leaves_routed_limits():
    figures = budget()
    assert figures["all buses"]["limit"] == 2000 and figures["one bus"]["limit"] == 1000
    assert sum(value for _, value in figures["all buses"]["terms"]) == 1070
    assert sum(value for _, value in figures["one bus"]["terms"]) == 770
    assert figures["all buses"]["routed"] == 930 and figures["one bus"]["routed"] == 230


# spread over all buses

@pytest.mark.parametrize("spread, passes", [(0.0, True), (0.92, True), (0.93, True), (0.94, False), (1.5, False)])
def test_spread_over_buses(spread, passes):
    failures = judge(lambda bus, index: 0.4 + (spread if bus == 7 else 0.0))
    assert (not failures) == passes
    assert all(failure.startswith("all buses") for failure in failures)


# spread within one bus

@pytest.mark.parametrize("spread, passes", [(0.22, True), (0.23, True), (0.24, False)])
def test_spread_within_bus(spread, passes):
    failures = judge(lambda bus, index: 0.4 + (spread if (bus, index) == (2, 16) else 0.0))
    assert (not failures) == passes
    assert all(failure.startswith("bus 2:") for failure in failures)


# budget tables that must not be read

@pytest.mark.parametrize("term", dac_skew.TERMS)
def test_missing_term_fails(term):
    rows = BUDGET_TEXT.split("   * - ")
    text = "   * - ".join(row for row in rows if not row.startswith((term + ",", term + "\n")))
    assert text != BUDGET_TEXT
    with pytest.raises(dac_skew.BudgetError, match=term):
        dac_skew.read_budget(text)


@pytest.mark.parametrize("old, new, message", [
    ("   * - Limit on the spread at the pins\n", "   * - Limit on the spread\n", "Limit on the spread at the pins"),
    ("     - 1.07\n", "     - 1.00\n", "Assumed terms"),
    ("     - 0.93\n     -\n", "     - 0.94\n     -\n", "Limit on the routed clock-to-pin spread"),
    ("     - 0.50\n", "     - 0.5 ns\n", "not a number"),
    (BOARD_ROW, BOARD_ROW.replace("assumed, ", ""), "not marked assumed"),
    ("     - All buses (ns)\n", "     - All buses\n", "tables headed"),
    ("DAC buses\n---------\n", "DAC outputs\n-----------\n", "no section"),
])
def test_broken_table_fails(old, new, message):
    with pytest.raises(dac_skew.BudgetError, match=message):
        dac_skew.read_budget(edited(old, new))


def test_further_assumed_term_is_charged():
    extra = BOARD_ROW + "   * - Connector mismatch\n     - 0.05\n     - 0.10\n     - assumed, board layout\n"
    text = edited(BOARD_ROW, extra)
    text = text.replace("     - 0.77\n     - 1.07\n", "     - 0.82\n     - 1.17\n", 1)
    text = text.replace("     - 0.23\n     - 0.93\n     -\n", "     - 0.18\n     - 0.83\n     -\n", 1)
    figures = dac_skew.read_budget(text)
    assert figures["one bus"]["routed"] == 180 and figures["all buses"]["routed"] == 830


# the check inside nextpnr

def nextpnr(budget_file):
    environment = {"TMPDIR": "/tmp", "PATH": "/usr/local/bin:/usr/bin:/bin", "DAC_SKEW_BUDGET": str(budget_file)}
    result = subprocess.run(["nextpnr-ecp5", "--85k", "--package", "CABGA756", "--speed", "8",
                             "--run", "flow/dac_skew.py", "-q"], cwd=ROOT, capture_output=True, text=True,
                            env=environment, timeout=120)
    print(result.stdout[-2000:] + result.stderr[-2000:])
    return result


def test_nextpnr_run_stops_on_missing_term(tmp_path):
    broken = tmp_path / "timing_budgets.rst"
    broken.write_text(edited(BOARD_ROW, ""))
    result = nextpnr(broken)
    assert result.returncode != 0
    assert "FAILED: budget" in result.stdout and "Board trace mismatch" in result.stdout


def test_nextpnr_run_reads_budget_then_needs_design():
    result = nextpnr(ROOT / "doc" / "timing_budgets.rst")
    assert result.returncode != 0
    assert "leaves 0.93 ns routed" in result.stdout and "leaves 0.23 ns routed" in result.stdout
    assert "FAILED: no net clk_dac" in result.stdout


def test_plain_python_run_fails():
    result = subprocess.run([sys.executable, "flow/dac_skew.py"], cwd=ROOT, capture_output=True, text=True,
                            env={**os.environ, "DAC_SKEW_BUDGET": str(ROOT / "doc" / "timing_budgets.rst")})
    assert result.returncode != 0 and "run inside nextpnr" in result.stdout
