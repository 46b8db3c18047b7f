# Clock-domain crossings of the routed design

import argparse
import bisect
import csv
import json
import os
import re
import sys
from pathlib import Path

HEADER = ["crossing", "signals", "launch clock", "launch cells", "capture clock", "capture cells",
          "largest ns", "smallest ns"]

# routed clock nets under the names of the clock plan
CLOCK_NETS = {
    "adc_bit": "$glbnet$adc_dco$TRELLIS_IO_IN",
    "clk20": "clk20",
    "dsp": "$glbnet$clk_dsp",
    "dac": "clk_dac",
    "local": "$glbnet$clk25$TRELLIS_IO_IN",
    "eth": "$glbnet$clk_eth",
    "eth90": "$glbnet$clk_eth90",
    "eth_rx": "$glbnet$rgmii_rxc$TRELLIS_IO_IN",
    "sdram": "$glbnet$clk_sdram",
    "sdram_pin": "$glbnet$clk_sdram_pin",
    "ref_mon": "ref_10mhz$TRELLIS_IO_IN",
}
ASYNC = "async"
UNCLOCKED = "none"

TIMING_DATABASE = "/usr/local/share/trellis/database/ECP5/timing/speed_{}/cells.json"
TOLERANCE = 0.002
CLOCK_PORTS = {"CLK", "CLKA", "CLKB", "WCK", "CLK0", "CLK1", "CLK2", "CLK3"}
CONSTANT_NETS = {"$PACKER_GND_NET", "$PACKER_VCC_NET"}
SEQUENTIAL = {"TRELLIS_FF", "IOLOGIC", "SIOLOGIC", "DP16KD", "MULT18X18D"}
UNTIMED_SOURCES = {"EHXPLLL", "DCSC", "DCCA"}
LUT_INPUTS = {"A", "B", "C", "D", "FCI"}
COMB_SOURCES = {"F": LUT_INPUTS, "FCO": LUT_INPUTS, "OFX": {"A", "B", "C", "D", "M", "F1", "FXA", "FXB"}}
RAM_WRITE_INPUTS = re.compile(r"(WAD\d|WD\d?|WRE)$")
BLOCK_RAM_PORT = re.compile(r"(?:DI|AD|CE|OCE|WE|RST|CS|DO)([AB])\d*$")


class TableError(Exception):
    pass


def log(message):
    print(f"crossings: {message}", flush=True)


# crossing table

class Line:
    def __init__(self, number, row):
        fields = dict(zip(HEADER, row))
        self.number = number
        self.crossing = fields["crossing"]
        self.signals = fields["signals"]
        self.launch_clock = fields["launch clock"]
        self.capture_clock = fields["capture clock"]
        self.launch = [] if fields["launch cells"] == "-" else fields["launch cells"].split()
        self.capture = [split_port(pattern) for pattern in fields["capture cells"].split()]
        self.largest = limit(fields["largest ns"], number)
        self.smallest = limit(fields["smallest ns"], number)
        if not re.fullmatch(r"X\d+", self.crossing):
            raise TableError(f"line {number}: crossing '{self.crossing}' is not of the form X<n>")
        if self.launch_clock not in CLOCK_NETS and self.launch_clock != ASYNC:
            raise TableError(f"line {number}: unknown launch clock '{self.launch_clock}'")
        if self.capture_clock not in CLOCK_NETS and self.capture_clock != UNCLOCKED:
            raise TableError(f"line {number}: unknown capture clock '{self.capture_clock}'")
        if not self.capture or not fields["launch cells"]:
            raise TableError(f"line {number}: launch and capture cells are both needed ('-' for none)")
        if not self.launch and (self.largest is not None or self.smallest is not None):
            raise TableError(f"line {number}: a line without launch cells cannot carry a limit")

    @property
    def name(self):
        return f"{self.crossing} {self.signals}"


def split_port(pattern):
    cell, _, port = pattern.rpartition(":")
    if cell and re.fullmatch(r"[A-Z][A-Z0-9]*", port):
        return cell, port
    return pattern, None


