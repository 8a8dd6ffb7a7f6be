#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path


def group_end(text, start):
    """Index just past the group whose opening brace is at or after start."""
    depth, opening = 0, text.index("{", start)
    for match in re.finditer(r"[{}]", text[opening:]):
        depth += 1 if match[0] == "{" else -1
        if not depth:
            return opening + match.end()
    sys.exit("delay_arc: unbalanced braces in the model")


def shifted(table, delay):
    """A cell_rise or cell_fall group with delay added to each of its values."""
    values = re.search(r'values\(([^)]*)\)', table)
    numbers = re.sub(r"-?[0-9.]+(?:e-?[0-9]+)?", lambda match: f"{float(match[0]) + delay:g}", values[1])
    return table[:values.start(1)] + numbers + table[values.end(1):]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--liberty", required=True)
    parser.add_argument("--pin", required=True, help="an output pin, whose clock-to-output arcs are delayed")
    parser.add_argument("--delay", type=float, required=True, help="ns added to every delay value of its arcs")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    text = Path(args.liberty).read_text()
    pin = re.search(r'pin\("%s"\)' % re.escape(args.pin), text)
    if not pin:
        sys.exit(f"delay_arc: no pin {args.pin}")
    end = group_end(text, pin.end())
    body = text[pin.start():end]
    tables = list(re.finditer(r"cell_(?:rise|fall)\([^)]*\)", body))
    if not tables:
        sys.exit(f"delay_arc: pin {args.pin} has no delay tables")
    for table in reversed(tables):
        stop = group_end(body, table.end())
        body = body[:table.start()] + shifted(body[table.start():stop], args.delay) + body[stop:]
    related = sorted(set(re.findall(r'related_pin : "([^"]+)";', body)))
    Path(args.output).write_text(text[:pin.start()] + body + text[end:])
    print(f"added {args.delay:.3f} ns to the {len(tables)} delay tables of pin {args.pin} against {', '.join(related)}")


if __name__ == "__main__":
    main()
