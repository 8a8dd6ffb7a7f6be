#!/usr/bin/env python3
import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description="a copy of a netlist whose two output ports take each other's data")
    parser.add_argument("netlist")
    parser.add_argument("--port", action="append", required=True, help="two output ports, each driven by a buffer")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()
    if len(args.port) != 2:
        parser.error("give two ports")
    text = open(args.netlist).read()
    inputs = []
    for port in args.port:
        # a port buffer: sg13g2_buf_N NAME (.A(NET), .X(PORT));
        found = re.search(r"(sg13g2_buf_\d+ \S+ \(\.A\()([^)\s]+)(\s*\),\s*\.X\(" + re.escape(port) + r"\)\);)", text)
        if not found:
            print(f"no buffer drives {port}", file=sys.stderr)
            sys.exit(1)
        inputs.append(found)
    first, second = inputs
    spans = sorted([(first.start(2), first.end(2), second.group(2)), (second.start(2), second.end(2), first.group(2))])
    for start, end, net in reversed(spans):
        text = text[:start] + net + text[end:]
    open(args.output, "w").write(text)


if __name__ == "__main__":
    main()