def limit(text, number):
    if text.strip() == "":
        return None
    try:
        return float(text)
    except ValueError:
        raise TableError(f"line {number}: limit '{text}' is not a number") from None


def read_table(path):
    with open(path, newline="") as handle:
        rows = [row for row in csv.reader(handle) if row]
    if not rows or rows[0] != HEADER:
        raise TableError(f"{path}: the first line must be the header {','.join(HEADER)}")
    lines = []
    for number, row in enumerate(rows[1:], 2):
        if len(row) != len(HEADER):
            raise TableError(f"line {number}: {len(row)} fields, expected {len(HEADER)}")
        lines.append(Line(number, row))
    return lines


def read_document_crossings(path):
    section = re.split(r"^Crossings\n-+\n", Path(path).read_text(), maxsplit=1, flags=re.MULTILINE)
    if len(section) != 2:
        raise TableError(f"{path}: no section 'Crossings'")
    crossings = re.findall(r"^   \* - (X\d+)\s*$", section[1], re.MULTILINE)
    if not crossings:
        raise TableError(f"{path}: no rows in the crossing table")
    return crossings


def compare_lists(lines, documented):
    problems = []
    listed = {line.crossing for line in lines}
    for crossing in documented:
        if crossing not in listed:
            problems.append(f"{crossing} is in the crossing table but has no line in the cell table")
    for crossing in sorted(listed - set(documented), key=lambda name: int(name[1:])):
        problems.append(f"{crossing} has cell patterns but no row in the crossing table")
    return problems


def pattern_expression(pattern):
    return re.compile(".*".join(re.escape(part) for part in pattern.split("*")))


def names_starting(names, prefix):
    first = bisect.bisect_left(names, prefix)
    last = bisect.bisect_left(names, prefix + "\U0010ffff")
    return names[first:last]


# cell delays

class CellDelays:
    def __init__(self, database):
        table = {}
        for cell, entries in database.items():
            for entry in entries:
                if entry["type"] == "IOPath":
                    rising, falling = entry["rising"], entry["falling"]
                    table[(cell, entry["from_pin"], entry["to_pin"])] = (min(rising[0], falling[0]) / 1000,
                                                                       min(rising[2], falling[2]) / 1000)
        logic = lambda source, sink: table[("SLOGICB", source, sink)]
        carry = lambda source, sink: table[("SCCU2C", source, sink)]
        difference = lambda first, second: (first[0] - second[0], first[1] - second[1])

        # split the slice arcs per half slice as nextpnr does when it builds its chip database
        self.arcs = {"LOGIC": {}, "CARRY0": {}, "CARRY1": {}}
        for pin in "ABCD":
            self.arcs["LOGIC"][(pin, "F")] = logic(pin + "0", "F0")
            self.arcs["LOGIC"][(pin, "OFX")] = logic(pin + "0", "OFX0")
            self.arcs["CARRY0"][(pin, "F")] = carry(pin + "0", "F0")
            self.arcs["CARRY0"][(pin, "FCO")] = carry(pin + "0", "FCO")
            self.arcs["CARRY1"][(pin, "F")] = carry(pin + "1", "F1")
            self.arcs["CARRY1"][(pin, "FCO")] = carry(pin + "1", "FCO")
        self.arcs["LOGIC"][("M", "OFX")] = logic("M0", "OFX0")
        self.arcs["LOGIC"][("F1", "OFX")] = difference(logic("A1", "OFX0"), logic("A1", "F1"))
        self.arcs["LOGIC"][("FXA", "OFX")] = logic("FXA", "OFX1")
        self.arcs["LOGIC"][("FXB", "OFX")] = logic("FXB", "OFX1")
        self.arcs["CARRY0"][("FCI", "F")] = carry("FCI", "F0")
        self.arcs["CARRY0"][("FCI", "FCO")] = carry("FCI", "FCO")
        self.arcs["CARRY1"][("FCI", "F")] = difference(carry("FCI", "F1"), carry("FCI", "FCO"))
        self.arcs["CARRY1"][("FCI", "FCO")] = (0.0, 0.0)
        self.clock_to_q = logic("CLK", "Q0")

    def comb(self, cell, source, sink):
        if cell.type != "TRELLIS_COMB":
            return (0.0, 0.0) if cell.type == "TRELLIS_RAMW" else None
        kind = "LOGIC"
        if cell.params.get("MODE") == "CCU2":
            kind = "CARRY1" if cell.bel.endswith("1") else "CARRY0"
        return self.arcs[kind].get((source, sink))

    def launch(self, cell, port):
        if cell.type == "TRELLIS_FF" and port == "Q":
            return self.clock_to_q
        if cell.type == "TRELLIS_IO" or cell.type in UNTIMED_SOURCES:
            return (0.0, 0.0)
        return None


