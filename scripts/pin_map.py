import argparse
import re


def read_pins(def_path):
    units = None
    die = None
    pins = []
    current = None
    in_pins = False
    with open(def_path) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            elif line.startswith("DIEAREA"):
                die = [int(value) for value in re.findall(r"-?\d+", line)]
            elif line.startswith("PINS"):
                in_pins = True
            elif line.startswith("END PINS"):
                break
            elif in_pins:
                start = re.match(r"\s*- (\S+) \+ NET (\S+)", line)
                if start:
                    current = {"name": start.group(1), "layer": None, "at": None,
                               "special": "+ SPECIAL" in line}
                    pins.append(current)
                layer = re.search(r"\+ LAYER (\S+)", line)
                if layer and current["layer"] is None:
                    current["layer"] = layer.group(1)
                placed = re.search(r"\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \)", line)
                if placed:
                    current["at"] = (int(placed.group(1)), int(placed.group(2)))
    if units is None or die is None:
        raise SystemExit(f"{def_path}: no UNITS or DIEAREA line")
    for pin in pins:
        if pin["at"] is None or pin["layer"] is None:
            raise SystemExit(f"{def_path}: pin {pin['name']} has no layer or position")
    return units, die, pins


def edge_of(at, die):
    x, y = at
    distances = {"west": x - die[0], "east": die[2] - x, "south": y - die[1], "north": die[3] - y}
    return min(distances, key=distances.get)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_path")
    args = parser.parse_args()

    units, die, pins = read_pins(args.def_path)
    width = (die[2] - die[0]) / units
    height = (die[3] - die[1]) / units
    print(f"die {width:.2f} x {height:.2f} um, {len(pins)} pins")

    # signal pins grouped by bus and edge; positions along the edge
    groups = {}
    for pin in pins:
        if pin["special"]:
            continue
        bus = re.sub(r"\[\d+\]$", "", pin["name"])
        edge = edge_of(pin["at"], die)
        along = pin["at"][1] if edge in ("west", "east") else pin["at"][0]
        groups.setdefault((edge, bus), []).append((along / units, pin["layer"]))
    print(f"{'edge':6} {'port':14} {'pins':>5} {'layers':10} {'from um':>9} {'to um':>9} {'pitch um':>11}")
    order = {"west": 0, "south": 1, "east": 2, "north": 3}
    for (edge, bus), found in sorted(groups.items(), key=lambda item: (order[item[0][0]], min(item[1])[0])):
        positions = sorted(position for position, _ in found)
        layers = ",".join(sorted({layer for _, layer in found}))
        steps = sorted({round(b - a, 2) for a, b in zip(positions, positions[1:])})
        pitch = "-" if not steps else (f"{steps[0]:.2f}" if len(steps) == 1 else f"{steps[0]:.2f}-{steps[-1]:.2f}")
        print(f"{edge:6} {bus:14} {len(found):5d} {layers:10} {positions[0]:9.2f} {positions[-1]:9.2f} {pitch:>11}")

    # supply pins
    for pin in pins:
        if pin["special"]:
            print(f"supply {pin['name']} on {pin['layer']}, placed at {pin['at'][0] / units:.2f}, {pin['at'][1] / units:.2f}")


main()
