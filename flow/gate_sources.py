#!/usr/bin/env python3
# Source list for gate-level simulation

import argparse
import json
import re
import subprocess
import sys
from pathlib import Path

BLOCK = re.compile(r"^\s*module\s+\\?(\w+)\b.*?^\s*endmodule\b[^\n]*\n?", re.MULTILINE | re.DOTALL)
BEHAVIOUR = re.compile(r"\b(assign|always|initial)\b")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--json", required=True, help="netlist in Yosys JSON, for the cell types used")
    parser.add_argument("--top", required=True)
    parser.add_argument("--models", required=True)
    parser.add_argument("--output", required=True)
    args = parser.parse_args()
    folder = Path(args.output).parent

    # collect the project's models
    project = {}
    models = []
    for raw in Path(args.models).read_text().splitlines():
        model = raw.split("//")[0].strip()
        if model:
            models.append(model)
            for match in BLOCK.finditer(Path(model).read_text()):
                project[match.group(1)] = model

    # copy the Yosys cell models without the cells that the project models itself
    library = Path(subprocess.run(["yosys-config", "--datdir"], capture_output=True, text=True,
                                  check=True).stdout.strip()) / "lattice"
    behavioural = set()
    copies = []
    for name in ("cells_sim_ecp5.v", "cells_ff.vh", "cells_io.vh"):
        text = (library / name).read_text()
        for match in BLOCK.finditer(text):
            if BEHAVIOUR.search(match.group(0)):
                behavioural.add(match.group(1))
        kept = BLOCK.sub(lambda m: "" if m.group(1) in project else m.group(0), text)
        copy = folder / f"yosys_{name}"
        copy.write_text(kept)
        copies.append(str(copy))
    for name in ("common_sim.vh", "ccu2c_sim.vh"):
        for match in BLOCK.finditer((library / name).read_text()):
            if match.group(1) in project:
                sys.exit(f"gate: {match.group(1)} of {project[match.group(1)]} clashes with Yosys's {name}")
            if BEHAVIOUR.search(match.group(0)):
                behavioural.add(match.group(1))
    behavioural |= set(project)

    # every cell type of the netlist needs a model that does something
    cells = json.loads(Path(args.json).read_text())["modules"][args.top]["cells"]
    used = {cell["type"] for cell in cells.values() if not cell["type"].startswith("$")}
    missing = sorted(used - behavioural)
    for name in missing:
        print(f"gate: {name} has no behavioural model (Yosys declares its ports only), add one under sim/ecp5")

    lines = ["+define+NO_INCLUDES", f"+incdir+{library}", args.netlist] + copies + models
    Path(args.output).write_text("\n".join(lines) + "\n")
    print(f"gate: {len(used)} cell types, {len(project)} project models, sources in {args.output}")
    return 1 if missing else 0


if __name__ == "__main__":
    sys.exit(main())