# netlist view

class Cell:
    def __init__(self, name, kind, bel, params, ports):
        self.name = name
        self.type = kind
        self.bel = bel
        self.params = params
        self.ports = ports

    def inputs(self):
        return [port for port, (net, output) in self.ports.items() if not output]

    def net(self, port):
        entry = self.ports.get(port)
        return entry[0] if entry else None


def clock_port(cell, port=None):
    if cell.type == "DP16KD" and port is not None:
        return block_ram_clock(cell, port)
    if cell.type == "MULT18X18D":
        return next((name for name in ("CLK0", "CLK1", "CLK2", "CLK3") if cell.net(name)), None)
    if cell.type == "TRELLIS_COMB":
        return "WCK" if cell.params.get("MODE") == "DPRAM" else None
    if cell.type in ("TRELLIS_FF", "IOLOGIC", "SIOLOGIC"):
        return "CLK"
    return None


def block_ram_clock(cell, port):
    # A 36-bit block RAM writes on CLKA and reads on CLKB, whatever the letter of the pin.
    match = BLOCK_RAM_PORT.match(port)
    if not match:
        return None
    side = match.group(1)
    if "36" in (cell.params.get("DATA_WIDTH_A"), cell.params.get("DATA_WIDTH_B")):
        side = "A" if port.startswith("DI") else "B" if port.startswith("DO") else side
    name = "CLK" + side
    return name if cell.net(name) else None


def clock_net(cell, port=None):
    name = clock_port(cell, port)
    return cell.net(name) if name else None


def domain(cell, port=None):
    if cell.type == "TRELLIS_IO":
        return ASYNC
    net = clock_net(cell, port)
    if net is None:
        return None
    edge = "negedge" if cell.params.get("CLKMUX") == "INV" else "posedge"
    return f"{edge} {net}"


def is_startpoint(cell):
    if cell.type in ("TRELLIS_COMB", "TRELLIS_RAMW"):
        return False
    if cell.type == "MULT18X18D":
        return clock_port(cell) is not None
    return True


def capture_ports(cell):
    ports = []
    for port in cell.inputs():
        net = cell.net(port)
        if port in CLOCK_PORTS or net is None or net in CONSTANT_NETS:
            continue
        if cell.type == "TRELLIS_COMB":
            if cell.params.get("MODE") != "DPRAM" or not RAM_WRITE_INPUTS.match(port):
                continue
        elif cell.type not in SEQUENTIAL:
            continue
        ports.append(port)
    return sorted(ports)


