#!/usr/bin/env python3
import argparse
import sys
from pathlib import Path

TAG_FRAME = 0x8
FLAG_REQUIRED = 0x1
FLAG_UNCHECKED = 0x2
PIXEL_UNCHECKED = 1 << 24


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--pixels", required=True, help="expected pixels of one stream, changed in place")
    args = parser.parse_args()

    path = Path(args.pixels)
    lines = path.read_text().splitlines()
    entries = [index for index, line in enumerate(lines) if line.strip() and not line.startswith("//")]

    # the middle pixel of the first frame that must be shown and is checked
    position = 0
    while position < len(entries):
        header = int(lines[entries[position]], 16)
        if header >> 28 != TAG_FRAME:
            sys.exit(f"change_pixel: entry {position} is no frame header")
        flags = (header >> 24) & 0xF
        width = (header >> 12) & 0xFFF
        height = header & 0xFFF
        count = width * height
        if flags & FLAG_REQUIRED and not flags & FLAG_UNCHECKED:
            for offset in range(count // 2, count):
                line = entries[position + 1 + offset]
                value = int(lines[line], 16)
                if not value & PIXEL_UNCHECKED:
                    lines[line] = f"{value ^ 1:08x}"
                    path.write_text("\n".join(lines) + "\n")
                    print(f"{path}: line {offset // width} pixel {offset % width} of a {width} x {height} frame, "
                          f"{value:08x} changed to {value ^ 1:08x}")
                    return
        position += 1 + count
    sys.exit(f"change_pixel: {path} has no checked pixel of a required frame")


if __name__ == "__main__":
    main()
