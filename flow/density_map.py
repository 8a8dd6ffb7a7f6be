#!/usr/bin/env python3
import argparse
import re
import sys

import matplotlib

matplotlib.use("Agg")
import matplotlib.pyplot as plt  # noqa: E402
import numpy  # noqa: E402
from matplotlib.patches import Rectangle  # noqa: E402
from outline import read_lef_sizes  # noqa: E402


class MapError(Exception):
    pass


def plain(name):
    return name.replace("\\", "")


def read_def(path):
    text = open(path).read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [float(v) / units for v in re.search(r"DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text).groups()]
    components = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.M | re.S)
    nets = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.M | re.S)
    if not components or not nets:
        raise MapError(f"{path} has no COMPONENTS or NETS section")
    cells = {}
    for name, master, x, y in re.findall(
            r"^\s*- (\S+) (\S+)(?:\s+\+ \w+ \S+)*?\s+\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \)",
            components.group(1), re.M):
        cells[plain(name)] = (master, float(x) / units, float(y) / units)
    net_pins = {}
    for block in nets.group(1).split(";"):
        head = re.match(r"\s*- (\S+)", block)
        if head:
            net_pins[plain(head.group(1))] = [(plain(i), p) for i, p in re.findall(r"\( (\S+) (\S+) \)", block)]
    return die, cells, net_pins


def centre(cells, sizes, name):
    master, x, y = cells[name]
    width, height = sizes[master]
    return x + width / 2, y + height / 2


def main():
    parser = argparse.ArgumentParser(description="cell density and the bus and decoder crossing of a placement")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--tile", type=float, default=40.0, help="um")
    parser.add_argument("--title", default="")
    parser.add_argument("--picture", required=True)
    parser.add_argument("--report", required=True)
    args = parser.parse_args()
    try:
        sizes, classes, _ = read_lef_sizes(args.lef)
        die, cells, nets = read_def(args.def_file)
        columns = int(die[2] / args.tile) + 1
        rows = int(die[3] / args.tile) + 1
        area = numpy.zeros((rows, columns))
        blocked = numpy.zeros((rows, columns))
        macros = []
        for name, (master, x, y) in cells.items():
            width, height = sizes[master]
            if classes.get(master) == "BLOCK":
                macros.append((x, y, width, height))
                for j in range(int(y / args.tile), int((y + height) / args.tile) + 1):
                    for i in range(int(x / args.tile), int((x + width) / args.tile) + 1):
                        if j < rows and i < columns:
                            blocked[j, i] = 1
                continue
            area[int((y + height / 2) / args.tile), int((x + width / 2) / args.tile)] += width * height
        density = area / (args.tile * args.tile)

        # the forwarding bus, stage A to stage B by bit, and the cells of the
        # decoder and descrambler, whose corrected words share its tracks
        stage = {}
        for name in cells:
            found = re.match(r"u_fwd_pipe\.stage_([ab])\[(\d+)\]", name)
            if found:
                stage[found.groups()] = centre(cells, sizes, name)
        bus = [[stage[("a", bit)], stage[("b", bit)]] for _, bit in stage if ("a", bit) in stage and
               ("b", bit) in stage and _ == "a"]
        if len(bus) != 96:
            raise MapError(f"found {len(bus)} forwarding bus bits, expected 96")
        datapath = [centre(cells, sizes, name) for name in cells
                    if name.startswith(("u_rs_decoder.", "u_descrambler."))]
        if not datapath:
            raise MapError("found no decoder or descrambler cell")

        def band(points):
            xs = sorted(x for x, _ in points)
            ys = sorted(y for _, y in points)
            tenth = len(xs) // 10
            return xs[tenth], xs[-1 - tenth], ys[tenth], ys[-1 - tenth]

        bus_band = band([point for pair in bus for point in pair])
        path_band = band(datapath)
        overlap_x = (max(bus_band[0], path_band[0]), min(bus_band[1], path_band[1]))
        overlap_y = (max(bus_band[2], path_band[2]), min(bus_band[3], path_band[3]))
        free = density[blocked == 0]
        with open(args.report, "w") as report:
            report.write(f"tiles of {args.tile:g} um, {free.size} free of macros\n")
            report.write(f"density mean {free.mean():.3f}, 90th percentile {numpy.percentile(free, 90):.3f}, "
                         f"highest {free.max():.3f}\n")
            report.write("forwarding bus     x {:.0f} to {:.0f}, y {:.0f} to {:.0f} um (stage A and B, "
                         "tenth to ninetieth percentile)\n".format(*bus_band))
            report.write("decoder datapath   x {:.0f} to {:.0f}, y {:.0f} to {:.0f} um (decoder and descrambler "
                         "cells, same)\n".format(*path_band))
            if overlap_x[0] < overlap_x[1] and overlap_y[0] < overlap_y[1]:
                report.write("they share x {:.0f} to {:.0f}, y {:.0f} to {:.0f} um\n".format(*overlap_x, *overlap_y))
            else:
                report.write("they share no area\n")

        figure, axes = plt.subplots(figsize=(8, 8 * die[3] / die[2]))
        image = axes.imshow(numpy.ma.masked_where(blocked == 1, density), origin="lower", cmap="viridis",
                            extent=(0, columns * args.tile, 0, rows * args.tile), vmin=0, vmax=1)
        for x, y, width, height in macros:
            axes.add_patch(Rectangle((x, y), width, height, fill=False, edgecolor="white", linewidth=0.8))
        xs, ys = zip(*datapath)
        axes.scatter(xs, ys, s=0.2, color="orange", alpha=0.3)
        for points in bus:
            xs, ys = zip(*points)
            axes.plot(xs, ys, color="red", linewidth=0.4, alpha=0.6)
        axes.set_xlim(0, die[2])
        axes.set_ylim(0, die[3])
        axes.set_title(f"{args.title} cell density per {args.tile:g} um tile; bus red, decoder and descrambler orange",
                       fontsize=8)
        figure.colorbar(image, ax=axes, fraction=0.03)
        figure.savefig(args.picture, dpi=100, bbox_inches="tight")
    except (OSError, KeyError, ValueError, AttributeError, MapError) as error:
        print(f"density map: {error}", file=sys.stderr)
        sys.exit(1)


if __name__ == "__main__":
    main()