class Analysis:
    def __init__(self, design, delays):
        self.design = design
        self.delays = delays
        self.cones = {}
        self.arrivals = {}

    def driver(self, cell, port):
        net = cell.net(port)
        if net is None or net in CONSTANT_NETS:
            return None, None
        return net, self.design.drivers.get(net)

    def sources(self, cell, port):
        wanted = COMB_SOURCES.get(port, set()) if cell.type == "TRELLIS_COMB" else None
        return [source for source in cell.inputs()
                if cell.net(source) not in (None, *CONSTANT_NETS) and (wanted is None or source in wanted)]

    def cone(self, cell, port):
        # every startpoint (cell, output port) behind an input port
        key = (cell.name, port)
        if key in self.cones:
            return self.cones[key]
        self.cones[key] = frozenset()
        net, driver = self.driver(cell, port)
        found = set()
        if driver is not None:
            source_cell = self.design.cells[driver[0]]
            if is_startpoint(source_cell):
                found.add(driver)
            else:
                # a distributed RAM's stored word belongs to its write clock
                if source_cell.params.get("MODE") == "DPRAM":
                    found.add(driver)
                for source in self.sources(source_cell, driver[1]):
                    found |= self.cone(source_cell, source)
        self.cones[key] = frozenset(found)
        return self.cones[key]

    def arrival(self, cell, port, selected, clocked=False):
        # (smallest, largest, nextpnr's smallest) from the selected startpoints, or None
        key = (selected, clocked, cell.name, port)
        if key in self.arrivals:
            return self.arrivals[key]
        self.arrivals[key] = None
        net, driver = self.driver(cell, port)
        result = None
        if driver is not None:
            source = self.output_arrival(self.design.cells[driver[0]], driver[1], selected, clocked)
            if source is not None:
                fastest, slowest = self.design.route(net, cell.name, port)
                result = (source[0] + fastest, source[1] + slowest, source[2] + slowest)
        self.arrivals[key] = result
        return result

    def output_arrival(self, cell, port, selected, clocked):
        if is_startpoint(cell):
            if (cell.name, port) not in selected:
                return None
            delay = self.delays.launch(cell, port)
            if delay is None:
                raise TableError(f"no clock-to-out delay for {cell.type} {cell.name}.{port}")
            clock = self.clock_route((cell.name, port)) if clocked else (0.0, 0.0)
            return (clock[0] + delay[0], clock[1] + delay[1], clock[1] + delay[0])
        best = None
        for source in self.sources(cell, port):
            upstream = self.arrival(cell, source, selected, clocked)
            if upstream is None:
                continue
            arc = self.delays.comb(cell, source, port)
            if arc is None:
                raise TableError(f"no delay for {cell.type} {cell.name} from {source} to {port}")
            candidate = (upstream[0] + arc[0], upstream[1] + arc[1], upstream[2] + arc[0])
            if best is None:
                best = candidate
            else:
                best = (min(best[0], candidate[0]), max(best[1], candidate[1]), min(best[2], candidate[2]))
        return best

    def clock_route(self, startpoint):
        cell = self.design.cells[startpoint[0]]
        name = clock_port(cell, startpoint[1])
        net = cell.net(name) if name else None
        if net is None:
            return (0.0, 0.0)
        return self.design.route(net, cell.name, name)


# figures

def select_cells(design, patterns, clock, role):
    # A pattern that matches no cell fails even when the others match, because it is most
    # often a name that synthesis has changed.
    chosen = {}
    problems = []
    for pattern, port in patterns:
        expression = pattern_expression(pattern)
        matched = False
        for name in design.starting(pattern.split("*")[0]):
            if expression.fullmatch(name) and on_clock(design.cells[name], clock, role):
                chosen.setdefault(name, []).append(port)
                matched = True
        if not matched:
            text = pattern if port is None else f"{pattern}:{port}"
            problems.append(f"{role} pattern {text} matches no cell on {clock}")
    cells = [(design.cells[name], ports) for name, ports in sorted(chosen.items())]
    return cells, problems


def on_clock(cell, clock, role):
    if role == "launch" and clock == ASYNC:
        return cell.type == "TRELLIS_IO" or cell.type in UNTIMED_SOURCES
    return clock in (ASYNC, UNCLOCKED) or clock_net(cell) == CLOCK_NETS[clock]


