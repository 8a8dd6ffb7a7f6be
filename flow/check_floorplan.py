#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

WEST = ("phy_", "fwd_in", "link_clk")
EAST = ("pnl0_", "pnl1_", "fwd_out")
SOUTH = ("ahb_", "irq", "hclk", "rst_n", "pll_", "pix_clk", "scan_", "test_mode")
SIGNAL_LAYERS = {"Metal1", "Metal2", "Metal3", "Metal4", "Metal5"}
FLIPPED = {"N": "R0", "FS": "MX"}


SPARE = re.compile(r"spare_g\d+_")
FILL = re.compile(r"sg13g2_(fill|decap)_")


def plain(name):
    return name.replace("\\", "")


def read_lef(paths):
    sizes, classes, pins = {}, {}, {}
    for path in paths:
        macro = pin = site = None
        for line in Path(path).read_text().splitlines():
            words = line.replace(";", " ").split()
            if not words:
                continue
            if words[0] == "SITE" and macro is None and len(words) == 2:
                site = words[1]
            elif site and words[0] == "SIZE":
                sizes["__site__"] = (float(words[1]), float(words[3]))
            elif site and words[0] == "END":
                site = None
            elif words[0] == "MACRO" and len(words) == 2:
                macro = words[1]
                pins[macro] = {}
            elif macro and words[0] == "CLASS" and pin is None:
                classes[macro] = words[1]
            elif macro and words[0] == "SIZE":
                sizes[macro] = (float(words[1]), float(words[3]))
            elif macro and words[0] == "PIN":
                pin = words[1]
            elif macro and pin and words[0] == "DIRECTION":
                pins[macro][pin] = words[1]
            elif words[0] == "END" and len(words) > 1:
                if words[1] == pin:
                    pin = None
                elif words[1] == macro:
                    macro = None
    return sizes, classes, pins


def sections(path):
    found = {}
    name = None
    for line in Path(path).read_text().splitlines():
        words = line.split()
        if not words:
            continue
        if name is None and words[0] in ("COMPONENTS", "PINS", "BLOCKAGES", "REGIONS", "NETS", "GROUPS"):
            name = words[0]
            found[name] = []
        elif name and words[0] == "END" and words[1:] == [name]:
            name = None
        elif name:
            found[name].append(line)
        elif words[0] in ("DIEAREA", "UNITS", "ROW"):
            found.setdefault(words[0], []).append(line)
    return found


def statements(lines):
    text = " ".join(lines)
    return [part.strip() for part in text.split(" ;") if part.strip().startswith("-")]


