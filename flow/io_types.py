#!/usr/bin/env python3
# I/O standards against the bitstream database

import argparse
import json
import re
import sys
from pathlib import Path

DATABASE = Path("/usr/local/share/trellis/database/ECP5/tiledata")
PREFIX = {"input": "INPUT", "output": "OUTPUT", "inout": "BIDIR"}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--lpf", nargs="+", required=True)
    args = parser.parse_args()

    # collect every base type that a PIO can be set to
    known = set()
    for bits in DATABASE.glob("PIC*/bits.db"):
        block = False
        for line in bits.read_text().splitlines():
            if line.startswith(".config_enum"):
                block = ".BASE_TYPE" in line
            elif block and line and not line.startswith("."):
                known.add(line.split()[0])
    if not known:
        sys.exit(f"io_types: FAILED, no PIO base types found under {DATABASE}")

    ports = json.loads(Path(args.netlist).read_text())["modules"][args.top]["ports"]
    directions = {}
    for name, port in ports.items():
        for index in range(len(port["bits"])):
            directions[f"{name}[{index}]" if len(port["bits"]) > 1 else name] = port["direction"]

    # every I/O standard must exist for the port's direction
    bad = []
    checked = 0
    for lpf in args.lpf:
        for match in re.finditer(r'IOBUF\s+PORT\s+"([^"]+)"[^;]*?IO_TYPE\s*=\s*(\w+)', Path(lpf).read_text()):
            port, standard = match.groups()
            direction = directions.get(port)
            if direction is None:
                continue
            checked += 1
            if f"{PREFIX[direction]}_{standard}" not in known:
                bad.append(f"{port}: {PREFIX[direction]}_{standard} is not a PIO setting")
    for line in bad:
        print(f"io_types: {line}")
    print(f"io_types: {checked} ports checked, {len(bad)} with an I/O standard the bitstream cannot hold")
    return 1 if bad else 0


if __name__ == "__main__":
    sys.exit(main())