def measure_line(analysis, line, report):
    design = analysis.design
    result = {"crossing": line.crossing, "signals": line.signals, "from": line.launch_clock,
              "to": line.capture_clock, "largest_limit": line.largest, "smallest_limit": line.smallest,
              "pins": 0, "over": False, "claimed": [], "problems": []}
    captures, unmatched = select_cells(design, line.capture, line.capture_clock, "capture")
    result["problems"] += unmatched
    if not captures:
        result["problems"].append("no capture cell matches")
        return result
    pins = []
    for cell, ports in captures:
        wanted = set(capture_ports(cell)) if None in ports else set()
        wanted |= {port for port in ports if port is not None and cell.net(port) not in (None, *CONSTANT_NETS)}
        pins += [(cell, port) for port in sorted(wanted)]

    # a line without launch cells asserts that no other clock reaches its captures
    if not line.launch:
        own = CLOCK_NETS.get(line.capture_clock)
        for cell, port in pins:
            for startpoint in analysis.cone(cell, port):
                if clock_net(design.cells[startpoint[0]], startpoint[1]) != own:
                    result["problems"].append(f"data path from {startpoint[0]} reaches {cell.name}.{port}")
        result["pins"] = len(pins)
        result["no_path"] = True
        return result

    # time every capture pin that a launching cell reaches
    launching, unmatched = select_cells(design, [(pattern, None) for pattern in line.launch],
                                        line.launch_clock, "launch")
    result["problems"] += unmatched
    launches = {cell.name for cell, _ in launching}
    if not launches:
        result["problems"].append("no launching cell matches")
        return result
    measured = []
    for cell, port in pins:
        startpoints = frozenset(start for start in analysis.cone(cell, port) if start[0] in launches)
        if not startpoints:
            continue
        data = analysis.arrival(cell, port, startpoints)
        clocked = analysis.arrival(cell, port, startpoints, clocked=True)
        measured.append((cell.name, port, data, clocked))
        result["claimed"].append((cell.name, port, sorted(start[0] for start in startpoints)))
        if line.capture_clock != UNCLOCKED:
            result["problems"] += validate(analysis, cell, port, report)
    if not measured:
        result["problems"].append("no path from the launching cells to the capture cells")
        return result
    slowest = max(measured, key=lambda item: item[3][1])
    fastest = min(measured, key=lambda item: item[2][0])
    result.update({
        "pins": len(measured),
        "largest": round(max(item[2][1] for item in measured), 3),
        "with_clock": round(slowest[3][1], 3),
        "largest_pin": f"{slowest[0]}.{slowest[1]}",
        "smallest": round(fastest[2][0], 3),
        "smallest_pin": f"{fastest[0]}.{fastest[1]}",
    })

    # The launching clock's own route counts against the largest limit but never for the
    # smallest, because a later launch only widens the hold margin.
    if line.largest is not None and result["with_clock"] > line.largest:
        result["over"] = True
        result["problems"].append(f"largest delay {result['with_clock']:.3f} ns over the limit of {line.largest} ns")
    if line.smallest is not None and result["smallest"] < line.smallest:
        result["over"] = True
        result["problems"].append(f"smallest delay {result['smallest']:.3f} ns under the limit of {line.smallest} ns")
    return result


def validate(analysis, cell, port, report):
    # every clock's arrival at the pin must be one of those in nextpnr's own report
    entries = report.get((cell.name, port), [])
    groups = {}
    for startpoint in analysis.cone(cell, port):
        groups.setdefault(domain(analysis.design.cells[startpoint[0]], startpoint[1]), []).append(startpoint)
    problems = []
    for key, startpoints in sorted(groups.items(), key=lambda item: str(item[0])):
        if key is None:
            continue
        if any(analysis.delays.launch(analysis.design.cells[name], output) is None for name, output in startpoints):
            continue
        arrival = analysis.arrival(cell, port, frozenset(startpoints), clocked=True)
        if not any(abs(entry[0] - arrival[2]) <= TOLERANCE and abs(entry[1] - arrival[1]) <= TOLERANCE
                   for entry in entries):
            problems.append(f"{cell.name}.{port} from {key}: computed {arrival[2]:.3f} to {arrival[1]:.3f} ns, "
                            f"nextpnr's report gives {entries or 'nothing'}")
    return problems


