#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path


def plain(name):
    return re.sub(r"\\(.)", r"\1", name).rstrip()


def main():
    parser = argparse.ArgumentParser(description="copy of a netlist with one clock gate in another cell")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--output", required=True, help="the damaged netlist")
    parser.add_argument("--instance", required=True, help="the gate, without its escapes")
    parser.add_argument("--cell", default="sg13g2_slgcp_1")
    parser.add_argument("--fault-cell", required=True, help="the module that takes the gate's place")
    parser.add_argument("--record", help="file that receives the gate's name")
    args = parser.parse_args()

    if not Path(args.netlist).is_file():
        sys.exit(f"extra_fault_netlist: no file {args.netlist}")
    text = Path(args.netlist).read_text()

    # an instance statement begins its line with the cell, then the name, escaped or not
    statement = re.compile(rf"^(\s*){re.escape(args.cell)}(\s+)(\\\S+\s|[A-Za-z_]\w*\s)", re.M)
    found = [match for match in statement.finditer(text) if plain(match.group(3)) == args.instance]
    if len(found) != 1:
        sys.exit(f"extra_fault_netlist: {len(found)} {args.cell} named {args.instance} in {args.netlist}")
    match = found[0]
    text = text[:match.start()] + match.group(1) + args.fault_cell + match.group(2) + text[match.start(3):]

    Path(args.output).parent.mkdir(parents=True, exist_ok=True)
    Path(args.output).write_text(text)
    if args.record:
        Path(args.record).write_text(args.instance + "\n")
    print(f"{args.instance}: {args.cell} replaced by {args.fault_cell}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
