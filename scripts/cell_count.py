#!/usr/bin/env python3
import argparse
import re
import sys
from collections import defaultdict

MODULE_RE = re.compile(r"^\s*module\s+(\\\S+|[\w$]+)")
INSTANCE_RE = re.compile(r"^\s*(\\\S+|[A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$\[\]]*)\s*\(")
KEYWORDS = {"module", "endmodule", "input", "output", "inout", "wire", "assign", "reg", "supply0", "supply1"}


def read_liberty(path):
    buffers, ties, logic = set(), set(), set()
    cell = None
    inputs, functions = [], []
    pin = None
    direction = None

    def close_cell():
        if cell is None:
            return
        if not functions:
            return
        logic.add(cell)
        if not inputs and all(f in ("0", "1") for f in functions):
            ties.add(cell)
        elif len(inputs) == 1 and functions == [inputs[0]]:
            buffers.add(cell)

    with open(path) as text:
        for line in text:
            found = re.match(r"\s*cell\s*\(\s*\"?([\w$]+)\"?\s*\)", line)
            if found:
                close_cell()
                cell = found.group(1)
                inputs, functions = [], []
                continue
            found = re.match(r"\s*pin\s*\(\s*\"?([\w$]+)\"?\s*\)", line)
            if found:
                pin = found.group(1)
                direction = None
                continue
            found = re.match(r"\s*direction\s*:\s*\"?(\w+)\"?\s*;", line)
            if found and pin is not None:
                direction = found.group(1)
                if direction == "input":
                    inputs.append(pin)
                continue
            found = re.match(r"\s*function\s*:\s*\"([^\"]*)\"\s*;", line)
            if found and pin is not None and direction == "output":
                functions.append(found.group(1).strip())
                continue
            if re.match(r"\s*clock_gating_integrated_cell\s*:", line):
                functions.append("clock gate")
    close_cell()
    return buffers, ties, logic


# module name without the suffixes of the variants that synthesis writes
def base_name(module):
    name = module.lstrip("\\")
    name = re.sub(r"\$\w+$", "", name)
    name = re.sub(r"__[0-9a-f]{8}$", "", name)
    return name


def read_netlist(path):
    modules = {}
    current = None
    statement = ""
    with open(path) as text:
        for line in text:
            line = line.split("//")[0]
            found = MODULE_RE.match(line)
            if found:
                current = found.group(1)
                modules[current] = []
                continue
            if current is None:
                continue
            if re.match(r"^\s*endmodule", line):
                current = None
                continue
            found = INSTANCE_RE.match(line)
            if found and found.group(1) not in KEYWORDS:
                modules[current].append((found.group(1), found.group(2).lstrip("\\").strip()))
    return modules


def main():
    parser = argparse.ArgumentParser(
        description="Count the logic cells of a hierarchical gate netlist per instance and per module, "
                    "without buffers, tie cells and cells that have no function.")
    parser.add_argument("netlist", help="hierarchical gate netlist")
    parser.add_argument("--liberty", required=True, help="Liberty file of the standard cells")
    parser.add_argument("--top", required=True)
    parser.add_argument("--planned", type=int, help="planned size, to print the difference")
    args = parser.parse_args()

    buffers, ties, logic = read_liberty(args.liberty)
    modules = read_netlist(args.netlist)
    if args.top not in modules:
        sys.exit(f"cell_count: no module {args.top} in {args.netlist}")

    own = {}
    own_macros = {}
    for module, instances in modules.items():
        count = 0
        found = defaultdict(int)
        for kind, _ in instances:
            if kind in modules:
                continue
            if kind in logic and kind not in buffers and kind not in ties:
                count += 1
            elif kind not in logic:
                found[kind] += 1
        own[module] = count
        own_macros[module] = found

    total_memo = {}

    def total(module):
        if module not in total_memo:
            total_memo[module] = own[module] + sum(
                total(kind) for kind, _ in modules[module] if kind in modules)
        return total_memo[module]

    by_module = defaultdict(lambda: [0, 0])
    macros = defaultdict(int)
    stack = [(args.top, 1)]
    while stack:
        module, copies = stack.pop()
        entry = by_module[base_name(module)]
        entry[0] += own[module]
        entry[1] += copies
        for kind, count in own_macros[module].items():
            macros[kind] += count
        for kind, _ in modules[module]:
            if kind in modules:
                stack.append((kind, 1))

    grand = total(args.top)
    print(f"{'instance':40} {'module':24} {'logic cells':>11}")
    for kind, instance in sorted(modules[args.top], key=lambda item: item[1]):
        if kind in modules:
            print(f"{instance:40} {base_name(kind):24} {total(kind):>11}")
    print(f"{'(top level)':40} {args.top:24} {own[args.top]:>11}")
    print()
    print(f"{'module':24} {'instances':>9} {'logic cells':>11}")
    for module, (count, copies) in sorted(by_module.items(), key=lambda item: -item[1][0]):
        print(f"{module:24} {copies:>9} {count:>11}")
    print()
    for kind, count in sorted(macros.items()):
        print(f"macro {kind}: {count}")
    print(f"logic cells: {grand}")
    if args.planned:
        print(f"planned: {args.planned}, difference {grand - args.planned:+d} ({100.0 * (grand - args.planned) / args.planned:+.1f}%)")
    if grand == 0:
        sys.exit("cell_count: the netlist holds no logic cell")


if __name__ == "__main__":
    main()
