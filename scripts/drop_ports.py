#!/usr/bin/env python3
import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description="Turn output ports of a gate netlist's top module into inner wires.")
    parser.add_argument("netlist")
    parser.add_argument("--top", required=True)
    parser.add_argument("--port", action="append", required=True)
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    text = open(args.netlist).read()
    header = re.search(r"module\s+" + re.escape(args.top) + r"\s*\(([^;]*)\)\s*;", text)
    if not header:
        sys.exit(f"drop_ports: no module {args.top} in {args.netlist}")
    names = [name.strip() for name in header.group(1).split(",")]
    for port in args.port:
        if port not in names:
            sys.exit(f"drop_ports: {args.top} has no port {port}")
    kept = [name for name in names if name not in args.port]
    text = text[:header.start(1)] + ", ".join(kept) + text[header.end(1):]

    body_start = text.index(";", header.start()) + 1
    body_end = text.index("endmodule", body_start)
    body = text[body_start:body_end]
    for port in args.port:
        declaration = re.compile(r"^(\s*)output(\s+(?:\[[^\]]*\]\s*)?)" + re.escape(port) + r"\s*;", re.MULTILINE)
        body, count = declaration.subn(r"\1wire\2" + port + ";", body)
        if count != 1:
            sys.exit(f"drop_ports: {port} is not declared once as an output of {args.top}")
    text = text[:body_start] + body + text[body_end:]

    with open(args.output, "w") as out:
        out.write(text)


if __name__ == "__main__":
    main()
