#!/usr/bin/env python3
import argparse
import json
import re
import sys
from pathlib import Path

# a port agrees within 20 ps or 2% of its clock's period, whichever is larger
LEAST_BOUND = 0.020
PERIOD_SHARE = 0.02
LINE = re.compile(r"^(\S+) setup (none|-?[0-9.]+) hold (none|-?[0-9.]+)$")


class Unreadable(Exception):
    pass


def read_result(path):
    """{port: {"setup": value or None, "hold": value or None}} from one timer run."""
    if not path.exists():
        raise Unreadable(f"missing result {path}")
    lines = path.read_text().splitlines()
    if not lines or not re.fullmatch(r"end (\d+) ports", lines[-1]):
        raise Unreadable(f"{path} has no closing line, so the run did not finish")
    found = {}
    for number, line in enumerate(lines[:-1], 1):
        match = LINE.match(line)
        if not match:
            raise Unreadable(f"{path}:{number}: unparsed line: {line}")
        found[match[1]] = {side: None if value == "none" else float(value)
                           for side, value in (("setup", match[2]), ("hold", match[3]))}
    if len(found) != int(re.fullmatch(r"end (\d+) ports", lines[-1])[1]):
        raise Unreadable(f"{path} counts {lines[-1].split()[1]} ports but lists {len(found)}")
    return found


def number(value):
    return "none" if value is None else f"{value:.3f}"


def compare_corner(folder, corner, require_paths):
    """Rows of the corner's table, its failures and its worst disagreements."""
    table = json.loads((folder / "ports.json").read_text())
    model = read_result(folder / "model.txt")
    flat = read_result(folder / "flat.txt")
    rows, failures, untimed = [], [], []
    worst = {"setup": (0.0, "-"), "hold": (0.0, "-")}
    for port in sorted(table["ports"]):
        role = table["ports"][port]
        if role["kind"] == "clock":
            untimed.append(f"{port} (clock)")
            continue
        if role["kind"] == "constant":
            untimed.append(f"{port} (held at {role['value']} by case analysis)")
            continue
        for side, result in (("model", model), ("flat", flat)):
            if port not in result:
                failures.append(f"{corner}: port {port} is missing from the {side} timing")
        if port not in model or port not in flat:
            continue
        period = table["clocks"][role["clock"]]["period"]
        bound = max(LEAST_BOUND, PERIOD_SHARE * period)
        cells, status = [port, role["clock"]], "agrees"
        for check in ("setup", "hold"):
            ours, theirs = model[port][check], flat[port][check]
            if ours is None and theirs is None:
                cells += ["none", "none", "-"]
                continue
            if ours is None or theirs is None:
                status = "FAILS"
                side = "model" if ours is None else "flat timing"
                failures.append(f"{corner}: port {port} has no {check} path in the {side}")
                cells += [number(ours), number(theirs), "-"]
                continue
            difference = ours - theirs
            if abs(difference) > abs(worst[check][0]) or worst[check][1] == "-":
                worst[check] = (difference, port)
            if abs(difference) > bound:
                status = "FAILS"
                failures.append(f"{corner}: port {port} {check} slack {ours:.3f} in the model, {theirs:.3f} flat, "
                                f"{difference * 1000:+.0f} ps outside {bound * 1000:.0f} ps")
            cells += [number(ours), number(theirs), f"{difference * 1000:+.0f}"]
        if all(cell == "none" for cell in (cells[2], cells[3], cells[5], cells[6])):
            if require_paths:
                failures.append(f"{corner}: port {port} has no path in either view")
            untimed.append(f"{port} (no path in either view)")
            continue
        rows.append(cells + [f"{bound * 1000:.0f}", status])
    if not rows:
        failures.append(f"{corner}: no port was compared")
    if table.get("left_out"):
        untimed.append(f"{len(table['left_out'])} other timed ports, which this check leaves out")
    return rows, failures, untimed, worst


def table_text(header, rows):
    widths = [max(len(str(row[column])) for row in [header] + rows) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)), rule]
    lines += ["  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)) for row in rows]
    lines.append(rule)
    return lines


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--folder", required=True, help="the revision's folder, with one folder a corner")
    parser.add_argument("--corner", action="append", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--require-paths", action="store_true",
                        help="fail on a compared port that has no path in either view")
    args = parser.parse_args()

    folder = Path(args.folder)
    report, failures, summary = [], [], []
    for corner in args.corner:
        try:
            rows, missed, untimed, worst = compare_corner(folder / corner, corner, args.require_paths)
        except (Unreadable, FileNotFoundError, KeyError, json.JSONDecodeError) as error:
            failures.append(f"{corner}: {error}")
            summary.append([corner, "0", "not compared", "-", "not compared", "-"])
            continue
        failures += missed
        summary.append([corner, str(len(rows)), f"{worst['setup'][0] * 1000:+.0f}", worst["setup"][1],
                        f"{worst['hold'][0] * 1000:+.0f}", worst["hold"][1]])
        report += [corner, "-" * len(corner), ""]
        report += table_text(["port", "clock", "setup model", "setup flat", "ps", "hold model", "hold flat", "ps",
                              "bound ps", "result"], rows)
        report += ["", f"Not compared: {', '.join(untimed) if untimed else 'none'}.", ""]

    head = ["Worst disagreement (model minus flat) per corner", ""]
    head += table_text(["corner", "ports", "setup ps", "setup port", "hold ps", "hold port"], summary)
    head += [""]
    head += [f"FAIL {line}" for line in failures] or ["every compared port agrees within its bound"]
    head += [""]
    Path(args.report).write_text("\n".join(head + report) + "\n")
    print("\n".join(head))
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