def coverage(analysis, results):
    # every flop input reached from another clock must belong to a line
    design = analysis.design
    claimed = set()
    for result in results:
        for name, port, startpoints in result["claimed"]:
            claimed.update((name, port, start) for start in startpoints)
    unlisted = {}
    for name in design.names:
        cell = design.cells[name]
        for port in capture_ports(cell):
            own = clock_net(cell, port)
            if own is None:
                continue
            for startpoint in analysis.cone(cell, port):
                start_cell = design.cells[startpoint[0]]

                # pins into their own I/O registers are external interfaces, not crossings
                if start_cell.type == "TRELLIS_IO" and cell.type in ("IOLOGIC", "SIOLOGIC"):
                    continue
                source = clock_net(start_cell, startpoint[1])
                if source == own or (name, port, startpoint[0]) in claimed:
                    continue
                key = (stem(startpoint[0]), source or ASYNC, stem(name), own)
                unlisted.setdefault(key, []).append(f"{name}.{port}")
    return [f"unlisted crossing from {start} ({source}) to {capture} ({own}), {len(pins)} pins"
            for (start, source, capture, own), pins in sorted(unlisted.items())]


def stem(name):
    return re.sub(r"(_TRELLIS_FF\w*|\$\w+)$", "", re.sub(r"_TRELLIS_FF_Q.*$", "", name))


def read_report(path):
    report = json.loads(Path(path).read_text())
    if "detailed_net_timings" not in report:
        raise TableError(f"{path} has no detailed net timings (nextpnr --detailed-timing-report)")
    entries = {}
    for net in report["detailed_net_timings"]:
        for endpoint in net["endpoints"]:
            entries.setdefault((endpoint["cell"], endpoint["port"]), []).append(tuple(endpoint["delay"]))
    return entries


def analyse(design, delays, lines, documented, report):
    sys.setrecursionlimit(max(sys.getrecursionlimit(), 20000))
    problems = compare_lists(lines, documented)
    analysis = Analysis(design, delays)
    results = []
    for line in lines:
        result = measure_line(analysis, line, report)
        results.append(result)
        log(f"{line.name}: {progress_text(result)}" + (", FAILED" if result["problems"] else ""))
        problems += [f"{line.name}: {problem}" for problem in result["problems"]]
    problems += coverage(analysis, results)
    for result in results:
        del result["claimed"]
    return results, problems


# output

def progress_text(result):
    if result.get("no_path"):
        return "no data path"
    if "largest" not in result:
        return "not measured"
    text = f"{result['largest']:.3f} ns largest"
    if result["with_clock"] > result["largest"] + TOLERANCE:
        text += f" ({result['with_clock']:.3f} ns with the launching clock)"
    return text + f", {result['smallest']:.3f} ns smallest, {result['pins']} pins"


def text_table(results, run):
    rows = [f"Crossings of {run}", "",
            f"{'line':<34} {'from':<8} {'to':<9} {'pins':>5} {'largest':>8} {'+clock':>7} {'limit':>6} "
            f"{'smallest':>8} {'limit':>6}  result"]
    for result in results:
        name = f"{result['crossing']} {result['signals']}"[:34]
        if result.get("no_path"):
            values = f"{result['pins']:>5} {'no data path':>38}"
        elif "largest" in result:
            values = (f"{result['pins']:>5} {result['largest']:>8.3f} {result['with_clock']:>7.3f} "
                      f"{limit_text(result['largest_limit']):>6} {result['smallest']:>8.3f} "
                      f"{limit_text(result['smallest_limit']):>6}")
        else:
            values = f"{result['pins']:>5} {'not measured':>38}"
        state = "FAILED" if result["problems"] else "passed"
        rows.append(f"{name:<34} {result['from']:<8} {result['to']:<9} {values}  {state}")
    return "\n".join(rows) + "\n"


def limit_text(value):
    return "-" if value is None else f"{value:g}"


def figure_text(result):
    if result.get("no_path"):
        return "no data path" + (", check failed" if result["problems"] else "")
    if "largest" not in result:
        return "not measured"
    text = f"{result['largest']:.2f} ns"
    if result["with_clock"] > result["largest"] + TOLERANCE:
        text += f" ({result['with_clock']:.2f} ns with the launching clock's route)"
    if result["smallest_limit"] is not None:
        text += f", smallest {result['smallest']:.2f} ns"
    if result["over"]:
        text += ", over its limit"
    elif result["problems"]:
        text += ", check failed"
    return text