class Layout:
    def __init__(self, path, sizes):
        found = sections(path)
        self.unit = float(found["UNITS"][0].split()[3])
        numbers = re.findall(r"-?\d+", found["DIEAREA"][0])
        self.die = [int(n) / self.unit for n in numbers]
        rows = [re.findall(r"-?\d+", line) for line in found["ROW"]]
        row_boxes = []
        for line, numbers in zip(found["ROW"], rows):
            words = line.split()
            x, y = int(words[3]) / self.unit, int(words[4]) / self.unit
            count, step = int(words[7]), int(words[11]) / self.unit
            site_width, site_height = sizes["__site__"]
            row_boxes.append((x, y, x + count * step, y + site_height))
        self.core = (min(b[0] for b in row_boxes), min(b[1] for b in row_boxes),
                     max(b[2] for b in row_boxes), max(b[3] for b in row_boxes))
        self.cells = {}
        for item in statements(found.get("COMPONENTS", [])):
            words = item.split()
            place = re.search(r"\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\w+)", item)
            if not place:
                self.cells[plain(words[1])] = (words[2], None, None, None)
                continue
            x, y = int(place.group(2)) / self.unit, int(place.group(3)) / self.unit
            self.cells[plain(words[1])] = (words[2], x, y, place.group(4))
        self.pins = {}
        self.directions = {}
        for item in statements(found.get("PINS", [])):
            words = item.split()
            layer = re.search(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", item)
            place = re.search(r"\+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \)", item)
            if "+ SPECIAL" in item or not layer or not place:
                continue
            self.pins[plain(words[1])] = (layer.group(1), int(place.group(2)) / self.unit,
                                         int(place.group(3)) / self.unit)
            self.directions[plain(words[1])] = re.search(r"\+ DIRECTION (\w+)", item).group(1)
        self.blockages = []
        for item in statements(found.get("BLOCKAGES", [])):
            if item.startswith("- PLACEMENT") and "SOFT" not in item and "PARTIAL" not in item:
                numbers = [int(n) / self.unit for n in re.findall(r"-?\d+", item.split("RECT")[1])]
                self.blockages.append(tuple(numbers[:4]))
        self.nets = {}
        for item in statements(found.get("NETS", [])):
            words = item.split()
            self.nets[plain(words[1])] = [(plain(a), b) for a, b in re.findall(r"\( (\S+) (\S+) \)", item)]


def box_of(cell, sizes):
    master, x, y, orient = cell
    width, height = sizes[master]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (x, y, x + width, y + height)


def overlaps(a, b):
    return a[0] < b[2] - 1e-6 and b[0] < a[2] - 1e-6 and a[1] < b[3] - 1e-6 and b[1] < a[3] - 1e-6


class Checks:
    def __init__(self):
        self.failures = 0

    def expect(self, passed, what, detail=""):
        print(f"{'pass' if passed else 'FAIL'}  {what}{'  ' + detail if detail else ''}")
        if not passed:
            self.failures += 1


def standard_area(layout, sizes, classes, skip=None):
    area = 0.0
    for master, *_ in layout.cells.values():
        if classes.get(master) == "CORE" and not (skip and skip.match(master)):
            width, height = sizes[master]
            area += width * height
    return area


def macros_of(layout, classes):
    return {name: cell for name, cell in layout.cells.items() if classes.get(cell[0]) == "BLOCK"}


def check_utilization(checks, start, placed, final, sizes, classes, args):
    core = start.core
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    macros = macros_of(start, classes)
    ringed = sum((sizes[c[0]][0] + 2 * args.ring) * (sizes[c[0]][1] + 2 * args.ring) for c in macros.values())
    macro_area = sum(sizes[c[0]][0] * sizes[c[0]][1] for c in macros.values())
    at_start = 100.0 * standard_area(start, sizes, classes) / (core_area - ringed)
    if args.keeps_outline:
        found = re.search(r"^set die_area \{([^}]*)\}", args.outline.read_text(), re.M)
        frozen = [float(n) for n in found.group(1).split()]
        checks.expect(all(abs(a - b) < 0.005 for a, b in zip(start.die, frozen)) and len(start.die) == 4,
                      "die of the frozen outline", f"{start.die} against {frozen}")
        print(f"note  utilization at the start of placement: {at_start:.2f}%, the outline's netlist "
              f"{args.utilization}%")
    else:
        checks.expect(abs(at_start - args.utilization) <= 0.5, "utilization at the start of placement",
                      f"{at_start:.2f}% against {args.utilization}%")
    placed_cells = standard_area(placed, sizes, classes)
    print(f"note  placed: {100.0 * placed_cells / (core_area - ringed):.2f}% as specified, "
          f"{100.0 * (placed_cells + macro_area) / core_area:.2f}% as cells and macros over the core")
    if final is not None:
        final_cells = standard_area(final, sizes, classes, skip=FILL)
        print(f"note  routed, fill left out: {100.0 * final_cells / (core_area - ringed):.2f}% as specified, "
              f"{100.0 * (final_cells + macro_area) / core_area:.2f}% as cells and macros over the core")


def check_macros(checks, layout, sizes, classes, args):
    macros = macros_of(layout, classes)
    checks.expect(len(macros) == args.macros, "macro count", f"{len(macros)} of {args.macros}")
    core, die = layout.core, layout.die
    boxes = {name: box_of(cell, sizes) for name, cell in macros.items()}
    for name, box in boxes.items():
        inside = core[0] <= box[0] and core[1] <= box[1] and box[2] <= core[2] + 1e-6 and box[3] <= core[3] + 1e-6
        checks.expect(inside, f"macro inside the core: {name}")
        others = [other for other in boxes if other != name and overlaps(box, boxes[other])]
        checks.expect(not others, f"macro overlaps nothing: {name}", " ".join(others))

    banks = sorted((n for n, c in macros.items() if c[0].startswith("RM_IHPSG13_1P")), key=lambda n: -boxes[n][1])
    lines = sorted((n for n, c in macros.items() if c[0].startswith("RM_IHPSG13_2P")), key=lambda n: -boxes[n][1])
    orients = [FLIPPED.get(macros[n][3], macros[n][3]) for n in banks]
    checks.expect(orients == ["R0", "MX", "R0"], "delay-buffer stack DB0 R0, DB1 MX, DB2 R0", " ".join(orients))
    if len(banks) == 3:
        channel = boxes[banks[0]][1] - boxes[banks[1]][3]
        checks.expect(channel >= 80.0, "bank channel between DB0 and DB1", f"{channel:.2f} um")
        checks.expect(boxes[banks[2]][3] <= boxes[banks[1]][1], "DB2 back to back under DB1")
        west = min(boxes[n][0] for n in banks) - die[0]
        checks.expect(west >= 40.0, "delay-buffer stack from the west edge", f"{west:.2f} um")
        checks.expect(core[3] - boxes[banks[0]][3] < 4.0, "delay-buffer stack at the north edge")
    orients = [FLIPPED.get(macros[n][3], macros[n][3]) for n in lines]
    checks.expect(orients == ["R0", "MX", "R0", "MX"], "line-buffer column R0, MX, R0, MX", " ".join(orients))
    streams = [(re.findall(r"g_stream\[(\d)\]", n) or ["?"])[0] for n in lines]
    checks.expect(streams == ["0", "0", "1", "1"], "stream 0 pair north of stream 1", " ".join(streams))
    if len(lines) == 4:
        east = die[2] - max(boxes[n][2] for n in lines)
        checks.expect(east >= 30.0, "line-buffer column from the east edge", f"{east:.2f} um")
        for upper, lower, what in ((0, 1, "stream 0"), (1, 2, "centre"), (2, 3, "stream 1")):
            gap = boxes[lines[upper]][1] - boxes[lines[lower]][3]
            checks.expect(gap >= args.channel, f"{what} channel", f"{gap:.2f} um")
    return boxes, banks, lines


def check_keepouts(checks, layout, sizes, classes, boxes):
    core = layout.core
    for name, box in boxes.items():
        orient = FLIPPED.get(layout.cells[name][3], layout.cells[name][3])
        blank_sides = {
            "west": (box[0] - 1.0, box[1], box[0], box[3]),
            "east": (box[2], box[1], box[2] + 1.0, box[3]),
            "north" if orient == "R0" else "south":
                (box[0], box[3], box[2], box[3] + 1.0) if orient == "R0" else (box[0], box[1] - 1.0, box[2], box[1]),
        }
        for side, strip in blank_sides.items():
            outside = strip[0] < core[0] or strip[2] > core[2] or strip[1] < core[1] or strip[3] > core[3]
            covered = outside or any(overlaps(strip, blockage) for blockage in layout.blockages)
            checks.expect(covered, f"hard blockage on the {side} side of {name}")
    intruders = []
    for name, cell in layout.cells.items():
        if classes.get(cell[0]) != "CORE" or cell[1] is None:
            continue
        box = box_of(cell, sizes)
        if any(overlaps(box, other) for other in boxes.values()) or \
                any(overlaps(box, blockage) for blockage in layout.blockages):
            intruders.append(name)
    checks.expect(not intruders, "no cell on a macro or a hard blockage",
                  f"{len(intruders)} such as {intruders[:3]}" if intruders else "")


def check_pins(checks, layout, boxes, banks, lines):
    die = layout.die
    misplaced, layers = [], []
    for name, (layer, x, y) in layout.pins.items():
        if layer not in SIGNAL_LAYERS:
            layers.append(name)
        if name.startswith(WEST):
            edge_ok = abs(x - die[0]) < 2.0
        elif name.startswith(EAST):
            edge_ok = abs(x - die[2]) < 2.0
        elif name.startswith(SOUTH):
            edge_ok = abs(y - die[1]) < 2.0 and (not lines or x < min(boxes[n][0] for n in lines))
        else:
            edge_ok = False
        if not edge_ok:
            misplaced.append(name)
    checks.expect(not misplaced, "pins on the edge of their interface", " ".join(misplaced[:5]))
    checks.expect(not layers, "pins on Metal1 to Metal5", " ".join(layers[:5]))
    if len(lines) != 4 or len(banks) != 3:
        return
    spans = {
        "pnl0_": (boxes[lines[1]][3], boxes[lines[0]][1]),
        "fwd_out": (boxes[lines[2]][3], boxes[lines[1]][1]),
        "fwd_in": (boxes[lines[2]][3], boxes[lines[1]][1]),
        "pnl1_": (boxes[lines[3]][3], boxes[lines[2]][1]),
        "phy_": (boxes[lines[1]][1], boxes[banks[2]][1]),
    }
    for prefix, (low, high) in spans.items():
        outside = [n for n, (_, _, y) in layout.pins.items() if n.startswith(prefix) and not low <= y <= high]
        checks.expect(not outside, f"{prefix} pins face their channel or logic", " ".join(outside[:3]))


def check_stages(checks, layout, sizes, reach):
    die = layout.die
    for stage, near in (("stage_a", lambda box: box[2] - die[0]), ("stage_b", lambda box: die[2] - box[0])):
        cells = [c for n, c in layout.cells.items() if re.search(rf"u_fwd_pipe\W{stage}\[", n)]
        far = [near(box_of(c, sizes)) for c in cells if c[1] is not None]
        worst = max(far) if far else float("inf")
        checks.expect(cells and worst <= reach, f"forwarding {stage} within {reach:g} um of its pins",
                      f"{len(cells)} flops, farthest {worst:.1f} um")


def read_chains(path):
    chains = []
    for block in Path(path).read_text().split("\n- ")[1:]:
        partition = re.search(r"\+ PARTITION (\S+)", block)
        start = re.search(r"\+ START PIN (\S+)", block).group(1)
        stop = re.search(r"\+ STOP PIN (\S+)", block).group(1)
        flops = [plain(n) for n in re.findall(r"^\s+(\S+) \( IN SCD \)", block, re.M)]
        chains.append((partition.group(1) if partition else "", start, stop, flops))
    return chains


def check_scan(checks, layout, pins, chains):
    driver_of = {}
    loads_of = {}
    net_of = {}
    for net, ends in layout.nets.items():
        for inst, pin in ends:
            if inst == "PIN":
                drives = layout.directions.get(pin) == "INPUT"
            else:
                drives = pins.get(layout.cells[inst][0], {}).get(pin) == "OUTPUT"
            if drives:
                driver_of[net] = (inst, pin)
            else:
                loads_of.setdefault(net, []).append((inst, pin))
            net_of[(inst, pin)] = net

    def root(inst, pin):
        seen = 0
        net = net_of.get((inst, pin))
        while net and seen < 64:
            source = driver_of.get(net)
            if source is None:
                return None
            if source[0] == "PIN":
                return source[1]
            master = layout.cells[source[0]][0]
            if re.match(r"sg13g2_(buf|inv)_", master):
                net = net_of.get((source[0], "A"))
            elif re.match(r"sg13g2_s?lgcp_", master):
                net = net_of.get((source[0], "CLK"))
            else:
                return master
            seen += 1
        return None

    def reaches(start, goal):
        # through buffers and pairs of inverters that repair may have put in
        nets = [(net_of.get(start), 0)]
        for _ in range(16):
            following = []
            for net, inverted in nets:
                loads = loads_of.get(net, [])
                if goal in loads and not inverted:
                    return True
                for inst, pin in loads:
                    master = layout.cells[inst][0] if inst != "PIN" else ""
                    if master.startswith("sg13g2_buf_"):
                        following.append((net_of.get((inst, "X")), inverted))
                    elif master.startswith("sg13g2_inv_"):
                        following.append((net_of.get((inst, "Y")), 1 - inverted))
            nets = [(net, inverted) for net, inverted in following if net]
            if not nets:
                return False
        return False

    scan_ports = sorted(n for n in layout.pins if n.startswith("scan_in"))
    checks.expect(len(chains) == len(scan_ports) == 8, "eight scan chains",
                  f"{len(chains)} chains, {len(scan_ports)} scan inputs")
    scan_flops = {n for n, c in layout.cells.items() if c[0].startswith("sg13g2_sdf")}
    chained = [f for chain in chains for f in chain[3]]
    checks.expect(len(chained) == len(set(chained)) and set(chained) == scan_flops, "every scan flop in one chain",
                  f"{len(set(chained))} chained, {len(scan_flops)} scan flops")
    # spare flip-flops stay off the chains: their clock and reset are tied, and
    # a later metal-only fix wires them in as plain registers
    plain_flops = [n for n, c in layout.cells.items() if re.match(r"sg13g2_df", c[0])]
    spares = [n for n in plain_flops if SPARE.match(n)]
    checks.expect(len(plain_flops) == len(spares), "no flop without scan but the spares",
                  " ".join([n for n in plain_flops if not SPARE.match(n)][:3]) or f"{len(spares)} spare flops")
    checks.expect(not set(spares) & set(chained), "no spare flop on a chain")

    by_domain = {}
    broken, mixed, ends_first = [], [], []
    for partition, start, stop, flops in chains:
        domains = {root(f, "CLK") for f in flops}
        if len(domains) != 1:
            mixed.append(start)
        domain = domains.pop() if len(domains) == 1 else "?"
        by_domain.setdefault(domain, []).append(len(flops))
        links = [(("PIN", start), (flops[0], "SCD"))]
        links += [((a, "Q"), (b, "SCD")) for a, b in zip(flops, flops[1:])]
        links += [((flops[-1], "Q"), ("PIN", stop))]
        broken += [f"{a[0]}->{b[0]}" for a, b in links if not reaches(a, b)]
        if re.search(r"\.stage(\[0\]|1\$)", flops[-1]):
            ends_first.append(flops[-1])
    checks.expect(not mixed, "no chain crosses a clock domain", " ".join(mixed))
    checks.expect(not broken, "chains stitched in the layout", f"{len(broken)} open links such as {broken[:2]}")
    checks.expect(not ends_first, "no chain ends on a synchronizer's first stage", " ".join(ends_first))
    total = sum(sum(lengths) for lengths in by_domain.values())
    for domain, lengths in sorted(by_domain.items()):
        checks.expect(max(lengths) - min(lengths) <= 1, f"chains of {domain} balanced",
                      f"{len(lengths)} chains of {min(lengths)} to {max(lengths)} flops")
        share = len(chains) * sum(lengths) / total
        checks.expect(abs(len(lengths) - share) < 1.0 or len(lengths) == 1,
                      f"chains of {domain} in proportion", f"{len(lengths)} for a share of {share:.2f}")


def check_flow(checks, results):
    facts = dict(line.split(" ", 1) for line in (results / "reports/4_3_place_facts.txt").read_text().splitlines())
    low, high = facts["routing_layers"].split()[:2]
    checks.expect(high == "Metal5", "signal routing up to Metal5", f"{low} to {high}")
    unconnected = int(facts["unconnected_supply_pins"].split()[0])
    checks.expect(unconnected == 0, "every supply pin on a net", facts["unconnected_supply_pins"])
    setup = (results / "reports/4_3_place_check_setup.rpt").read_text()
    open_ends = re.search(r"There are (\d+) unconstrained endpoints", setup)
    checks.expect(not open_ends, "no unconstrained endpoint", open_ends.group(0) if open_ends else "")
    log = (results / "4_3_place.log").read_text()
    unmatched = re.findall(r"\[WARNING STA-\d+\] .* not found\.", log)
    checks.expect(not unmatched, "every constraint matches", f"{len(unmatched)} such as {unmatched[:1]}")


def main():
    parser = argparse.ArgumentParser(description="floorplan and scan targets on the placed design")
    parser.add_argument("--results", required=True, type=Path)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--utilization", type=float, help="percent; else the figure that the outline gives")
    parser.add_argument("--outline", type=Path, help="outline computed under a die area cap")
    parser.add_argument("--keeps-outline", action="store_true",
                        help="a level with another netlist in the outline's die: the die is held, the utilization told")
    parser.add_argument("--ring", type=float, required=True)
    parser.add_argument("--channel", type=float, required=True)
    parser.add_argument("--macros", type=int, required=True)
    parser.add_argument("--reach", type=float, default=100.0, help="forwarding stage to its pins, um")
    args = parser.parse_args()

    sizes, classes, pins = read_lef(args.lef)
    checks = Checks()
    try:
        if args.utilization is None:
            found = re.search(r"^# utilization +([0-9.]+)%", args.outline.read_text(), re.M)
            args.utilization = float(found.group(1))
        start = Layout(args.results / "3_pdn.def", sizes)
        placed = Layout(args.results / "4_3_place.def", sizes)
        chains = read_chains(args.results / "scan_chains.def")
        final = Layout(args.results / "final.def", sizes) if (args.results / "final.def").exists() else None
        check_utilization(checks, start, placed, final, sizes, classes, args)
        boxes, banks, lines = check_macros(checks, placed, sizes, classes, args)
        check_keepouts(checks, placed, sizes, classes, boxes)
        check_pins(checks, placed, boxes, banks, lines)
        check_stages(checks, placed, sizes, args.reach)
        check_scan(checks, placed, pins, chains)
        check_flow(checks, args.results)
    except (OSError, KeyError, ValueError, AttributeError, IndexError, TypeError) as error:
        print(f"FAIL  the check could not run: {error!r}")
        sys.exit(1)
    print(f"{checks.failures} failed")
    sys.exit(1 if checks.failures else 0)


if __name__ == "__main__":
    main()
