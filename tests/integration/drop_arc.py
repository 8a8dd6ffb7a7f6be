#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--liberty", required=True)
    parser.add_argument("--pin", required=True)
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    text = Path(args.liberty).read_text()
    pin = re.search(r'pin\("%s"\)' % re.escape(args.pin), text)
    if not pin:
        sys.exit(f"drop_arc: no pin {args.pin}")
    start = text.index("timing()", pin.end())
    depth, end = 0, text.index("{", start)
    for match in re.finditer(r"[{}]", text[end:]):
        depth += 1 if match[0] == "{" else -1
        if not depth:
            end += match.end()
            break
    removed = text[start:end]
    kind = re.search(r"timing_type : (\w+);", removed)
    related = re.search(r'related_pin : "([^"]+)";', removed)
    Path(args.output).write_text(text[:start] + text[end:])
    print(f"removed the {kind[1]} arc of pin {args.pin} against {related[1]}")


if __name__ == "__main__":
    main()
