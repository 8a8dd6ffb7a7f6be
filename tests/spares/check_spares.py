#!/usr/bin/env python3
import argparse
import re
import sys
from collections import Counter, defaultdict
from pathlib import Path

SPARE_NAME = re.compile(r"^spare_g(\d+)_(\w+)_(\d+)$")
TIE_MASTERS = ("sg13g2_tielo", "sg13g2_tiehi")
MAX_LOADS = 8
PORT = "PIN"


class Unreadable(Exception):
    pass


def read_text(path):
    if not Path(path).is_file():
        raise Unreadable(f"no file {path}")
    return Path(path).read_text()


def read_plan(path):
    """Group count and {master: cells per group}, in the plan's order."""
    text = read_text(path)
    groups = re.search(r"^\s*set\s+spare_groups\s+(\d+)\s*$", text, re.M)
    cells = re.search(r"^\s*set\s+spare_cells\s*\{([^}]*)\}", text, re.M)
    if not groups or not cells:
        raise Unreadable(f"{path} lacks spare_groups or spare_cells")
    words = cells.group(1).split()
    if len(words) % 2 or not words:
        raise Unreadable(f"{path}: spare_cells is not a list of cell and count")
    plan = {}
    for name, count in zip(words[0::2], words[1::2]):
        if not re.fullmatch(r"sg13g2_\w+", name) or not count.isdigit():
            raise Unreadable(f"{path}: cannot read spare cell {name} {count}")
        plan[name] = int(count)
    return int(groups.group(1)), plan


def read_lef(paths):
    """{master: {pin: direction}} of the signal pins, power and ground left out."""
    masters = {}
    for path in paths:
        macro, pin, direction, use = None, None, None, None
        for number, line in enumerate(read_text(path).splitlines(), 1):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
                masters[macro] = {}
            elif words[0] == "PIN" and macro:
                pin, direction, use = words[1], None, "SIGNAL"
            elif words[0] == "DIRECTION" and pin:
                direction = words[1]
            elif words[0] == "USE" and pin:
                use = words[1]
            elif words[0] == "END" and pin and words[1:2] == [pin]:
                if direction is None:
                    raise Unreadable(f"{path}:{number}: pin {pin} of {macro} has no direction")
                if use not in ("POWER", "GROUND"):
                    masters[macro][pin] = direction
                pin = None
            elif words[0] == "END" and macro and words[1:2] == [macro]:
                macro = None
    if not masters:
        raise Unreadable(f"no macro in {' '.join(paths)}")
    return masters


def section(text, name, path):
    match = re.search(rf"^{name}\s+\d+\s*;(.*?)^END {name}\b", text, re.M | re.S)
    if not match:
        raise Unreadable(f"{path} has no {name} section")
    return match.group(1)


def def_name(name):
    return re.sub(r"\\(.)", r"\1", name)


class View:
    def __init__(self, label):
        self.label = label
        self.masters = {}
        self.pins = defaultdict(dict)
        self.nets = defaultdict(list)

    def connect(self, instance, pin, net):
        self.nets[net].append((instance, pin))
        if instance != PORT:
            if self.pins[instance].setdefault(pin, net) != net:
                raise Unreadable(f"{instance} {pin} is on nets {self.pins[instance][pin]} and {net}")


def read_def(path):
    text = read_text(path)
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+)\s*;", text, re.M)
    if not units:
        raise Unreadable(f"{path} has no UNITS DISTANCE MICRONS")
    view = View("def")
    places = {}
    for statement in section(text, "COMPONENTS", path).split(";")[:-1]:
        words = statement.split()
        if len(words) < 3 or words[0] != "-":
            raise Unreadable(f"{path}: cannot read component '{statement.strip()[:80]}'")
        name = def_name(words[1])
        view.masters[name] = words[2]
        status = next((word for word in words if word in ("PLACED", "FIXED", "COVER", "UNPLACED")), None)
        if status is None:
            raise Unreadable(f"{path}: component {name} has no placement status")
        if status != "UNPLACED":
            at = words.index(status)
            if words[at + 1] != "(" or words[at + 4] != ")":
                raise Unreadable(f"{path}: cannot read the place of {name}")
            x, y = (int(value) / int(units.group(1)) for value in words[at + 2:at + 4])
            places[name] = (status, x, y, words[at + 5])
        else:
            places[name] = (status, None, None, None)
    for statement in section(text, "NETS", path).split(";")[:-1]:
        # connections come before the first option, the routing after it
        words = re.split(r"\s\+\s", statement, maxsplit=1)[0].split()
        if len(words) < 2 or words[0] != "-" or (len(words) - 2) % 4:
            raise Unreadable(f"{path}: cannot read net '{statement.strip()[:80]}'")
        net = def_name(words[1])
        for at in range(2, len(words), 4):
            opening, instance, pin, closing = words[at:at + 4]
            if opening != "(" or closing != ")":
                raise Unreadable(f"{path}: cannot read the connections of net {net}")
            view.connect(def_name(instance), pin, net)
    return view, places


