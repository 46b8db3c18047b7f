#!/usr/bin/env python3
# Kept state check

import argparse
import csv
import json
import subprocess
import sys
import time
from collections import defaultdict, deque
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]

# Primitive models that the front end keeps as black boxes, as in the synthesis script
PRIMITIVES = ["sim/ecp5/LUT4.v", "sim/ecp5/BB.v", "sim/ecp5/OFS1P3JX.v"]

RULES = {"kept", "power-up"}

# Yosys word-level cells whose every output bit can depend on every input bit
WHOLE_CELLS = {
    "$add", "$sub", "$mul", "$div", "$mod", "$divfloor", "$modfloor", "$pow", "$neg",
    "$shl", "$shr", "$sshl", "$sshr", "$shift", "$shiftx",
    "$lt", "$le", "$eq", "$ne", "$eqx", "$nex", "$ge", "$gt",
    "$logic_not", "$logic_and", "$logic_or",
    "$reduce_and", "$reduce_or", "$reduce_xor", "$reduce_xnor", "$reduce_bool",
    "$lut", "$sop", "$macc", "$macc_v2", "$alu", "$lcu", "$fa",
    "LUT4",
}

BITWISE_CELLS = {"$and", "$or", "$xor", "$xnor", "$not", "$pos"}

# flop type: data pins, asynchronous pins
FLOPS = {
    "$dff": (["D"], []),
    "$dffe": (["D", "EN"], []),
    "$sdff": (["D", "SRST"], []),
    "$sdffe": (["D", "EN", "SRST"], []),
    "$sdffce": (["D", "EN", "SRST"], []),
    "$adff": (["D"], ["ARST"]),
    "$adffe": (["D", "EN"], ["ARST"]),
    "$aldff": (["D"], ["ALOAD", "AD"]),
    "$aldffe": (["D", "EN"], ["ALOAD", "AD"]),
    "$dffsr": (["D"], ["SET", "CLR"]),
    "$dffsre": (["D", "EN"], ["SET", "CLR"]),
}

# ECP5 registers: clock pin, data pins, asynchronous pins, outputs
PRIMITIVE_REGISTERS = {
    "IDDRX1F": ("SCLK", ["D"], ["RST"], ["Q0", "Q1"]),
    "ODDRX1F": ("SCLK", ["D0", "D1"], ["RST"], ["Q"]),
    "OFS1P3JX": ("SCLK", ["D", "SP", "PD"], [], ["Q"]),
}

# ECP5 cells whose outputs change at no clock edge of the fabric
FREE_OUTPUTS = {"EHXPLLL", "DCCA", "DCSC", "BB"}

IGNORED_CELLS = {"$scopeinfo", "USRMCLK"}


# one register bit, memory write port or clocked memory read
class Node:
    def __init__(self, name, register, clock, data, asynchronous):
        self.name = name
        self.register = register
        self.clock = clock
        self.data = data
        self.asynchronous = asynchronous
        self.exempt = False


def nets(bits):
    return [bit for bit in bits if isinstance(bit, int)]


def parameter(cell, name, default=None):
    value = cell["parameters"].get(name, default)
    if isinstance(value, str) and value and set(value) <= set("01xz"):
        return int(value.replace("x", "0").replace("z", "0"), 2)
    return value


def bit_of(value, index):
    return (value >> index) & 1


# Take * as the only wildcard, so that the brackets of generate names need no escape.
def glob(pattern, name):
    parts = pattern.split("*")
    if len(parts) == 1:
        return pattern == name
    if not name.startswith(parts[0]) or not name.endswith(parts[-1]):
        return False
    position = len(parts[0])
    end = len(name) - len(parts[-1])
    for part in parts[1:-1]:
        found = name.find(part, position, end)
        if found < 0:
            return False
        position = found + len(part)
    return position <= end


