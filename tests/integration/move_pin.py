#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lef", required=True)
    parser.add_argument("--pin", required=True)
    parser.add_argument("--dx", type=float, default=0.0)
    parser.add_argument("--dy", type=float, default=0.0)
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    text = Path(args.lef).read_text()
    pin = re.search(r"^  PIN %s\n(.*?)^  END %s\n" % (re.escape(args.pin), re.escape(args.pin)), text, re.M | re.S)
    if not pin:
        sys.exit(f"move_pin: no pin {args.pin}")

    def moved(rect):
        x1, y1, x2, y2 = (float(value) for value in rect.groups())
        return f"RECT  {x1 + args.dx:g} {y1 + args.dy:g} {x2 + args.dx:g} {y2 + args.dy:g} ;"

    body = re.sub(r"RECT\s+(\S+) (\S+) (\S+) (\S+) ;", moved, pin[1])
    Path(args.output).write_text(text[:pin.start(1)] + body + text[pin.end(1):])
    print(f"moved pin {args.pin} by ({args.dx:g}, {args.dy:g}) um")


if __name__ == "__main__":
    main()
