#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path


class Unreadable(Exception):
    pass


def read_text(path):
    if not Path(path).is_file():
        raise Unreadable(f"no file {path}")
    return Path(path).read_text()


def plain(name):
    return re.sub(r"\\(.)", r"\1", name)


LIBERTY_ITEM = re.compile(
    r'(\w+)\s*\(([^(){};]*)\)\s*\{'
    r'|(\})'
    r'|(\w+)\s*:\s*("[^"]*"|[^;{}]*?)\s*;'
    r'|\w+\s*\([^{};]*\)\s*;',
    re.S)
CELL_PIN = ["library", "cell", "pin"]


def read_liberty(paths):
    """{cell: {pin: (direction, function)}} of each cell's own pins."""
    cells = {}
    for path in paths:
        text = re.sub(r"/\*.*?\*/", " ", read_text(path), flags=re.S)
        text = re.sub(r"\\\n", " ", text)
        groups = []
        for match in LIBERTY_ITEM.finditer(text):
            kind, name, close, attribute, value = match.groups()
            if kind:
                name = name.strip().strip('"')
                groups.append((kind, name))
                if kind == "cell" and len(groups) == 2:
                    cells[name] = {}
                elif kind == "pin" and [group[0] for group in groups] == CELL_PIN:
                    cells[groups[1][1]][name] = [None, None]
            elif close:
                if not groups:
                    raise Unreadable(f"{path}: unbalanced braces")
                groups.pop()
            elif attribute in ("direction", "function") and [group[0] for group in groups] == CELL_PIN:
                entry = cells[groups[1][1]][groups[2][1]]
                entry[0 if attribute == "direction" else 1] = value.strip('"').strip()
        if groups:
            raise Unreadable(f"{path}: unbalanced braces")
    if not cells:
        raise Unreadable("no cells in the Liberty")
    return cells


def cell_kind(pins):
    """'buffer' or 'inverter' with its input pin, 'tie' with its value, or None."""
    inputs = [pin for pin, (direction, _) in pins.items() if direction == "input"]
    outputs = [(pin, function) for pin, (direction, function) in pins.items() if direction == "output"]
    if len(outputs) != 1:
        return None, None
    function = re.sub(r"[\s()]", "", outputs[0][1] or "")
    if len(inputs) == 1 and function == inputs[0]:
        return "buffer", inputs[0]
    if len(inputs) == 1 and function in (f"!{inputs[0]}", f"{inputs[0]}'"):
        return "inverter", inputs[0]
    if not inputs and function in ("0", "1"):
        return "tie", function
    return None, None


def section(text, name, path):
    """Statements of a DEF section, held to its declared count."""
    match = re.search(rf"^\s*{name}\s+(\d+)\s*;(.*?)^\s*END\s+{name}\b", text, re.M | re.S)
    if not match:
        if re.search(rf"^\s*{name}\b", text, re.M):
            raise Unreadable(f"{path}: {name} has no end")
        return []
    statements = [part.strip() for part in re.split(r"(?<!\\);", match.group(2))]
    statements = [part for part in statements if part]
    if any(not part.startswith("-") for part in statements):
        raise Unreadable(f"{path}: a {name} statement does not start with '-'")
    if len(statements) != int(match.group(1)):
        raise Unreadable(f"{path}: {name} declares {match.group(1)}, holds {len(statements)}")
    return statements


def connections(statement, path):
    """Net name and (instance or PIN, pin) pairs, routing left out."""
    head = re.split(r"\s\+\s", statement + " ", maxsplit=1)[0]
    words = re.findall(r"\(|\)|(?:\\.|[^\s()\\])+", head)
    if len(words) < 2 or words[0] != "-":
        raise Unreadable(f"{path}: cannot read net statement {head[:80]}")
    pairs = []
    rest = words[2:]
    while rest:
        if len(rest) < 4 or rest[0] != "(" or rest[3] != ")":
            raise Unreadable(f"{path}: cannot read the connections of net {words[1]}")
        pairs.append((rest[1], rest[2]))
        rest = rest[4:]
    return words[1], pairs


class Layout:
    def __init__(self, path):
        text = read_text(path)
        if not re.search(r"^\s*DESIGN\s+\S+\s*;", text, re.M) or not re.search(r"^\s*END\s+DESIGN\b", text, re.M):
            raise Unreadable(f"{path}: no DESIGN statement or no END DESIGN")
        if not re.search(r"^\s*COMPONENTS\s+\d+\s*;", text, re.M) or not re.search(r"^\s*NETS\s+\d+\s*;", text, re.M):
            raise Unreadable(f"{path}: no COMPONENTS or NETS section")
        self.master = {}
        for statement in section(text, "COMPONENTS", path):
            words = statement.split()
            if len(words) < 3:
                raise Unreadable(f"{path}: cannot read component {statement[:80]}")
            self.master[words[1]] = words[2]
        self.direction = {}
        for statement in section(text, "PINS", path):
            direction = re.search(r"\+\s*DIRECTION\s+(\w+)", statement)
            self.direction[statement.split()[1]] = direction.group(1) if direction else None
        self.net_of = {}
        self.pins_on = {}
        for statement in section(text, "NETS", path):
            net, pairs = connections(statement, path)
            self.pins_on[net] = pairs
            for pair in pairs:
                if pair in self.net_of:
                    other = plain(self.net_of[pair])
                    raise Unreadable(f"{path}: {plain(pair[0])} {pair[1]} is on nets {other} and {plain(net)}")
                self.net_of[pair] = net
        self.supply_of = {}
        for statement in section(text, "SPECIALNETS", path):
            net, pairs = connections(statement, path)
            for pair in pairs:
                self.supply_of[pair] = net