class Netlist:
    def __init__(self, path, top):
        try:
            design = json.loads(Path(path).read_text())
        except (OSError, ValueError) as error:
            raise SystemExit(f"kept-state: FAILED, cannot read the netlist {path}: {error}")
        if top not in design.get("modules", {}):
            raise SystemExit(f"kept-state: FAILED, module {top} is not in {path}")
        module = design["modules"][top]
        self.cells = module["cells"]
        self.names = defaultdict(list)
        self.whole = {}
        for name, net in module["netnames"].items():
            if net.get("hide_name"):
                continue
            self.whole[name] = net["bits"]
            for index, bit in enumerate(net["bits"]):
                if isinstance(bit, int):
                    label = f"{name}[{index}]" if len(net["bits"]) > 1 else name
                    self.names[bit].append((name, label))
        self.drivers = defaultdict(list)
        self.nodes = []
        self.unknown = defaultdict(list)

        # take the input ports as pins
        for name, port in module["ports"].items():
            for index, bit in enumerate(port["bits"]):
                if isinstance(bit, int) and port["direction"] in ("input", "inout"):
                    label = f"pin {name}[{index}]" if len(port["bits"]) > 1 else f"pin {name}"
                    self.drivers[bit].append(("pin", label))

        # model every cell
        for name, cell in self.cells.items():
            kind = cell["type"]
            if kind in IGNORED_CELLS:
                continue
            if kind in FLOPS:
                self.add_flop(name, cell)
            elif kind == "$mem_v2":
                self.add_memory(name, cell)
            elif kind in PRIMITIVE_REGISTERS:
                self.add_primitive_register(name, cell)
            elif kind == "MULT18X18D":
                self.add_multiplier(name, cell)
            elif kind in WHOLE_CELLS:
                self.add_whole(name, cell)
            elif kind in BITWISE_CELLS:
                self.add_bitwise(name, cell)
            elif kind in ("$mux", "$pmux", "$bwmux", "$bmux", "$demux", "$tribuf", "$_TBUF_"):
                self.add_selector(name, cell)
            elif kind == "DELAYF":
                for bit in nets(cell["connections"].get("Z", [])):
                    inputs = nets(sum((cell["connections"].get(p, []) for p in
                                       ("A", "LOADN", "MOVE", "DIRECTION")), []))
                    self.drivers[bit].append(("comb", (name, inputs, [])))
                for bit in nets(cell["connections"].get("CFLAG", [])):
                    self.drivers[bit].append(("free", f"{name} CFLAG"))
            elif kind in FREE_OUTPUTS:
                for port, direction in cell["port_directions"].items():
                    if direction == "output":
                        for bit in nets(cell["connections"].get(port, [])):
                            self.drivers[bit].append(("free", f"{name} {port}"))
            else:
                self.unknown[kind].append(name)

    # naming

    # name a net by its shortest name, or the one nearest to the context
    def label(self, bit, context=None):
        labels = self.names.get(bit)
        if not labels:
            return None
        if context is None:
            return min(labels, key=lambda item: (item[0].count("."), len(item[0]), item[0]))[1]
        scope = context.split(".")

        def shared(name):
            count = 0
            for mine, theirs in zip(name.split("."), scope):
                if mine != theirs:
                    break
                count += 1
            return count
        return min(labels, key=lambda item: (-shared(item[0]), -item[0].count("."),
                                             len(item[0]), item[0]))[1]

    # name the register of a flop bit where the front end declared it
    def register_names(self, cell_name, bits, index):
        bit = bits[index]
        if not isinstance(bit, int) or bit not in self.names:
            return f"<unnamed {bit}>", f"<unnamed {bit}>"
        aliases = sorted({name for name, _ in self.names[bit]})
        prefix, marker, own = cell_name.rpartition("$driver$")
        own = own.split("[")[0]
        declared = prefix.replace("$flatten\\", "").replace("\\", "") + own if marker else None
        exact = [name for name in aliases if self.whole[name] == bits]
        if declared in aliases:
            register = declared
        else:
            register = min(exact or aliases, key=lambda n: (-n.count("."), len(n), n))
        whole = self.whole[register]
        display = f"{register}[{whole.index(bit)}]" if len(whole) > 1 else register
        return register, display

    def clock_name(self, clock):
        bit, edge = clock
        name = self.label(bit) or f"net {bit}"
        return name if edge else f"{name} (falling)"

    # cell models

    def add_node(self, node, outputs):
        self.nodes.append(node)
        for bit in nets(outputs):
            self.drivers[bit].append(("node", node))

    def add_flop(self, name, cell):
        data_pins, asynchronous_pins = FLOPS[cell["type"]]
        connections = cell["connections"]
        clock = (connections["CLK"][0], parameter(cell, "CLK_POLARITY", 1) == 1)
        outputs = connections["Q"]
        width = len(outputs)
        for index in range(width):
            register, display = self.register_names(name, outputs, index)
            node = Node(display, register, clock,
                        nets(self.slice(connections, data_pins, index, width)),
                        nets(self.slice(connections, asynchronous_pins, index, width)))
            self.add_node(node, [outputs[index]])

    @staticmethod
    def slice(connections, pins, index, width):
        bits = []
        for pin in pins:
            value = connections.get(pin, [])
            bits += [value[index]] if len(value) == width and width > 1 else value
        return bits

    def add_memory(self, name, cell):
        connections = cell["connections"]
        width = parameter(cell, "WIDTH")
        address_bits = parameter(cell, "ABITS")
        memory = name.lstrip("\\")
        writers = []

        # one node per write port
        for port in range(parameter(cell, "WR_PORTS")):
            if not bit_of(parameter(cell, "WR_CLK_ENABLE"), port):
                self.unknown["$mem_v2 with an unclocked write port"].append(memory)
                continue
            clock = (connections["WR_CLK"][port],
                     bit_of(parameter(cell, "WR_CLK_POLARITY"), port) == 1)
            data = (connections["WR_EN"][port * width:(port + 1) * width]
                    + connections["WR_ADDR"][port * address_bits:(port + 1) * address_bits]
                    + connections["WR_DATA"][port * width:(port + 1) * width])
            node = Node(f"{memory} (write port {port})", memory, clock, nets(data), [])
            self.nodes.append(node)
            writers.append(node)

        # a clocked read is a register, an unclocked read follows its address
        for port in range(parameter(cell, "RD_PORTS")):
            address = connections["RD_ADDR"][port * address_bits:(port + 1) * address_bits]
            outputs = connections["RD_DATA"][port * width:(port + 1) * width]
            if bit_of(parameter(cell, "RD_CLK_ENABLE"), port):
                clock = (connections["RD_CLK"][port],
                         bit_of(parameter(cell, "RD_CLK_POLARITY"), port) == 1)
                data = (address + [connections["RD_EN"][port]]
                        + [connections["RD_SRST"][port]])
                node = Node(f"{memory} (read port {port})", memory, clock,
                            nets(data), nets([connections["RD_ARST"][port]]))
                self.add_node(node, outputs)
            else:
                for bit in nets(outputs):
                    self.drivers[bit].append(("comb", (memory, nets(address), writers)))

    def add_primitive_register(self, name, cell):
        clock_pin, data_pins, asynchronous_pins, output_pins = PRIMITIVE_REGISTERS[cell["type"]]
        connections = cell["connections"]
        clock = (connections[clock_pin][0], True)
        data = nets(sum((connections.get(pin, []) for pin in data_pins), []))
        asynchronous = nets(sum((connections.get(pin, []) for pin in asynchronous_pins), []))
        node = Node(name, name, clock, data, asynchronous)
        self.add_node(node, sum((connections.get(pin, []) for pin in output_pins), []))

    def add_multiplier(self, name, cell):
        connections = cell["connections"]
        registered = {key: value for key, value in cell["parameters"].items()
                      if key.startswith("REG_") and key.endswith("_CLK") and value != "NONE"}
        inputs = [pin for pin, direction in cell["port_directions"].items()
                  if direction == "input" and not pin.startswith("CLK")]
        outputs = sum((connections.get(pin, []) for pin, direction in cell["port_directions"].items()
                       if direction == "output"), [])
        if not registered:
            self.add_whole(name, cell)
            return
        clock_pin = cell["parameters"].get("REG_OUTPUT_CLK", "NONE")
        if clock_pin == "NONE" or len(set(registered.values())) != 1:
            self.unknown["MULT18X18D with an unregistered output or two clocks"].append(name)
            return
        resets = [pin for pin in inputs if pin.startswith("RST")]
        asynchronous = resets if cell["parameters"].get("RESETMODE") == "ASYNC" else []
        data = [pin for pin in inputs if pin not in asynchronous]
        node = Node(name, name, (connections[clock_pin][0], True),
                    nets(sum((connections.get(pin, []) for pin in data), [])),
                    nets(sum((connections.get(pin, []) for pin in asynchronous), [])))
        self.add_node(node, outputs)

    def add_whole(self, name, cell):
        inputs, outputs = [], []
        for pin, direction in cell["port_directions"].items():
            (outputs if direction == "output" else inputs).extend(cell["connections"].get(pin, []))
        inputs = nets(inputs)
        for bit in nets(outputs):
            self.drivers[bit].append(("comb", (name, inputs, [])))

    def add_bitwise(self, name, cell):
        connections = cell["connections"]
        for index, bit in enumerate(connections["Y"]):
            if not isinstance(bit, int):
                continue
            inputs = []
            for pin in ("A", "B"):
                if pin in connections:
                    inputs += self.extend(connections[pin], index, parameter(cell, f"{pin}_SIGNED", 0))
            self.drivers[bit].append(("comb", (name, nets(inputs), [])))

    @staticmethod
    def extend(bits, index, signed):
        if index < len(bits):
            return [bits[index]]
        return [bits[-1]] if signed and bits else []

    def add_selector(self, name, cell):
        kind = cell["type"]
        connections = cell["connections"]
        output = connections["Y"]
        width = len(output)
        for index, bit in enumerate(output):
            if not isinstance(bit, int):
                continue
            if kind in ("$mux", "$pmux"):
                others = connections["B"][index::width]
                inputs = [connections["A"][index]] + others + connections["S"]
            elif kind == "$bwmux":
                inputs = [connections[pin][index] for pin in ("A", "B", "S")]
            elif kind == "$bmux":
                inputs = connections["A"][index::width] + connections["S"]
            elif kind == "$demux":
                part = len(connections["A"])
                inputs = [connections["A"][index % part]] + connections["S"]
            elif kind == "$tribuf":
                inputs = [connections["A"][index]] + connections["EN"]
            else:
                inputs = [connections["A"][index], connections["E"][0]]
            self.drivers[bit].append(("comb", (name, nets(inputs), [])))


