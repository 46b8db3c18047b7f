#!/usr/bin/env python3
# Four-state check of the top-level outputs after reset

import argparse
import json
import subprocess
import sys
from pathlib import Path

# board clocks by top-level port, in MHz
CLOCKS = {"clk25": 25.0, "adc_fco": 20.0, "adc_dco": 140.0, "rgmii_rxc": 125.0, "ref_10mhz": 10.0}


def ports(netlist, top):
    module = json.loads(Path(netlist).read_text())["modules"][top]
    return {name: (port["direction"], len(port["bits"])) for name, port in module["ports"].items()}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--sources", nargs="+", required=True)
    parser.add_argument("--build", required=True)
    parser.add_argument("--settle-us", type=float, default=100.0)
    parser.add_argument("--watch-us", type=float, default=50.0)
    args = parser.parse_args()

    build = Path(args.build)
    build.mkdir(parents=True, exist_ok=True)
    design = ports(args.netlist, args.top)

    # write a testbench that drives every input to a known level
    lines = ["`timescale 1ns/1ps", "module fourstate_tb;"]
    for name, (direction, width) in design.items():
        vector = f"[{width - 1}:0] " if width > 1 else ""
        kind = "wire" if direction != "input" else "reg"
        lines.append(f"  {kind} {vector}{name};")
    for name, (direction, width) in design.items():
        if direction != "input":
            continue
        if name in CLOCKS:
            lines.append(f"  initial {name} = 1'b0;")
            lines.append(f"  always #({500.0 / CLOCKS[name]:.4f}) {name} = ~{name};")
        else:
            lines.append(f"  initial {name} = {width}'d0;")
    connections = ", ".join(f".{name}({name})" for name in design)
    lines.append(f"  {args.top} dut ({connections});")
    lines.append("  integer unknown = 0;")
    lines.append("  initial begin")
    lines.append(f"    #({args.settle_us * 1000:.0f});")
    lines.append(f"    repeat ({int(args.watch_us * 10)}) begin")
    lines.append("      #100;")
    for name, (direction, width) in design.items():
        if direction == "output":
            lines.append(f"      if (^{name} === 1'bx) begin unknown = unknown + 1; "
                         f"$display(\"unknown on {name} at %0t\", $time); end")
        elif direction == "inout":
            lines.append(f"      if ((^{name} === 1'bx) && ({name} !== {{{width}{{1'bz}}}})) begin "
                         f"unknown = unknown + 1; $display(\"unknown on {name} at %0t\", $time); end")
    lines.append("    end")
    outputs = sum(1 for d, _ in design.values() if d != "input")
    lines.append(f"    if (unknown == 0) $display(\"%0d passed, 0 failed\", {outputs});")
    lines.append("    else $display(\"0 passed, 1 failed\");")
    lines.append("    $finish;")
    lines.append("  end")
    lines.append("endmodule")
    bench = build / "fourstate_tb.sv"
    bench.write_text("\n".join(lines) + "\n")

    # compile and run in Icarus, which keeps x and z apart
    print(f"fourstate: {len(design)} ports, settle {args.settle_us} us, watch {args.watch_us} us", flush=True)
    compiled = build / "fourstate.vvp"
    built = subprocess.run(["iverilog", "-g2012", "-o", str(compiled), "-s", "fourstate_tb", str(bench)]
                           + args.sources, capture_output=True, text=True)
    if built.returncode != 0:
        print((built.stdout + built.stderr)[-3000:])
        print("fourstate: FAILED, Icarus cannot compile the design")
        return 1
    result = subprocess.run(["vvp", "-n", str(compiled)], capture_output=True, text=True)
    output = result.stdout + result.stderr
    (build / "fourstate.log").write_text(output)
    shown = [line for line in output.splitlines() if line.startswith("unknown on")]
    for line in shown[:20]:
        print(f"fourstate: {line}")
    summary = [line for line in output.splitlines() if line.endswith(" failed")]
    if result.returncode != 0 or not summary:
        print("fourstate: FAILED, the simulation did not finish")
        return 1
    print(f"fourstate: {summary[-1]}")
    return 0 if summary[-1] == f"{outputs} passed, 0 failed" else 1


if __name__ == "__main__":
    sys.exit(main())
