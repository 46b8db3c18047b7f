#!/usr/bin/env python3
# Constants on multiplier cascade pins

import argparse
import json
import re
import sys
from pathlib import Path

# shift inputs that only the neighbouring multiplier can drive
CASCADE = re.compile(r"^SRI[AB]\d+$")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--top", required=True)
    args = parser.parse_args()

    cells = json.loads(Path(args.netlist).read_text())["modules"][args.top]["cells"]
    bad = []
    for name, cell in cells.items():
        if cell["type"] != "MULT18X18D":
            continue
        tied = [port for port, bits in cell["connections"].items()
                if CASCADE.match(port) and any(bit in ("0", "1") for bit in bits)]
        if tied:
            bad.append(f"{name}: {', '.join(sorted(tied))}")

    # nextpnr cannot route a constant to these pins and fails only at the end of routing
    for line in bad[:20]:
        print(f"cascade_pins: constant on {line}")
    print(f"cascade_pins: {len(bad)} multipliers with a constant on a cascade input, leave those pins open")
    return 1 if bad else 0


if __name__ == "__main__":
    sys.exit(main())