def write_document(results_path, document_path):
    results = json.loads(Path(results_path).read_text())
    lines = Path(document_path).read_text().split("\n")
    figures = {}
    for result in results["lines"]:
        figures.setdefault(result["crossing"], []).append(result)

    # name the run
    sentence = re.compile(r"The routed figures are from .*?\.(?=\s|$)")
    named = False
    for index, text in enumerate(lines):
        if sentence.search(text):
            lines[index] = sentence.sub(f"The routed figures are from {results['run']}.", text)
            named = True
    if not named:
        raise TableError(f"{document_path}: no sentence 'The routed figures are from ...' to name the run")

    # replace the sixth cell of every crossing row
    output = []
    index = 0
    section = False
    while index < len(lines):
        text = lines[index]
        if text == "Crossings" and index + 1 < len(lines) and lines[index + 1].startswith("---"):
            section = True
        match = re.match(r"   \* - (X\d+)\s*$", text) if section else None
        if not match:
            output.append(text)
            index += 1
            continue
        row = [text]
        index += 1
        while index < len(lines) and lines[index].startswith("     "):
            row.append(lines[index])
            index += 1
        cells = [position for position, value in enumerate(row) if value.startswith("     - ")]
        if len(cells) not in (4, 5):
            raise TableError(f"{document_path}: row {match.group(1)} has {len(cells) + 1} cells, expected 5 or 6")
        if len(cells) == 5:
            row = row[:cells[4]]
        entries = figures.get(match.group(1))
        if not entries:
            row.append("     - not measured")
        elif len(entries) == 1:
            row.append(f"     - {figure_text(entries[0])}")
        else:
            row.append(f"     - | {entries[0]['signals']} {figure_text(entries[0])}")
            row += [f"       | {entry['signals']} {figure_text(entry)}" for entry in entries[1:]]
        output += row
    Path(document_path).write_text("\n".join(output))


# routed design inside nextpnr

def parameter_text(value):
    # nextpnr keeps integer parameters as strings of 32 bits
    text = str(value).strip()
    return str(int(text, 2)) if re.fullmatch(r"[01]{32}", text) else text


class RoutedDesign:
    def __init__(self, context):
        self.context = context
        self.cells = {}
        self.drivers = {}
        self.routes = {}
        self.users = {}
        self.trees = {}

        # copy the netlist, in plain loops because nextpnr's iterators fail in comprehensions
        for name, cell in context.cells:
            ports = {}
            for item in cell.ports:
                port = item.second
                ports[item.first] = (port.net.name if port.net is not None else None,
                                     str(port.type).endswith("OUT"))
            params = {}
            for item in cell.params:
                if item.first in ("CLKMUX", "MODE", "DATA_WIDTH_A", "DATA_WIDTH_B"):
                    params[item.first] = parameter_text(item.second)
            self.cells[name] = Cell(name, cell.type, str(cell.bel), params, ports)
        for name, net in context.nets:
            if net.driver.cell is not None:
                self.drivers[name] = (net.driver.cell.name, net.driver.port)
        self.names = sorted(self.cells)

    def starting(self, prefix):
        return names_starting(self.names, prefix)

    def route(self, net_name, cell_name, port):
        # (fastest, slowest) routed delay of a net to one sink pin
        key = (net_name, cell_name, port)
        if key in self.routes:
            return self.routes[key]
        context = self.context
        net = context.nets[net_name]
        if net_name not in self.users:
            self.users[net_name] = {}
            for user in net.users:
                self.users[net_name][(user.cell.name, user.port)] = user
        user = self.users[net_name].get((cell_name, port))
        if user is None:
            raise TableError(f"{cell_name}.{port} is not a sink of net {net_name}")
        slowest = context.getDelayNS(context.getNetinfoRouteDelay(net, user))
        if slowest == 0:
            self.routes[key] = (0.0, 0.0)
            return self.routes[key]

        # Walk the routed tree back from the sink, summing the fast and slow delay of every
        # pip. The router may have swapped LUT inputs, so the pin whose slow sum equals
        # nextpnr's own figure is the one taken.
        if net_name not in self.trees:
            self.trees[net_name] = {}
            for item in net.wires:
                self.trees[net_name][str(item.first)] = item.second.pip
        tree = self.trees[net_name]
        source = str(context.getBelPinWire(net.driver.cell.bel, net.driver.port))
        pins = [port] + ([pin for pin in "ABCD" if pin != port]
                         if user.cell.type == "TRELLIS_COMB" and port in "ABCD" else [])
        for pin in pins:
            walked = self.walk(tree, str(context.getBelPinWire(user.cell.bel, pin)), source)
            if walked is not None and abs(walked[1] - slowest) <= TOLERANCE / 2:
                self.routes[key] = (walked[0], slowest)
                return self.routes[key]
        raise TableError(f"cannot follow the route of {net_name} to {cell_name}.{port}")

    def walk(self, tree, wire, source):
        fastest = slowest = 0.0
        for _ in range(4096):
            if wire == source:
                return (fastest, slowest)
            pip = tree.get(wire)
            if pip is None or str(pip) in ("", "None"):
                return None
            delay = self.context.getPipDelay(pip)
            fastest += self.context.getDelayNS(delay.minDelay())
            slowest += self.context.getDelayNS(delay.maxDelay())
            wire = str(self.context.getPipSrcWire(pip))
        return None


