#!/usr/bin/env python3
import argparse
import os
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser(description="stream a routed DEF to GDS with the cells' own layouts")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--cells", nargs="+", required=True, help="GDS files that hold the cell layouts")
    parser.add_argument("--map", required=True, help="the kit's LEF/DEF layer map")
    parser.add_argument("--top", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    # absolute paths, because the reader takes relative LEF paths from the
    # DEF's folder and drops the vias of a LEF that it cannot find
    options = db.LoadLayoutOptions()
    config = options.lefdef_config
    config.map_file = os.path.abspath(args.map)
    config.lef_files = [os.path.abspath(path) for path in args.lef]
    config.read_lef_with_def = False
    config.macro_resolution_mode = 2
    config.macro_layout_files = [os.path.abspath(path) for path in args.cells]
    config.produce_pin_names = True

    layout = db.Layout()
    layout.read(args.def_file, options)
    top = layout.cell(args.top)
    if top is None:
        print(f"stream: no cell {args.top} in {args.def_file}")
        return 1

    # every instantiated cell needs a layout of its own
    empty = []
    for index in top.each_child_cell():
        cell = layout.cell(index)
        if cell.name.startswith("VIA") or "_VIA" in cell.name:
            continue
        if cell.is_empty() and cell.child_cells() == 0:
            empty.append(cell.name)
    if empty:
        print(f"stream: {len(empty)} cells have no layout, for example {', '.join(sorted(empty)[:10])}")
        return 1

    save = db.SaveLayoutOptions()
    save.write_context_info = False
    layout.write(args.out, save)
    print(f"stream: {args.out} with {layout.cells()} cells, top {args.top}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
