# DAC pin skew from the routed design

import os
import re
import sys
from pathlib import Path

BUSES = 8
BITS = 16
CLOCK_NET = "clk_dac"
BRANCH = re.compile(r"X(\d+)/Y(\d+)/G_(HPBX\d+)$")

# spread table of the interface timing budgets
BUDGET = Path(os.environ.get("DAC_SKEW_BUDGET",
                             Path(__file__).resolve().parents[1] / "doc" / "timing_budgets.rst"))
SECTION = "DAC buses"
HEADER = ["Term", "One bus (ns)", "All buses (ns)", "Source"]
COLUMNS = ("one bus", "all buses")
LIMIT_ROW = "Limit on the spread at the pins"
TERMS = ("Clock tree skew", "Output register and LVCMOS33 buffer range", "Board trace mismatch")
TOTAL_ROW = "Assumed terms"
ROUTED_ROW = "Limit on the routed clock-to-pin spread"
HEADING = re.compile(r"([=\-~^\"'`#*+])\1{2,}$")
FIGURE = re.compile(r"\d+(\.\d+)?")


class BudgetError(Exception):
    pass


def fail(message):
    print(f"dac_skew: FAILED: {message}")
    sys.exit(1)


def section_lines(text, title):
    lines = text.splitlines()
    headings = [index for index in range(len(lines) - 1)
                if lines[index].strip() and HEADING.match(lines[index + 1].strip())
                and len(lines[index + 1].strip()) >= len(lines[index].strip())]
    for number, index in enumerate(headings):
        if lines[index].strip() == title:
            end = headings[number + 1] if number + 1 < len(headings) else len(lines)
            return lines[index + 2:end]
    raise BudgetError(f"no section \"{title}\"")


def list_tables(lines):
    tables = []
    index = 0
    while index < len(lines):
        if lines[index].strip() != ".. list-table::":
            index += 1
            continue
        indent = len(lines[index]) - len(lines[index].lstrip())
        rows = []
        index += 1
        while index < len(lines) and (not lines[index].strip()
                                      or len(lines[index]) - len(lines[index].lstrip()) > indent):
            line = lines[index].strip()
            index += 1
            if not line or line.startswith(":"):
                continue
            row = re.match(r"\*\s+-(?:\s+(.*))?$", line)
            cell = re.match(r"-(?:\s+(.*))?$", line)
            if row:
                rows.append([row.group(1) or ""])
            elif cell and rows:
                rows[-1].append(cell.group(1) or "")
            elif rows:
                rows[-1][-1] = f"{rows[-1][-1]} {line}".strip()
            else:
                raise BudgetError(f"unparsed table line \"{line}\"")
        tables.append(rows)
    return tables


def picoseconds(label, text):
    if not FIGURE.fullmatch(text):
        raise BudgetError(f"row \"{label}\": figure \"{text}\" is not a number of ns")
    return round(float(text) * 1000)


def find_row(rows, name):
    found = [row for row in rows if row[0] == name or row[0].startswith(name + ",")]
    if len(found) != 1:
        raise BudgetError(f"row \"{name}\" found {len(found)} times, expected once")
    return found[0]


def read_budget(text):
    # Take the limits and assumed terms from the budget table, and check the table's own sums.
    tables = [rows for rows in list_tables(section_lines(text, SECTION)) if rows and rows[0] == HEADER]
    if len(tables) != 1:
        raise BudgetError(f"{len(tables)} tables headed {' | '.join(HEADER)} in \"{SECTION}\", expected one")
    rows = tables[0][1:]
    for row in rows:
        if len(row) != len(HEADER):
            raise BudgetError(f"row \"{row[0]}\" has {len(row)} cells, expected {len(HEADER)}")
    assumed = [find_row(rows, name) for name in TERMS]
    for row in assumed:
        if not row[3].startswith("assumed"):
            raise BudgetError(f"row \"{row[0]}\" is not marked assumed")
    assumed += [row for row in rows if row[3].startswith("assumed") and row not in assumed]
    budget = {}
    for column, name in enumerate(COLUMNS, start=1):
        limit = picoseconds(LIMIT_ROW, find_row(rows, LIMIT_ROW)[column])
        terms = [(row[0], picoseconds(row[0], row[column])) for row in assumed]
        total = sum(value for _, value in terms)
        routed = limit - total
        stated_total = picoseconds(TOTAL_ROW, find_row(rows, TOTAL_ROW)[column])
        stated_routed = picoseconds(ROUTED_ROW, find_row(rows, ROUTED_ROW)[column])
        if stated_total != total:
            raise BudgetError(f"{name}: \"{TOTAL_ROW}\" gives {stated_total / 1000:.2f} ns, "
                              f"the terms sum to {total / 1000:.2f} ns")
        if stated_routed != routed:
            raise BudgetError(f"{name}: \"{ROUTED_ROW}\" gives {stated_routed / 1000:.2f} ns, "
                              f"the limit less the terms is {routed / 1000:.2f} ns")
        if routed <= 0:
            raise BudgetError(f"{name}: the assumed terms ({total / 1000:.2f} ns) leave nothing "
                              f"of the {limit / 1000:.2f} ns limit")
        budget[name] = {"limit": limit, "terms": terms, "routed": routed}
    return budget


