#!/usr/bin/env python3
import argparse
import re
import sys
import tomllib
from pathlib import Path

FIRST_PIXEL = re.compile(r"^window: stream (\d+) first pixel ([0-9.]+) ns$")
LAST_WORD = re.compile(r"^window: last link word ([0-9.]+) ns, word (\d+) of (\d+)$")
FRAME = re.compile(r"^bench: +[0-9.]+ ns: stream \d+ displayed frame \d+")


def window_times(log_path):
    lines = Path(log_path).read_text().splitlines()
    if "BENCH PASS" not in lines:
        raise SystemExit(f"FAIL {log_path}: the run did not pass")
    pixels = {}
    last_word = None
    for line in lines:
        found = FIRST_PIXEL.match(line)
        if found:
            pixels[int(found.group(1))] = float(found.group(2))
        found = LAST_WORD.match(line)
        if found:
            if found.group(2) != found.group(3):
                raise SystemExit(f"FAIL {log_path}: the link words ended at {found.group(2)} of {found.group(3)}")
            last_word = float(found.group(1))
    if not pixels or last_word is None:
        raise SystemExit(f"FAIL {log_path}: no first pixel or last link word printed")
    return min(pixels.values()), last_word, [line for line in lines if FRAME.match(line)]


# the copy keeps every path as it is, relative to the project's root, and its level's name
def windowed(text, name, from_ns, to_ns):
    config = tomllib.loads(text)
    if "from_ns" in config.get("power", {}) or "to_ns" in config.get("power", {}):
        raise SystemExit("FAIL the configuration already sets a power window")
    lines = text.splitlines()
    keys = [f"from_ns = {from_ns:.3f}", f"to_ns = {to_ns:.3f}"]
    header = [index for index, line in enumerate(lines) if line.strip() == "[power]"]
    if header:
        lines[header[0] + 1:header[0] + 1] = keys
    else:
        lines += ["", "# steady state of the workload: first displayed frame to last link word", "[power]"] + keys
    if "name" not in config:
        first_table = next((index for index, line in enumerate(lines) if line.startswith("[")), len(lines))
        lines.insert(first_table, f'name = "{name}"')
    result = "\n".join(lines) + "\n"
    power = tomllib.loads(result)["power"]
    if power.get("from_ns") != round(from_ns, 3) or power.get("to_ns") != round(to_ns, 3):
        raise SystemExit("FAIL the window did not reach the [power] table of the copy")
    return result


def main():
    parser = argparse.ArgumentParser(description="A copy of a sign-off configuration whose power figure covers "
                                                 "the workload's steady state")
    parser.add_argument("--config", required=True)
    parser.add_argument("--log", required=True, help="the workload run of the bench with the window probe")
    parser.add_argument("--reference", help="the sign-off's own workload log, whose frames must agree")
    parser.add_argument("--out", required=True)
    options = parser.parse_args()

    from_ns, to_ns, frames = window_times(options.log)
    if not from_ns < to_ns:
        raise SystemExit(f"FAIL first pixel {from_ns} ns is not before the last link word {to_ns} ns")
    if options.reference:
        reference = [line for line in Path(options.reference).read_text().splitlines() if FRAME.match(line)]
        if reference != frames:
            raise SystemExit(f"FAIL the displayed frames differ from those of {options.reference}")
        print(f"{len(frames)} displayed frames at the same times as in {options.reference}")
    text = windowed(Path(options.config).read_text(), Path(options.config).stem, from_ns, to_ns)
    Path(options.out).parent.mkdir(parents=True, exist_ok=True)
    Path(options.out).write_text(text)
    print(f"window {from_ns:.3f} to {to_ns:.3f} ns ({to_ns - from_ns:.3f} ns) in {options.out}")


if __name__ == "__main__":
    sys.exit(main())