class Tracer:
    def __init__(self, netlist, exempt_patterns):
        self.netlist = netlist
        for node in netlist.nodes:
            node.exempt = any(glob(pattern, node.register) for pattern in exempt_patterns)
        self.unsteady = {}
        self.single_stage = {}

    # trace the combinational fan-in of the start bits, keeping the way back
    def cone(self, start):
        parent = {bit: None for bit in start}
        queue = deque(start)
        cells = set()
        sources = {}
        while queue:
            bit = queue.popleft()
            drivers = self.netlist.drivers.get(bit)
            if not drivers:
                sources.setdefault(("undriven", bit), bit)
                continue
            for kind, reference in drivers:
                if kind == "comb":
                    name, inputs, writers = reference
                    cells.add(name)
                    for writer in writers:
                        sources.setdefault(("node", writer), bit)
                    for source in inputs:
                        if source not in parent:
                            parent[source] = bit
                            queue.append(source)
                elif kind == "node":
                    sources.setdefault(("node", reference), bit)
                else:
                    sources.setdefault((kind, reference), bit)
        return sources, cells, parent

    # name the nets from the register at the start of a cone to the one at its end
    def path(self, parent, bit, start, end):
        chain = []
        while bit is not None:
            chain.append(bit)
            bit = parent[bit]
        labels = [start.name]
        for step in reversed(chain[1:]):
            label = self.netlist.label(step, start.register)
            if label and label != labels[-1]:
                labels.append(label)
        if end.name != labels[-1]:
            labels.append(end.name)
        return labels

    def source_label(self, source):
        kind, reference = source
        if kind == "node":
            return reference.name
        if kind == "undriven":
            return f"undriven net {reference}"
        return reference

    # find the flops whose set or reset can change between edges of their own clock
    def classify(self):
        memo = {}
        depends = {}
        for node in self.netlist.nodes:
            if node.exempt or not node.asynchronous:
                continue
            key = tuple(node.asynchronous)
            if key not in memo:
                sources, _, parent = self.cone(node.asynchronous)
                memo[key] = (sources, parent)
            sources, parent = memo[key]
            same = []
            for source, bit in sources.items():
                kind, reference = source
                if kind == "node":
                    if reference.exempt:
                        continue
                    if reference.clock == node.clock:
                        same.append(reference)
                        continue
                    cause = f"{reference.name} ({self.netlist.clock_name(reference.clock)})"
                else:
                    cause = self.source_label(source)
                if node not in self.unsteady:
                    self.unsteady[node] = (cause, None)
            depends[node] = same

        # spread through resets taken from flops that change between edges themselves
        changed = True
        while changed:
            changed = False
            for node, same in depends.items():
                if node in self.unsteady:
                    continue
                for reference in same:
                    if reference in self.unsteady:
                        self.unsteady[node] = (None, reference)
                        changed = True
                        break

    # follow the asynchronous resets of a flop back to where they leave its clock
    def cause(self, node):
        chain = []
        while node in self.unsteady and len(chain) < 8:
            cause, through = self.unsteady[node]
            if through is None:
                chain.append(cause)
                break
            chain.append(through.name)
            node = through
        return "asynchronous reset from " + " <- ".join(chain)

    # find a flop that changes between edges in the fan-in of a register
    def first_unsteady(self, node):
        if node not in self.single_stage:
            found = None
            sources, _, parent = self.cone(node.data)
            for source, bit in sources.items():
                kind, reference = source
                if kind == "node" and reference in self.unsteady and not reference.exempt:
                    found = (reference, self.path(parent, bit, node, reference))
                    break
            self.single_stage[node] = found
        return self.single_stage[node]

    # check one kept register bit or memory write port
    def check(self, kept, stages=True):
        findings = []
        if kept in self.unsteady:
            findings.append(("own reset", kept, None, [kept.name]))
        sources, cells, parent = self.cone(kept.data)
        crossings, pins, single = set(), set(), []
        for source, bit in sources.items():
            kind, reference = source
            if kind != "node":
                pins.add(self.source_label(source))
            elif reference.exempt:
                continue
            elif reference.clock != kept.clock:
                crossings.add((reference.register, self.netlist.clock_name(reference.clock),
                               reference in self.unsteady))
            elif reference in self.unsteady:
                if reference.register != kept.register or kept not in self.unsteady:
                    findings.append(("a", reference, None, self.path(parent, bit, kept, reference)))
            elif reference.register != kept.register and stages:
                single.append((reference, bit))

        # take a stage only when it adds a flop that the cone does not reach directly
        direct = {finding[1] for finding in findings}
        for reference, bit in single:
            stage = self.first_unsteady(reference)
            if stage and stage[0] not in direct:
                unsteady, inner = stage
                findings.append(("b", unsteady, reference,
                                 self.path(parent, bit, kept, reference) + inner[1:]))
        return findings, crossings, pins, len(cells) + len(sources)

    def describe(self, kind, culprit, stage, clock):
        if kind == "own reset":
            return f"(own reset) changes between edges itself, {self.cause(culprit)}"
        if kind == "a":
            return (f"(a) reaches {culprit.register}, which changes between edges of "
                    f"{self.netlist.clock_name(clock)}, {self.cause(culprit)}")
        first, second = (stage.register, culprit.register) if stage.register != culprit.register \
            else (stage.name, culprit.name)
        return (f"(b) reaches {first}, a single stage after {second}, which changes between "
                f"edges, {self.cause(culprit)}")