def verilog_name(name):
    name = name.strip()
    if name.startswith("\\"):
        name = re.sub(r"\s+", "", name[1:])
    return name


def read_verilog(path):
    text = read_text(path)
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    if len(re.findall(r"^\s*module\s", text, re.M)) != 1:
        raise Unreadable(f"{path} does not hold exactly one module")
    head = re.search(r"^\s*module\s+\S+\s*\((.*?)\)\s*;", text, re.M | re.S)
    if not head or not re.search(r"^\s*endmodule\b", text, re.M):
        raise Unreadable(f"{path}: cannot read the module")
    body = text[head.end():re.search(r"^\s*endmodule\b", text, re.M).start()]
    view = View("netlist")
    for statement in body.split(";"):
        statement = statement.strip()
        if not statement:
            continue
        keyword = statement.split()[0]
        if keyword in ("input", "output", "inout"):
            bus = re.fullmatch(r"\w+\s+\[(\d+):(\d+)\]\s+(.+)", statement, re.S)
            names = (bus.group(3) if bus else statement.split(None, 1)[1]).split(",")
            for name in names:
                name = verilog_name(name)
                if bus:
                    low, high = sorted(int(bound) for bound in bus.group(1, 2))
                    for bit in range(low, high + 1):
                        view.connect(PORT, f"{name}[{bit}]", f"{name}[{bit}]")
                else:
                    view.connect(PORT, name, name)
        elif keyword == "wire":
            continue
        elif keyword == "assign":
            sides = re.fullmatch(r"assign\s+(.+?)\s*=\s*(.+)", statement, re.S)
            if not sides:
                raise Unreadable(f"{path}: cannot read '{statement[:80]}'")
            for side in sides.groups():
                view.connect(PORT, "assign", verilog_name(side))
        else:
            cell = re.fullmatch(r"(\S+)\s+(\\\S+\s|\S+)\s*\((.*)\)", statement, re.S)
            if not cell:
                raise Unreadable(f"{path}: cannot read '{statement[:80]}'")
            master, instance, connections = cell.groups()
            instance = verilog_name(instance)
            view.masters[instance] = master
            pins = re.findall(r"\.(\w+)\s*\(([^()]*)\)", connections)
            if re.sub(r"\.(\w+)\s*\(([^()]*)\)|[\s,]", "", connections):
                raise Unreadable(f"{path}: cannot read the connections of {instance}")
            for pin, net in pins:
                if net.strip():
                    view.connect(instance, pin, verilog_name(net))
    return view


def read_chains(path):
    text = read_text(path)
    members = {}
    for chain in re.finditer(r"^-\s+(\S+)(.*?);", section(text, "SCANCHAINS", path), re.M | re.S):
        for member in re.findall(r"(\S+)\s+\(\s*IN\s+\S+\s*\)", chain.group(2)):
            members[def_name(member)] = chain.group(1)
    if not members:
        raise Unreadable(f"{path}: no scan chain member found")
    return members


class Report:
    def __init__(self):
        self.lines = []
        self.failed = 0

    def line(self, text):
        self.lines.append(text)
        print(text)

    def check(self, name, failures, summary):
        for failure in failures:
            self.line(f"FAIL {name}: {failure}")
        if not failures:
            self.line(f"PASS {name}: {summary}")
        self.failed += len(failures)