def spread_report(rows, budget):
    # Tabulate every pin and judge the routed spreads, in whole picoseconds as printed.
    bus_limit = budget["one bus"]["routed"]
    device_limit = budget["all buses"]["routed"]
    failures = []
    lines = [f"{'pin':<14} {'pad':<16} {'clock route':>12} {'to pad':>8} {'total':>8}"]
    for bus, pin, bel, clock, out, total in rows:
        lines.append(f"{pin:<14} {bel:<16} {clock:>12.3f} {out:>8.3f} {total:>8.3f}")
    lines.append("")
    lines.append(f"{'bus':<6} {'earliest':>9} {'latest':>9} {'spread':>8} {'limit':>7} {'clock pin':>10} "
                 f"{'data range':>16}")
    for bus in range(BUSES):
        own = [row for row in rows if row[0] == bus]
        if not own:
            continue
        totals = [row[5] for row in own]
        clock_pin = next((row[5] for row in own if row[1].startswith("dac_clk")), float("nan"))
        data = [row[5] for row in own if row[1].startswith("dac_data")] or [float("nan")]
        spread = round((max(totals) - min(totals)) * 1000)
        lines.append(f"{bus:<6} {min(totals):>9.3f} {max(totals):>9.3f} {spread / 1000:>8.3f} "
                     f"{bus_limit / 1000:>7.3f} {clock_pin:>10.3f} {min(data) - clock_pin:>+7.3f} "
                     f"{max(data) - clock_pin:>+7.3f}")
        if spread > bus_limit:
            failures.append(f"bus {bus}: routed spread {spread / 1000:.3f} ns over {bus_limit / 1000:.3f} ns")
    if rows:
        totals = [row[5] for row in rows]
        spread = round((max(totals) - min(totals)) * 1000)
        lines.append(f"{'all':<6} {min(totals):>9.3f} {max(totals):>9.3f} {spread / 1000:>8.3f} "
                     f"{device_limit / 1000:>7.3f}")
        if spread > device_limit:
            failures.append(f"all buses: routed spread {spread / 1000:.3f} ns over {device_limit / 1000:.3f} ns")
    return lines, failures


def describe(budget):
    for name in COLUMNS:
        entry = budget[name]
        terms = " + ".join(f"{value / 1000:.2f}" for _, value in entry["terms"])
        print(f"dac_skew: {name}: limit {entry['limit'] / 1000:.2f} ns less assumed {terms} ns "
              f"leaves {entry['routed'] / 1000:.2f} ns routed", flush=True)


