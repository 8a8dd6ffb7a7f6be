import argparse
import time

import klayout.db as db

# drawing, fill and slot datatypes as the kit's density rules combine them
LAYERS = [
    ("Activ", 1, [0, 20, 22], []),
    ("GatPoly", 5, [0, 22], []),
    ("Metal1", 8, [0, 22], [24]),
    ("Metal2", 10, [0, 22], [24]),
    ("Metal3", 30, [0, 22], [24]),
    ("Metal4", 50, [0, 22], [24]),
    ("Metal5", 67, [0, 22], [24]),
    ("TopMetal1", 126, [0, 22], [24]),
    ("TopMetal2", 134, [0, 22], [24]),
]


def layer_region(layout, top, number, datatypes):
    region = db.Region()
    for datatype in datatypes:
        index = layout.find_layer(number, datatype)
        if index is not None:
            region.insert(top.begin_shapes_rec(index))
    return region


def windows(box, size, step):
    # the deck's grid from the lower-left corner, with extra windows that end on the top and right edges
    def starts(low, high):
        found = []
        position = low
        while position + size <= high:
            found.append(position)
            position += step
        if not found or found[-1] + size < high:
            found.append(max(low, high - size))
        return found

    for x in starts(box.left, box.right):
        for y in starts(box.bottom, box.top):
            yield db.Box(x, y, min(x + size, box.right), min(y + size, box.top))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("gds")
    parser.add_argument("--window", type=float, default=800.0)
    parser.add_argument("--step", type=float, default=400.0)
    args = parser.parse_args()

    layout = db.Layout()
    layout.read(args.gds)
    top = layout.top_cell()
    box = top.bbox()
    area = box.area()
    size = int(round(args.window / layout.dbu))
    step = int(round(args.step / layout.dbu))
    grid = list(windows(box, size, step))
    print(f"{top.name}: {box.width() * layout.dbu:.2f} x {box.height() * layout.dbu:.2f} um, "
          f"{len(grid)} windows of {args.window:.0f} um at {args.step:.0f} um steps, clipped to the block")
    print(f"{'layer':10} {'block %':>8} {'window min %':>13} {'window max %':>13} {'seconds':>8}")
    for name, number, datatypes, slots in LAYERS:
        started = time.time()
        region = layer_region(layout, top, number, datatypes)
        if slots:
            region -= layer_region(layout, top, number, slots)
        region.merge()
        whole = 100.0 * region.area() / area
        shares = [100.0 * region.area(window) / window.area() for window in grid]
        print(f"{name:10} {whole:8.1f} {min(shares):13.1f} {max(shares):13.1f} {time.time() - started:8.0f}")


main()