def trace(layout, cells, instance, pin, port):
    """Buffers from the port to the pin, or the reason why the pin is not on the port."""
    net = layout.net_of.get((instance, pin))
    first = net
    if net is None:
        supply = layout.supply_of.get((instance, pin)) or layout.supply_of.get(("*", pin))
        if supply:
            return supply, None, f"tied to supply net {plain(supply)}"
        return first, None, "floating, the pin is on no net"
    buffers = 0
    inversions = 0
    seen = set()
    while True:
        if net in seen:
            return first, None, f"other driver, a loop of buffers through net {plain(net)}"
        seen.add(net)
        drivers = []
        unknown = []
        for owner, terminal in layout.pins_on[net]:
            if owner == "PIN":
                if layout.direction.get(terminal) in ("INPUT", "INOUT"):
                    drivers.append((owner, terminal))
                continue
            master = layout.master.get(owner)
            if master is None:
                raise Unreadable(f"net {plain(net)} names {plain(owner)}, which is no component")
            if master not in cells or terminal not in cells[master]:
                unknown.append(f"{plain(owner)} ({master}) {terminal}")
            elif cells[master][terminal][0] in ("output", "inout"):
                drivers.append((owner, terminal))
        after = f" after {buffers} buffer{'s' if buffers > 1 else ''}" if buffers else ""
        if unknown and not drivers:
            reason = f"net {plain(net)} reaches {unknown[0]}, a pin the Liberty does not describe"
            return first, None, f"other driver, {reason}{after}"
        if not drivers:
            return first, None, f"floating, net {plain(net)} has no driver{after}"
        if len(drivers) > 1:
            names = ", ".join(terminal if owner == "PIN" else f"{plain(owner)} {terminal}"
                              for owner, terminal in drivers)
            return first, None, f"other driver, net {plain(net)} has {len(drivers)} drivers ({names}){after}"
        owner, terminal = drivers[0]
        if owner == "PIN":
            if terminal == port and inversions % 2 == 1:
                return first, None, f"other driver, port {terminal} through {inversions} inverters{after}"
            if terminal == port:
                return first, buffers, None
            return first, None, f"other driver, port {terminal}{after}"
        master = layout.master[owner]
        kind, detail = cell_kind(cells[master])
        if kind == "tie":
            level = "low" if detail == "0" else "high"
            return first, None, f"tied {level} by {plain(owner)} ({master}){after}"
        if kind not in ("buffer", "inverter"):
            return first, None, f"other driver, {plain(owner)} ({master}) {terminal}{after}"
        buffers += 1
        inversions += kind == "inverter"
        net = layout.net_of.get((owner, detail))
        if net is None:
            return first, None, f"floating, input {detail} of buffer {plain(owner)} is on no net{after}"


def main():
    parser = argparse.ArgumentParser(description="clock gates whose test enable is not on the scan enable port")
    parser.add_argument("--def", dest="layout", required=True, help="placed or final DEF, flat")
    parser.add_argument("--liberty", action="append", required=True, help="the kit's cell Liberty, repeatable")
    parser.add_argument("--cell", default="sg13g2_slgcp_1")
    parser.add_argument("--pin", default="SCE")
    parser.add_argument("--port", default="scan_en")
    parser.add_argument("--gates", type=int, help="the number of gates expected")
    args = parser.parse_args()

    try:
        cells = read_liberty(args.liberty)
        if args.cell not in cells or args.pin not in cells[args.cell]:
            raise Unreadable(f"the Liberty has no cell {args.cell} with pin {args.pin}")
        layout = Layout(args.layout)
    except Unreadable as error:
        print(f"FAIL cannot check: {error}")
        return 1
    if layout.direction.get(args.port) != "INPUT":
        print(f"FAIL cannot check: no input port {args.port} in {args.layout}")
        return 1

    gates = sorted(name for name, master in layout.master.items() if master == args.cell)
    passed = []
    try:
        for gate in gates:
            net, buffers, reason = trace(layout, cells, gate, args.pin, args.port)
            shown = plain(net) if net else "no net"
            if reason:
                print(f"FAIL {plain(gate)} {args.pin} on {shown}: {reason}")
            else:
                count = "1 buffer" if buffers == 1 else f"{buffers} buffers"
                print(f"ok   {plain(gate)} {args.pin} on {shown}: {count} from {args.port}")
                passed.append(buffers)
    except Unreadable as error:
        print(f"FAIL cannot check: {error}")
        return 1

    spread = f", {min(passed)} to {max(passed)} buffers from the port" if passed else ""
    print(f"gates {len(gates)} ({args.cell}), on {args.port} {len(passed)}{spread}")
    failed = len(passed) != len(gates)
    if not gates:
        print(f"FAIL no {args.cell} in {args.layout}")
        failed = True
    if args.gates is not None and len(gates) != args.gates:
        print(f"FAIL {len(gates)} gates, {args.gates} expected")
        failed = True
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