def main():
    if "ctx" not in globals():
        fail("run inside nextpnr with --run on a routed design")

    # read the budget
    try:
        budget = read_budget(BUDGET.read_text())
    except (OSError, BudgetError) as error:
        fail(f"budget {BUDGET}: {error}")
    describe(budget)
    output = os.environ.get("DAC_SKEW_OUTPUT", "dac_skew.txt")
    failures = []

    def nanoseconds(delay):
        return ctx.getDelayNS(delay.maxDelay())

    # collect the routing tree of the dac clock
    net = ctx.nets[CLOCK_NET] if CLOCK_NET in ctx.nets else None
    if net is None:
        fail(f"no net {CLOCK_NET} in the design")
    tree = {}
    for item in net.wires:
        tree[str(item.first)] = item.second.pip
    if not tree:
        fail(f"net {CLOCK_NET} is not routed")
    branches = {}
    aliases = {}
    for name in tree:
        match = re.match(r"X(\d+)/Y(\d+)/(.*)$", name)
        if match:
            aliases.setdefault(match.group(3), []).append((int(match.group(1)), int(match.group(2)), name))
        match = re.match(r"X(\d+)/Y(\d+)/R_(HPBX\d+)$", name)
        if match:
            branches.setdefault((int(match.group(2)), match.group(3)), []).append((int(match.group(1)), name))
    source = str(ctx.getBelPinWire(net.driver.cell.bel, net.driver.port))

    def resolve(wire):
        # A spine wire spans many tiles and the routing tree keeps it under one tile's name,
        # so a name from a pip is looked up by its wire name at the nearest column, then row.
        # A row spine (G_HPRX) is the quadrant clock of the same number, which the tree keeps
        # under its own name, so the quadrant whose entry pip lies nearest is taken.
        if wire in tree:
            return wire
        match = re.match(r"X(\d+)/Y(\d+)/(.*)$", wire)
        if not match:
            return None
        x, y = int(match.group(1)), int(match.group(2))
        if match.group(3) in aliases:
            return min(aliases[match.group(3)], key=lambda entry: (abs(entry[0] - x), abs(entry[1] - y)))[2]
        spine = re.match(r"G_HPRX(\d\d)00$", match.group(3))
        if not spine:
            return None
        quadrants = []
        for name, pip in tree.items():
            if re.search(rf"/G_[UL][LR]PCLK{int(spine.group(1))}$", name) and pip is not None:
                entry = re.match(r"X(\d+)/Y(\d+)/", str(pip))
                quadrants.append((abs(int(entry.group(1)) - x) + abs(int(entry.group(2)) - y), name))
        return min(quadrants)[1] if quadrants else None

    def clock_delay(cell, port):
        # Walk from the clock pin back to the clock source, adding the delay of every pip. A
        # branch wire (G_HPBX) is bound without a pip, so the walk steps to the row driver
        # (R_HPBX) of the same row and number, the nearest one in x.
        wire = str(ctx.getBelPinWire(cell.bel, port))
        total = 0.0
        for _ in range(64):
            if wire == source:
                return total
            wire = resolve(wire)
            if wire is None:
                return None
            if wire == source:
                return total
            pip = tree[wire]
            if pip is None or str(pip) in ("", "None"):
                match = BRANCH.match(wire)
                drivers = branches.get((int(match.group(2)), match.group(3))) if match else None
                if not drivers:
                    return None
                wire = min(drivers, key=lambda entry: abs(entry[0] - int(match.group(1))))[1]
                continue
            total += nanoseconds(ctx.getPipDelay(pip))
            wire = str(ctx.getPipSrcWire(pip))
        return None

    # find each pin's pad, its I/O logic and both routed delays
    logic_of_pad = {}
    for name, cell in ctx.cells:
        if cell.type in ("IOLOGIC", "SIOLOGIC") and "IOLDO" in cell.ports and cell.ports["IOLDO"].net is not None:
            data_net = cell.ports["IOLDO"].net
            for user in data_net.users:
                if user.cell.type == "TRELLIS_IO":
                    logic_of_pad[user.cell.name] = (cell, data_net, user)

    rows = []
    for bus in range(BUSES):
        pins = [f"dac_data[{bus * BITS + bit}]" for bit in range(BITS)] + [f"dac_clk[{bus}]"]
        for pin in pins:
            pad = pin + "$tr_io"
            if pad not in logic_of_pad:
                failures.append(f"{pin}: no I/O logic drives its pad")
                continue
            logic, data_net, user = logic_of_pad[pad]
            clock = clock_delay(logic, "CLK")
            if clock is None:
                failures.append(f"{pin}: clock route to {logic.name} not found in the routed tree")
                continue
            out = ctx.getDelayNS(ctx.getNetinfoRouteDelay(data_net, user))
            rows.append((bus, pin, str(user.cell.bel), clock, out, clock + out))
    print(f"dac_skew: {len(rows)} of {BUSES * (BITS + 1)} DAC pins timed", flush=True)
    if len(rows) != BUSES * (BITS + 1):
        failures.append(f"{BUSES * (BITS + 1) - len(rows)} DAC pins could not be timed")

    # spread per bus and across buses
    lines, spread_failures = spread_report(rows, budget)
    failures += spread_failures
    with open(output, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    for line in lines[-(BUSES + 2):]:
        print(f"dac_skew: {line}")

    for failure in failures:
        print(f"dac_skew: FAILED: {failure}")
    print(f"dac_skew: {'passed' if not failures else 'failed'}, table in {output}")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