def read_list(path):
    rows = []
    with open(path, newline="") as handle:
        for number, row in enumerate(csv.DictReader(line for line in handle
                                                    if line.strip() and not line.startswith("#")), 1):
            missing = [key for key in ("domain", "pattern", "rule", "reference") if not row.get(key)]
            if missing or row["rule"] not in RULES:
                raise SystemExit(f"kept-state: FAILED, row {number} of {path} is incomplete or has "
                                 f"an unknown rule: {row}")
            rows.append(row)
    return rows


# Flatten the design at word level. Synthesis renames many registers after the logic they feed,
# so the kept list could not name them in its netlist.
def elaborate(rtl_list, rtl_files, top, output):
    cells = subprocess.run(["yosys-config", "--datdir"], capture_output=True, text=True,
                           check=True).stdout.strip() + "/ecp5/cells_bb.v"
    read = ["read_slang", "--best-effort-hierarchy", "-v", cells]
    for model in PRIMITIVES:
        read += ["-v", str(ROOT / model), "--blackboxed-module", Path(model).stem]
    if rtl_list:
        read += ["-f", rtl_list]
    read += [*rtl_files, "--top", top]
    script = "; ".join([" ".join(read), f"hierarchy -check -top {top}", "proc", "flatten",
                        "opt_clean", "memory_collect", "opt_clean", f"write_json {output}"])
    output.parent.mkdir(parents=True, exist_ok=True)
    output.unlink(missing_ok=True)
    log = output.with_suffix(".log")
    result = subprocess.run(["yosys", "-q", "-l", str(log), "-p", script],
                            capture_output=True, text=True)
    if result.returncode != 0 or not output.is_file():
        print(result.stdout + result.stderr, file=sys.stderr)
        raise SystemExit(f"kept-state: FAILED, Yosys could not elaborate {top} (log {log})")


