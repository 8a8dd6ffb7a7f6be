#!/usr/bin/env python3
import argparse
import fnmatch
import os
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser(description="Stream a routed DEF to GDS with the layouts of its cells.")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lyt", required=True, help="KLayout technology file of the kit")
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--gds", action="append", required=True, help="layouts of the cells and macros")
    parser.add_argument("--allow-empty", default="", help="pattern of cells that may have no layout")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    technology = db.Technology()
    technology.load(args.lyt)
    options = technology.load_layout_options
    config = options.lefdef_config
    # the technology names its layer map relative to itself
    if config.map_file and not os.path.isabs(config.map_file):
        config.map_file = os.path.join(os.path.dirname(os.path.abspath(args.lyt)), config.map_file)
    config.lef_files = args.lef
    config.read_lef_with_def = False
    config.macro_layout_files = args.gds
    options.lefdef_config = config

    layout = db.Layout()
    layout.read(args.def_file, options)

    # a cell whose LEF names a layout that none of the files holds comes out empty
    empty = [cell.name for cell in layout.each_cell() if cell.is_empty() and cell.parent_cells() > 0
             and not (args.allow_empty and fnmatch.fnmatch(cell.name, args.allow_empty))]
    if empty:
        sys.exit(f"stream_gds: no layout for {len(empty)} cells, such as {', '.join(sorted(empty)[:5])}")

    top = layout.top_cells()
    if len(top) != 1:
        sys.exit(f"stream_gds: {len(top)} top cells in {args.def_file}")
    layout.write(args.output)
    print(f"stream_gds: {top[0].name}, {layout.cells()} cells, written to {args.output}")


if __name__ == "__main__":
    main()