def run_in_nextpnr(context):
    table = os.environ.get("CROSSINGS_TABLE", "flow/crossings.csv")
    document = os.environ.get("CROSSINGS_DOCUMENT", "doc/clocks_resets.rst")
    output = os.environ.get("CROSSINGS_OUTPUT", "crossings")
    run = os.environ.get("CROSSINGS_RUN", "an unnamed run")
    try:
        lines = read_table(table)
        documented = read_document_crossings(document)
        log(f"{len(lines)} lines for {len({line.crossing for line in lines})} crossings in {table}")
        report_path = os.environ.get("CROSSINGS_REPORT")
        if not report_path:
            raise TableError("no nextpnr report given (CROSSINGS_REPORT)")
        report = read_report(report_path)
        log(f"{len(report)} timed pins in {report_path}")
        delays = CellDelays(json.loads(Path(TIMING_DATABASE.format(os.environ.get("CROSSINGS_SPEED", "8")))
                                       .read_text()))
        design = RoutedDesign(context)
        log(f"{len(design.cells)} cells and {len(design.drivers)} driven nets in the routed design")
        results, problems = analyse(design, delays, lines, documented, report)
    except (TableError, OSError, ValueError, KeyError) as error:
        log(f"FAILED: {error}")
        sys.exit(1)

    # write the figures, then the verdict
    Path(output + ".json").write_text(json.dumps({"run": run, "lines": results}, indent=1) + "\n")
    Path(output + ".txt").write_text(text_table(results, run))
    for problem in problems:
        log(f"FAILED: {problem}")
    failed = sum(1 for result in results if result["problems"])
    log(f"{len(lines) - failed} of {len(lines)} lines passed, {len(problems)} problems, table in {output}.txt")
    sys.exit(1 if problems else 0)


def main():
    parser = argparse.ArgumentParser(description="Write the routed crossing figures into the clock plan.")
    parser.add_argument("--results", required=True, help="crossings.json of a routed run")
    parser.add_argument("--document", default="doc/clocks_resets.rst")
    args = parser.parse_args()
    try:
        write_document(args.results, args.document)
        run = json.loads(Path(args.results).read_text())["run"]
    except (TableError, OSError, ValueError, KeyError) as error:
        log(f"FAILED: {error}")
        return 1
    log(f"figures of {run} written into {args.document}")
    return 0


if "ctx" in globals():
    run_in_nextpnr(globals()["ctx"])
elif __name__ == "__main__":
    sys.exit(main())