def spares_of(view):
    return {name: master for name, master in view.masters.items() if name.startswith("spare_")}


def check_plan(report, spares, groups, plan):
    names = []
    masters = []
    kinds = defaultdict(Counter)
    for name, master in sorted(spares.items()):
        match = SPARE_NAME.match(name)
        if not match:
            names.append(f"{name} is no spare_gNN_<cell>_<k> name")
            continue
        if master != "sg13g2_" + match.group(2):
            masters.append(f"{name} is a {master}")
        kinds[int(match.group(1))][master] += 1
    report.check("names", names, f"{len(spares)} spare instances named by group and cell")
    report.check("masters", masters, "every spare instance has the master of its name")

    found = sorted(kinds)
    wrong = [] if found == list(range(groups)) else [f"groups {found}, the plan has 0 to {groups - 1}"]
    report.check("groups", wrong, f"{len(found)} groups, as planned")
    for master in sorted(set(plan) | {master for counts in kinds.values() for master in counts}):
        wanted = plan.get(master, 0)
        wrong = [f"group {group:02d} has {kinds[group][master]} {master}, the plan {wanted}"
                 for group in found if kinds[group][master] != wanted]
        total = sum(kinds[group][master] for group in found)
        report.check(f"cells {master}", wrong, f"{total} ({len(found)} groups of {wanted})")


def check_places(report, spares, places):
    groups = defaultdict(list)
    failures = []
    for name in spares:
        match = SPARE_NAME.match(name)
        if not match:
            continue
        status, x, y, orient = places[name]
        if status != "FIXED":
            failures.append(f"{name} is {status}")
        if x is not None:
            groups[int(match.group(1))].append((x, y, orient, name))
    report.line("group      x um      y um  orient  cells")
    for group, cells in sorted(groups.items()):
        x, y, orient, name = min(cells)
        report.line(f"g{group:02d}  {x:10.2f}{y:10.2f}  {orient:6}  {len(cells):5}")
        if len({(y, orient) for x, y, orient, name in cells}) > 1:
            failures.append(f"group {group:02d} spans more than one row")
    report.check("placement", failures, f"{len(spares)} spare cells FIXED, each group in one row")


def group_of(name):
    match = SPARE_NAME.match(name)
    return match.group(1) if match else None


def is_tie(view, name):
    return name.startswith("spare_") and view.masters.get(name) in TIE_MASTERS


def check_ties(report, view, spares, lef):
    failures = []
    for name in sorted(spares):
        if is_tie(view, name):
            continue
        for pin, direction in sorted(lef.get(spares[name], {}).items()):
            if direction != "INPUT":
                continue
            net = view.pins[name].get(pin)
            if net is None:
                failures.append(f"{name} {pin} floats (no net)")
                continue
            drivers = [(instance, other) for instance, other in view.nets[net] if instance == PORT
                       or lef.get(view.masters.get(instance), {}).get(other) != "INPUT"]
            if len(drivers) != 1 or not is_tie(view, drivers[0][0]) or group_of(drivers[0][0]) != group_of(name):
                text = ", ".join(f"{instance} {other}" for instance, other in drivers) or "nothing"
                failures.append(f"{name} {pin} on net {net} is driven by {text}, not by a tie cell of its group")

    tie_nets = {net: name for name in spares if is_tie(view, name) for net in view.pins[name].values()}
    for net, tie in sorted(tie_nets.items()):
        loads = [(instance, pin) for instance, pin in view.nets[net] if instance != tie]
        if len(loads) > MAX_LOADS:
            failures.append(f"tie net {net} has {len(loads)} loads, more than {MAX_LOADS}")
        for instance, pin in loads:
            if group_of(instance) != group_of(tie) or is_tie(view, instance):
                failures.append(f"tie net {net} of {tie} reaches {instance} {pin}, outside its group's spares")
    report.check(f"tie-offs ({view.label})", failures,
                 f"every spare input on a tie net of its group, {len(tie_nets)} tie nets, at most {MAX_LOADS} loads")


