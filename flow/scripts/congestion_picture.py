#!/usr/bin/env python3
import argparse
import os
import re
import sys

import klayout.db as db
import klayout.lay as lay

MARKER = re.compile(r"comment: capacity:(\d+) usage:(\d+) congestion:(\d+)\s+bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\)")


def main():
    parser = argparse.ArgumentParser(description="draw the cells and macros of a DEF with the global router's congestion")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--report", required=True, help="the global router's congestion report")
    parser.add_argument("--out", required=True)
    parser.add_argument("--size", type=int, default=1200)
    args = parser.parse_args()

    options = db.LoadLayoutOptions()
    config = options.lefdef_config
    config.lef_files = [os.path.abspath(path) for path in args.lef]
    config.read_lef_with_def = False
    config.produce_routing = False
    config.produce_special_routing = False
    config.produce_via_geometry = False
    config.produce_obstructions = False
    config.produce_pins = False
    config.produce_lef_pins = False
    config.produce_cell_outlines = True
    config.cell_outline_layer = "OUTLINE (1/0)"
    layout = db.Layout()
    layout.read(args.def_file, options)
    top = layout.top_cell()

    # congestion markers, one box a gcell, on a layer of their own
    markers = layout.layer(db.LayerInfo(100, 0, "congestion"))
    count = 0
    with open(args.report) as file:
        for match in MARKER.finditer(file.read()):
            x1, y1, x2, y2 = (float(value) for value in match.groups()[3:])
            top.shapes(markers).insert(db.DBox(x1, y1, x2, y2))
            count += 1

    view = lay.LayoutView()
    index = view.show_layout(layout, False)
    view.max_hier()
    view.clear_layers()
    for layer_index in layout.layer_indexes():
        info = layout.get_info(layer_index)
        properties = lay.LayerPropertiesNode()
        properties.source = f"{info.layer}/{info.datatype}@{index + 1}"
        if info.layer == 100:
            properties.fill_color = 0xff2020
            properties.frame_color = 0xff2020
            properties.dither_pattern = 0
        else:
            properties.fill_color = 0x404080
            properties.frame_color = 0x8080c0
            properties.dither_pattern = 1
        view.insert_layer(view.end_layers(), properties)
    view.set_config("ghost-cells-visible", "false")
    view.set_config("text-visible", "false")
    view.set_config("background-color", "#000000")
    view.zoom_fit()
    view.save_image(args.out, args.size, args.size)
    print(f"congestion_picture: {count} congested gcells drawn in {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
