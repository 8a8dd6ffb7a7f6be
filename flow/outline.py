#!/usr/bin/env python3
import argparse
import math
import re
import sys

KEYWORDS = {"module", "endmodule", "input", "output", "inout", "wire", "assign", "reg", "supply0", "supply1"}


class OutlineError(Exception):
    pass


def read_lef_sizes(paths):
    sizes = {}
    classes = {}
    sites = {}
    for path in paths:
        block = None
        with open(path) as lef:
            for line in lef:
                words = line.replace(";", " ").split()
                if not words:
                    continue
                if words[0] in ("MACRO", "SITE") and block is None and len(words) == 2:
                    block = (words[0], words[1])
                elif block and words[0] == "CLASS":
                    classes[block[1]] = words[1]
                elif block and words[0] == "SIZE":
                    table = sizes if block[0] == "MACRO" else sites
                    table[block[1]] = (float(words[1]), float(words[3]))
                elif block and words[0] == "END" and words[1:] == [block[1]]:
                    block = None
    return sizes, classes, sites


def read_masters(netlist):
    counts = {}
    pattern = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$\[\]]*)\s*\(")
    with open(netlist) as text:
        for line in text:
            found = pattern.match(line)
            if found and found.group(1) not in KEYWORDS:
                counts[found.group(1)] = counts.get(found.group(1), 0) + 1
    return counts


def scan_twin(master, sizes):
    # the kit names each scan flop after its plain flop with an s in front
    found = re.match(r"^(sg13g2_)(df\w+)$", master)
    if not found:
        return None
    twin = found.group(1) + "s" + found.group(2)
    if twin not in sizes:
        raise OutlineError(f"flop {master} has no scan twin {twin} in the LEF files")
    return twin


def measure(counts, sizes, classes):
    cell_area = 0.0
    scan_area = 0.0
    flops = 0
    macros = []
    for master, count in sorted(counts.items()):
        if master not in sizes:
            raise OutlineError(f"cell {master} is in the netlist but in no LEF file")
        width, height = sizes[master]
        if classes.get(master) == "BLOCK":
            macros += [(master, width, height)] * count
            continue
        twin = scan_twin(master, sizes)
        area = width * height * count
        cell_area += area
        if twin:
            flops += count
            twin_width, twin_height = sizes[twin]
            scan_area += (twin_width * twin_height - width * height) * count
    if cell_area <= 0:
        raise OutlineError("the netlist holds no standard cells")
    return cell_area, scan_area, flops, macros


def read_spare_plan(path):
    # the plan is Tcl for the spare-cell stage: set NAME VALUE, or a braced list
    text = open(path).read()
    values = dict(re.findall(r"^set (\w+) (\{[^}]*\}|\S+)", text, re.M))
    groups = int(values["spare_groups"])
    words = values["spare_cells"].strip("{}").split()
    if len(words) % 2:
        raise OutlineError(f"spare_cells in {path} is not a list of cell and count")
    return groups, {master: int(count) for master, count in zip(words[::2], words[1::2])}


def spare_area(path, sizes):
    groups, cells = read_spare_plan(path)
    group = 0.0
    for master, count in cells.items():
        if master not in sizes:
            raise OutlineError(f"spare cell {master} is in no LEF file")
        width, height = sizes[master]
        group += width * height * count
    return groups, groups * sum(cells.values()), groups * group


def outline(args):
    sizes, classes, sites = read_lef_sizes(args.lef)
    if args.site not in sites:
        raise OutlineError(f"site {args.site} is in no LEF file")
    site_width, row_height = sites[args.site]
    counts = read_masters(args.netlist)
    cell_area, scan_area, flops, macros = measure(counts, sizes, classes)
    if len(macros) != args.macros:
        raise OutlineError(f"the netlist holds {len(macros)} macros, the floorplan places {args.macros}")
    groups, spare_cells, spares = spare_area(args.spares, sizes) if args.spares else (0, 0, 0.0)

    start_area = cell_area + scan_area + spares
    ring = args.ring
    ringed = sum((width + 2 * ring) * (height + 2 * ring) for _, width, height in macros)
    macro_area = sum(width * height for _, width, height in macros)
    margin_x = math.ceil(args.margin / site_width) * site_width
    margin_y = math.ceil(args.margin / row_height) * row_height
    if args.die_area is None:
        core_area = start_area / (args.utilization / 100.0) + ringed
        core_height = round(math.sqrt(core_area / args.aspect) / row_height) * row_height
        core_width = round(core_area / core_height / site_width) * site_width
    else:
        # a cap on the die: the given height or the aspect sets the rows, and
        # the width is the most whole sites that the cap leaves
        die_height = args.die_height or math.sqrt(args.die_area / args.aspect)
        core_height = math.floor((die_height - 2 * margin_y) / row_height + 1e-6) * row_height
        core_width = math.floor((args.die_area / (core_height + 2 * margin_y) - 2 * margin_x) / site_width
                                + 1e-6) * site_width

    placeable = core_width * core_height - ringed
    utilization = 100.0 * start_area / placeable
    if args.die_area is None and abs(utilization - args.utilization) > 0.5:
        raise OutlineError(f"snapped outline gives {utilization:.2f}% against {args.utilization}%")

    # the macro columns must fit: the line buffers stack four high with three channels
    tallest = sorted((h for _, _, h in macros), reverse=True)
    column = sum(tallest[:4]) + 3 * args.channel
    if column > core_height:
        raise OutlineError(f"core height {core_height:.2f} um cannot hold a column of {column:.2f} um")

    die_width = core_width + 2 * margin_x
    die_height = core_height + 2 * margin_y
    if args.die_area is not None and die_width * die_height > args.die_area:
        raise OutlineError(f"die of {die_width * die_height:.1f} um2 is over the cap of {args.die_area:.1f} um2")
    report = [
        f"standard cells      {sum(c for m, c in counts.items() if classes.get(m) != 'BLOCK')} instances",
        f"cell area           {cell_area:12.1f} um2",
        f"scan flops          {flops} flops, +{scan_area:.1f} um2",
    ]
    if args.spares:
        report.append(f"spare cells         {groups} groups, {spare_cells} cells, +{spares:.1f} um2")
    report += [
        f"start of placement  {start_area:12.1f} um2",
        f"macros              {len(macros)}, {macro_area:.1f} um2, {ringed:.1f} um2 with a {ring:g} um ring",
        f"core                {core_width:.2f} x {core_height:.2f} um, {core_width * core_height:.1f} um2",
        f"die                 {die_width:.2f} x {die_height:.2f} um, {die_width * die_height:.1f} um2, "
        f"{die_width / die_height:.3f}:1",
        f"utilization         {utilization:.2f}% (cells over core less ringed macros)",
        f"cells and macros    {100.0 * (start_area + macro_area) / (core_width * core_height):.2f}% of the core",
    ]
    with open(args.output, "w") as tcl:
        tcl.write(f"set die_area {{0 0 {die_width:.2f} {die_height:.2f}}}\n")
        core_box = f"{margin_x:.2f} {margin_y:.2f} {margin_x + core_width:.2f} {margin_y + core_height:.2f}"
        tcl.write(f"set core_area {{{core_box}}}\n")
        for line in report:
            tcl.write(f"# {line}\n")
    print("\n".join(report))


def main():
    parser = argparse.ArgumentParser(description="outline of the block at a starting utilization")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--utilization", type=float, help="percent, where no die area is given")
    parser.add_argument("--aspect", type=float, help="core width over height")
    parser.add_argument("--die-area", type=float, help="largest die area, um2; the utilization follows")
    parser.add_argument("--die-height", type=float, help="die height under a die area cap, um")
    parser.add_argument("--spares", help="spare-cell plan, counted into the start of placement")
    parser.add_argument("--ring", type=float, required=True, help="um around each macro")
    parser.add_argument("--margin", type=float, required=True, help="um from core to die")
    parser.add_argument("--channel", type=float, required=True, help="least channel between macros, um")
    parser.add_argument("--site", required=True)
    parser.add_argument("--macros", type=int, required=True, help="macros that the floorplan places")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()
    if args.die_area is None and (args.utilization is None or args.aspect is None):
        parser.error("give a utilization and an aspect, or a die area")
    if args.die_area is not None and args.die_height is None and args.aspect is None:
        parser.error("give a die height or an aspect under a die area cap")
    try:
        outline(args)
    except (OutlineError, OSError, KeyError, ValueError) as error:
        print(f"outline: {error}", file=sys.stderr)
        sys.exit(1)


if __name__ == "__main__":
    main()