def check_scan(report, view, spares, lef):
    failures = []
    scan_masters = {master for master, pins in lef.items() if "SCD" in pins}
    for name in sorted(spares):
        if is_tie(view, name):
            continue
        for pin, net in sorted(view.pins[name].items()):
            direction = lef.get(spares[name], {}).get(pin)
            if direction == "OUTPUT":
                failures.append(f"{name} {pin} is connected (net {net})")
            for instance, other in view.nets[net]:
                if view.masters.get(instance) not in scan_masters:
                    continue
                if direction == "OUTPUT":
                    failures.append(f"{name} {pin} drives scan flop {instance} {other}")
                elif lef[view.masters[instance]].get(other) == "OUTPUT":
                    failures.append(f"{name} {pin} is driven by scan flop {instance} {other}")
                else:
                    failures.append(f"{name} {pin} shares net {net} with scan flop {instance} {other}")
    report.check(f"scan ({view.label})", failures, "no spare output connected, no spare net reaches a scan flop")


def check_views(report, layout, netlist):
    failures = []
    layout_spares, netlist_spares = spares_of(layout), spares_of(netlist)
    for name in sorted(set(layout_spares) ^ set(netlist_spares)):
        failures.append(f"{name} is only in the {'def' if name in layout_spares else 'netlist'}")
    nets = set()
    for name in sorted(set(layout_spares) & set(netlist_spares)):
        if layout_spares[name] != netlist_spares[name]:
            failures.append(f"{name} is a {layout_spares[name]} in the def, a {netlist_spares[name]} in the netlist")
        for pin in sorted(set(layout.pins[name]) | set(netlist.pins[name])):
            layout_net, netlist_net = layout.pins[name].get(pin), netlist.pins[name].get(pin)
            if layout_net != netlist_net:
                failures.append(f"{name} {pin} is on net {layout_net} in the def, {netlist_net} in the netlist")
            nets.update({layout_net, netlist_net} - {None})
    for net in sorted(nets):
        layout_only = set(layout.nets.get(net, [])) - set(netlist.nets.get(net, []))
        netlist_only = set(netlist.nets.get(net, [])) - set(layout.nets.get(net, []))
        for view, only in (("def", layout_only), ("netlist", netlist_only)):
            if only:
                text = ", ".join(f"{instance} {pin}" for instance, pin in sorted(only))
                failures.append(f"net {net} reaches {text} in the {view} alone")
    report.check("views", failures, f"def and netlist have the same {len(layout_spares)} spares and connections")


def main():
    parser = argparse.ArgumentParser(description="Check the spare cells of a layout against their plan.")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--plan", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--chains", help="scan chains in DEF")
    parser.add_argument("--report")
    args = parser.parse_args()

    report = Report()
    try:
        groups, plan = read_plan(args.plan)
        lef = read_lef(args.lef)
        missing = [master for master in plan if master not in lef]
        if missing:
            raise Unreadable(f"no LEF macro for {' '.join(missing)}")
        layout, places = read_def(args.def_file)
        netlist = read_verilog(args.netlist)
        chains = read_chains(args.chains) if args.chains else None
        spares = spares_of(layout)
        unknown = sorted({master for master in spares.values() if master not in lef})
        if unknown:
            raise Unreadable(f"no LEF macro for spare masters {' '.join(unknown)}")

        check_plan(report, spares, groups, plan)
        check_places(report, spares, places)
        for view in (layout, netlist):
            check_ties(report, view, spares_of(view), lef)
        for view in (layout, netlist):
            check_scan(report, view, spares_of(view), lef)
        if chains is None:
            report.line("note: no scan chain file given, chain members not checked")
        else:
            failures = [f"{name} is on {chains[name]}" for name in sorted(spares) if name in chains]
            report.check("scan (chains)", failures, f"no spare among the {len(chains)} chain members")
        check_views(report, layout, netlist)
        report.line(f"spare cells: {len({group_of(name) for name in spares})} groups, {len(spares)} cells, "
                    f"{report.failed} failed")
    except (Unreadable, OSError, ValueError, IndexError, KeyError) as error:
        report.line(f"FAIL cannot check the spare cells: {error}")
        report.failed += 1
    if args.report:
        Path(args.report).parent.mkdir(parents=True, exist_ok=True)
        Path(args.report).write_text("\n".join(report.lines) + "\n")
    sys.exit(1 if report.failed else 0)


if __name__ == "__main__":
    main()
