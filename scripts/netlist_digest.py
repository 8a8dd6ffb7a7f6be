#!/usr/bin/env python3
import argparse
import hashlib
import re
import sys
from pathlib import Path


def digest(path):
    sha = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            sha.update(block)
    return sha.hexdigest()


def record(options):
    value = digest(options.netlist)
    name = Path(options.netlist).name
    Path(options.output).write_text(
        f"# sha256 of the base's synthesized netlist {name} (make synth) of {options.source}, "
        f"written by make base-netlist-record\n{value}  {name}\n")
    print(f"recorded {value} for {name} of {options.source}")


def check(options):
    try:
        text = Path(options.record).read_text()
    except OSError as error:
        sys.exit(f"FAIL the record cannot be read: {error}")
    source = [line for line in text.splitlines() if line.startswith("#")]
    entries = [line.split() for line in text.splitlines() if line.strip() and not line.startswith("#")]
    if len(entries) != 1 or len(entries[0]) != 2 or not re.fullmatch(r"[0-9a-f]{64}", entries[0][0]):
        sys.exit(f"FAIL {options.record} holds no single sha256 entry")
    if not source:
        sys.exit(f"FAIL {options.record} does not say what generated it")
    expected = entries[0][0]

    try:
        value = digest(options.netlist)
    except OSError as error:
        sys.exit(f"FAIL the netlist cannot be read: {error}")
    print(source[0].lstrip("# "))
    if value != expected:
        sys.exit(f"FAIL {options.netlist}: sha256 {value} differs from the recorded {expected}")
    print(f"{options.netlist}: sha256 {value} is the recorded one")


def main():
    parser = argparse.ArgumentParser()
    actions = parser.add_subparsers(dest="action", required=True)
    writer = actions.add_parser("record")
    writer.add_argument("--netlist", required=True)
    writer.add_argument("--source", required=True, help="the commit that the netlist was built from")
    writer.add_argument("--output", required=True)
    reader = actions.add_parser("check")
    reader.add_argument("--netlist", required=True)
    reader.add_argument("--record", required=True)
    options = parser.parse_args()

    if options.action == "record":
        record(options)
    else:
        check(options)


if __name__ == "__main__":
    main()