def main():
    parser = argparse.ArgumentParser(description="Check that no reset asserting between clock "
                                     "edges reaches the write side of kept state.")
    parser.add_argument("--list", required=True, help="kept registers and power-up resets (CSV)")
    parser.add_argument("--top", required=True)
    parser.add_argument("--rtl-list", help="source list for read_slang -f")
    parser.add_argument("--rtl", nargs="*", default=[], help="further source files")
    parser.add_argument("--netlist", help="an elaborated Yosys JSON netlist instead of the sources")
    parser.add_argument("--build", default="build/kept-state")
    parser.add_argument("--paths", type=int, default=3, help="offending paths shown per register")
    args = parser.parse_args()
    start = time.monotonic()
    build = Path(args.build)
    build.mkdir(parents=True, exist_ok=True)
    lines = []

    def report(text=""):
        print(text, flush=True)
        lines.append(text)

    rows = read_list(args.list)

    # elaborate the design unless a netlist is given
    netlist_path = Path(args.netlist) if args.netlist else build / "elaborated.json"
    if not args.netlist:
        if not args.rtl_list and not args.rtl:
            raise SystemExit("kept-state: FAILED, give --rtl-list, --rtl or --netlist")
        print(f"kept-state: elaborating {args.top}", flush=True)
        elaborate(args.rtl_list, args.rtl, args.top, netlist_path)
    netlist = Netlist(netlist_path, args.top)
    report(f"kept-state: {len(netlist.cells)} cells and {len(netlist.nodes)} register bits and "
           f"memory ports in {netlist_path}")

    # refuse cells that the tracer does not model
    problems = []
    for kind, names in sorted(netlist.unknown.items()):
        problems.append(f"cell type {kind} is not modelled ({len(names)} cells, for example {names[0]})")

    # find the registers of every row
    exempt = [row["pattern"] for row in rows if row["rule"] == "power-up"]
    tracer = Tracer(netlist, exempt)
    kept = []
    for row in rows:
        matched = [node for node in netlist.nodes
                   if glob(row["pattern"], node.register) and "(read port" not in node.name]
        if not matched:
            problems.append(f"{row['domain']} {row['rule']} pattern {row['pattern']} matches no "
                            f"register or memory write port")
        if row["rule"] == "kept":
            kept += [(row, node) for node in matched]

    tracer.classify()
    asynchronous = [node for node in netlist.nodes if node.asynchronous and not node.exempt]
    report(f"kept-state: {len(asynchronous)} register bits with an asynchronous set or reset, "
           f"{len(tracer.unsteady)} of them change between edges of their own clock")

    # check each kept register bit or write port
    groups = {}
    for row, node in kept:
        group = groups.setdefault(node.register, {"row": row, "nodes": [], "findings": {},
                                                  "crossings": set(), "pins": set(), "cone": 0,
                                                  "clocks": set()})
        findings, crossings, pins, size = tracer.check(node)
        group["nodes"].append(node)
        group["clocks"].add(netlist.clock_name(node.clock))
        group["crossings"] |= crossings
        group["pins"] |= pins
        group["cone"] = max(group["cone"], size)
        for kind, culprit, stage, path in findings:
            key = (kind, culprit.register, stage.register if stage else "")
            entry = group["findings"].setdefault(key, [tracer.describe(kind, culprit, stage,
                                                                        node.clock), path, set()])
            entry[2].add(culprit.name)

    # report one line per register, and its offending paths
    report()
    report(f"{'result':<7} {'domain':<7} {'register':<58} {'bits':>5} {'cone':>6} {'crossings':>9}  clock")
    failed = 0
    for name, group in groups.items():
        row = group["row"]
        bad = bool(group["findings"])
        failed += bad
        clock_names = ", ".join(sorted(group["clocks"]))
        if group["clocks"] != {f"clk_{row['domain']}"}:
            problems.append(f"{name} is clocked by {clock_names}, not by clk_{row['domain']} as its "
                            f"row says")
        report(f"{'FAILED' if bad else 'passed':<7} {row['domain']:<7} {name:<58} "
               f"{len(group['nodes']):>5} {group['cone']:>6} {len(group['crossings']):>9}  "
               f"{clock_names}")
        for index, key in enumerate(sorted(group["findings"])):
            if index == args.paths:
                more = len(group["findings"]) - args.paths
                report(f"    and {more} more offending register{'s' if more > 1 else ''}")
                break
            text, path, culprits = group["findings"][key]
            report(f"    {text} ({len(culprits)} bit{'s' if len(culprits) > 1 else ''})")
            report(f"        path: {' <- '.join(path)}")

    # list the clock crossings and pins met
    report()
    report("Crossings and pins in the cones (covered by the crossing table, not failed here):")
    if not any(group["crossings"] or group["pins"] for group in groups.values()):
        report("  none")
    for name, group in groups.items():
        if group["crossings"] or group["pins"]:
            parts = [f"{register} ({clock}{', changes between its edges' if unsteady else ''})"
                     for register, clock, unsteady in sorted(group["crossings"])]
            parts += sorted(group["pins"])
            report(f"  {name}: {'; '.join(parts)}")

    # survey the other registers of the same clocks, reported only
    clocks = {f"clk_{row['domain']}" for row in rows if row["rule"] == "kept"}
    checked = {node for _, node in kept}
    survey = {}
    for node in netlist.nodes:
        if node in checked or node.exempt or "(read port" in node.name \
                or netlist.clock_name(node.clock) not in clocks:
            continue
        for kind, culprit, _, path in tracer.check(node, stages=False)[0]:
            if kind == "a" and culprit.register != node.register:
                survey.setdefault((node.register, culprit.register), path)
    report()
    report(f"Other registers on {', '.join(sorted(clocks))} that reach a flop changing between "
           f"edges of their clock (reported, not failed):")
    if not survey:
        report("  none")
    for index, path in enumerate(path for _, path in sorted(survey.items())):
        if index == 40:
            report(f"  and {len(survey) - 40} more")
            break
        report(f"  {' <- '.join(path)}")

    report()
    for problem in problems:
        report(f"kept-state: FAILED, {problem}")
    report(f"kept-state: {len(groups)} kept registers and memories, {failed} failed, "
           f"{len(problems)} list or netlist problems, {time.monotonic() - start:.0f} s")
    (build / "report.txt").write_text("\n".join(lines) + "\n")
    return 1 if failed or problems or not groups else 0


if __name__ == "__main__":
    sys.exit(main())
