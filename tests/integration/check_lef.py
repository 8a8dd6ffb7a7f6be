#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

import klayout.db as kdb

# signal wires on Metal1 to Metal5 and the grid up to TopMetal2
ROUTING_LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]


class Unreadable(Exception):
    pass


def lef_macro(path, name):
    """Pins {name: {(layer, box)}} and obstructions {layer: [box]} of one macro, boxes in nanometres."""
    text = Path(path).read_text()
    start = re.search(rf"^MACRO {re.escape(name)}\s*$", text, re.M)
    if not start:
        raise Unreadable(f"no macro {name} in {path}")
    end = re.search(rf"^END {re.escape(name)}\s*$", text[start.end():], re.M)
    if not end:
        raise Unreadable(f"macro {name} has no end in {path}")
    body = text[start.end():start.end() + end.start()]
    size = re.search(r"^\s*SIZE (\S+) BY (\S+) ;", body, re.M)
    if not size:
        raise Unreadable(f"macro {name} has no size")
    pins, obstructions = {}, {}
    pin, layer, section = None, None, None
    for line in body.splitlines():
        words = line.split()
        if not words:
            continue
        if words[0] == "PIN":
            pin, section = words[1], "pin"
            pins[pin] = set()
        elif words[0] == "OBS":
            section, layer = "obs", None
        elif words[0] == "END" and section == "pin" and len(words) > 1 and words[1] == pin:
            section = None
        elif words[0] == "END" and section == "obs" and len(words) == 1:
            section = None
        elif words[0] == "LAYER" and section:
            layer = words[1]
        elif words[0] == "RECT" and section:
            if layer is None:
                raise Unreadable(f"a rectangle without a layer: {line.strip()}")
            values = [round(float(value) * 1000) for value in words[1:5]]
            box = (min(values[0], values[2]), min(values[1], values[3]), max(values[0], values[2]), max(values[1], values[3]))
            if section == "pin":
                pins[pin].add((layer, box))
            else:
                obstructions.setdefault(layer, []).append(box)
        elif words[0] == "POLYGON" and section:
            raise Unreadable(f"polygons are not handled: {line.strip()}")
    width, height = (round(float(value) * 1000) for value in size.groups())
    return pins, obstructions, (0, 0, width, height)


def transform(box, origin, orient):
    """A pin shape placed at origin with a DEF orientation."""
    x1, y1, x2, y2 = box
    corners = {"N": lambda x, y: (x, y), "S": lambda x, y: (-x, -y), "E": lambda x, y: (-y, x),
               "W": lambda x, y: (y, -x), "FN": lambda x, y: (-x, y), "FS": lambda x, y: (x, -y),
               "FE": lambda x, y: (y, x), "FW": lambda x, y: (-y, -x)}[orient]
    points = [corners(x, y) for x, y in ((x1, y1), (x2, y2))]
    xs = [origin[0] + x for x, _ in points]
    ys = [origin[1] + y for _, y in points]
    return (min(xs), min(ys), max(xs), max(ys))


def def_layout(path):
    """Pins {name: {(layer, box)}}, the die box and the routing layers used, from a DEF in nanometres."""
    text = Path(path).read_text()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text, re.M)
    if not units or not die:
        raise Unreadable(f"{path} has no units or die area")
    scale = 1000 / int(units[1])
    section = re.search(r"^PINS \d+ ;\n(.*?)^END PINS", text, re.M | re.S)
    if not section:
        raise Unreadable(f"{path} has no pins")
    pins = {}
    for entry in section[1].split(";"):
        if not entry.strip():
            continue
        name = re.match(r"\s*- (\S+)", entry)
        if not name:
            raise Unreadable(f"unparsed pin entry in {path}: {entry.strip()[:80]}")
        shapes = set()
        for port in re.split(r"\+ PORT", entry)[1:] or [entry]:
            place = re.search(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", port)
            if not place:
                raise Unreadable(f"pin {name[1]} has a port without a place")
            origin = (int(place[1]), int(place[2]))
            for layer, *values in re.findall(r"\+ LAYER (\S+)(?: \+ \S+ \d+)? \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", port):
                box = transform(tuple(int(value) for value in values), origin, place[3])
                shapes.add((layer, tuple(round(value * scale) for value in box)))
        if not shapes:
            raise Unreadable(f"pin {name[1]} has no shape")
        pins.setdefault(name[1], set()).update(shapes)
    used = set()
    for block in re.findall(r"^(?:SPECIALNETS|NETS) \d+ ;\n(.*?)^END (?:SPECIALNETS|NETS)", text, re.M | re.S):
        used.update(re.findall(r"(?:ROUTED|FIXED|NEW|COVER|SHIELD \S+) (\w+) ", block))
    low = [round(int(value) * scale) for value in die.groups()]
    return pins, (low[0], low[1], low[2], low[3]), used & set(ROUTING_LAYERS)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lef", required=True)
    parser.add_argument("--def", dest="layout", required=True)
    parser.add_argument("--macro", default="cyllene_des")
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    lines, failures = [], []
    try:
        lef_pins, obstructions, outline = lef_macro(args.lef, args.macro)
        def_pins, die, used = def_layout(args.layout)
    except (Unreadable, OSError) as error:
        failures.append(str(error))
        lef_pins, def_pins, obstructions, used, die, outline = {}, {}, {}, set(), None, None

    if die is not None:
        # the abstract counts from the die's lower left corner
        shift = (die[0], die[1])
        if (die[2] - die[0], die[3] - die[1]) != (outline[2], outline[3]):
            failures.append(f"LEF size {outline[2:]} differs from the die {die}")
        for name in sorted(def_pins):
            placed = {(layer, (box[0] - shift[0], box[1] - shift[1], box[2] - shift[0], box[3] - shift[1]))
                      for layer, box in def_pins[name]}
            if name not in lef_pins:
                failures.append(f"port {name} of the DEF is no pin of the LEF")
            elif placed != lef_pins[name]:
                missing = sorted(placed - lef_pins[name])[:2]
                extra = sorted(lef_pins[name] - placed)[:2]
                failures.append(f"pin {name} differs: DEF has {missing}, LEF has {extra}")
        for name in sorted(set(lef_pins) - set(def_pins)):
            failures.append(f"pin {name} of the LEF is no port of the DEF")
        lines.append(f"pins: {len(def_pins)} in the DEF, {len(lef_pins)} in the LEF, "
                     f"{sum(len(shapes) for shapes in def_pins.values())} shapes")

        if not used:
            failures.append("the DEF names no routing layer in its nets")
        for layer in ROUTING_LAYERS:
            if layer not in used:
                continue
            area = kdb.Region(kdb.Box(*outline))
            covered = kdb.Region([kdb.Box(*box) for box in obstructions.get(layer, [])])
            pins = kdb.Region([kdb.Box(*box) for shapes in lef_pins.values() for shape_layer, box in shapes
                               if shape_layer == layer])
            open_area = area - covered - pins
            share = open_area.area() / area.area() * 100
            lines.append(f"{layer}: used, obstruction covers all but {share:.4f}% of the block outside its pins")
            if not open_area.is_empty():
                box = open_area.bbox()
                failures.append(f"{layer} is used but the obstructions leave {open_area.area() / 1e6:.3f} um2 open "
                                f"outside the pins, within ({box.left / 1000} {box.bottom / 1000}) "
                                f"({box.right / 1000} {box.top / 1000})")

    lines += [f"FAIL {failure}" for failure in failures] or ["LEF pins and obstructions agree with the DEF"]
    Path(args.report).write_text("\n".join(lines) + "\n")
    print("\n".join(lines[-20:]))
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
