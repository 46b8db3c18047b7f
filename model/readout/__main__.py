# Command line

import argparse
import json
import os
import sys
import time

from . import latency, tables

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))


def _tables(args):
    for path in tables.write_all(args.out):
        print(f"wrote {os.path.relpath(path)}")
    return 0


def _figures(args):
    from . import figures
    print(figures.report(scan=args.scan))
    return 0


def _latency(args):
    print(f"{'stage':64} {'samples':>8} {'cycles':>7}")
    for name, samples, cycles in latency.table():
        print(f"{name:64} {samples:8d} {cycles if cycles is not None else '':>7}")
    print(f"{'total ADC pin to DAC pin':64} {latency.total():8d}")
    print(f"first output sample of a frame ending at e: DAC index e + {latency.output_offset()}")
    return 0


def _nulling(args):
    from . import loop, nulling
    case = loop.load_case(args.case)
    text, failed = nulling.report(case, case.get("window", 32768), args.bar, args.out)
    print(text)
    if failed:
        print(f"FAIL: {failed} carriers nulled by less than {args.bar:.0f} dB")
        return 1
    return 0


def _vectors(args):
    from . import loop, vectors
    from .path import read_record
    case = loop.load_case(args.case)
    events = None
    if args.events:
        with open(args.events) as source:
            text = source.read()
        events = json.loads(text) if text.lstrip().startswith("{") else read_record(text)
    vectors.write(case, args.folder, events)
    return 0


def main(argv=None):
    parser = argparse.ArgumentParser(prog="readout")
    commands = parser.add_subparsers(dest="command", required=True)

    command = commands.add_parser("tables", help="write the ROM hex tables")
    command.add_argument("--out", default=os.path.join(ROOT, "rtl", "dsp", "tables"))
    command.set_defaults(action=_tables)

    command = commands.add_parser("figures", help="print the prototype and bank figures")
    command.add_argument("--scan", action="store_true", help="also scan the Kaiser beta")
    command.set_defaults(action=_figures)

    command = commands.add_parser("latency", help="print the latency budget")
    command.set_defaults(action=_latency)

    command = commands.add_parser("nulling", help="run a case to steady state and print its nulling")
    command.add_argument("case", nargs="?", default="steady")
    command.add_argument("--out", default=os.path.join(ROOT, "build", "model"))
    command.add_argument("--bar", type=float, default=40.0)
    command.set_defaults(action=_nulling)

    command = commands.add_parser("vectors", help="write the test vectors of a case")
    command.add_argument("case")
    command.add_argument("folder")
    command.add_argument("--events", help="events as JSON, or the testbench's first-pass record")
    command.set_defaults(action=_vectors)

    args = parser.parse_args(argv)
    start = time.time()
    try:
        status = args.action(args)
    except (OSError, ValueError, KeyError) as error:
        print(f"readout {args.command}: error: {error}")
        return 2
    print(f"readout {args.command}: done in {time.time() - start:.1f} s")
    return status


if __name__ == "__main__":
    sys.exit(main())
