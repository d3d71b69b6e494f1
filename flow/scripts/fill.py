#!/usr/bin/env python3
import argparse
import sys

import klayout.db as db

ACTIV_FILL = (1, 22)
GATPOLY_FILL = (5, 22)
EDGE_SEAL = (39, 0)


def main():
    parser = argparse.ArgumentParser(description="Activ and GatPoly fill in the free area of the top cell")
    parser.add_argument("gds")
    parser.add_argument("--top", required=True)
    parser.add_argument("--out", required=True)
    # the kit's fill rules: space to any drawn front-end shape, and the shapes' pitch
    parser.add_argument("--keep_out", type=float, default=1.1)
    parser.add_argument("--activ", type=float, nargs=3, default=[3.4, 3.4, 5.0], metavar=("W", "H", "PITCH"))
    parser.add_argument("--gatpoly", type=float, nargs=4, default=[5.0, 1.4, 6.0, 2.5], metavar=("W", "H", "PX", "PY"))
    args = parser.parse_args()

    layout = db.Layout()
    layout.read(args.gds)
    top = layout.cell(args.top)
    if top is None:
        print(f"fill: no cell {args.top} in {args.gds}")
        return 1
    dbu = layout.dbu

    # inside the seal ring
    seal_layer = layout.find_layer(*EDGE_SEAL)
    if seal_layer is None:
        print("fill: no seal ring in the top cell")
        return 1
    seal = db.Region(top.begin_shapes_rec(seal_layer)).merged()
    pieces = db.Region(seal.bbox()) - seal
    middle = seal.bbox().center()
    inside = pieces.interacting(db.Region(db.Box(middle.x - 1, middle.y - 1, middle.x + 1, middle.y + 1)))
    if inside.is_empty():
        print("fill: the seal ring encloses nothing")
        return 1

    # Every cell's outline is kept clear, fillers and pads too, so no fill
    # shape comes near a drawn front-end shape of any cell.
    keep_out = db.Region()
    for instance in top.each_inst():
        keep_out.insert(instance.bbox())
    keep_out.merge()
    margin = int(round(args.keep_out / dbu))
    free = (inside.sized(-margin) - keep_out.sized(margin)).merged()

    origin = db.Point(inside.bbox().left, inside.bbox().bottom)
    total = 0.0
    for name, layer_pair, width, height, step_x, step_y in (
            ("Activ", ACTIV_FILL, args.activ[0], args.activ[1], args.activ[2], args.activ[2]),
            ("GatPoly", GATPOLY_FILL, args.gatpoly[0], args.gatpoly[1], args.gatpoly[2], args.gatpoly[3])):
        cell = layout.create_cell(f"{args.top}_{name.lower()}_fill")
        layer = layout.layer(*layer_pair)
        box = db.Box(0, 0, int(round(width / dbu)), int(round(height / dbu)))
        cell.shapes(layer).insert(box)
        top.fill_region(free, cell.cell_index(), box,
                        db.Vector(int(round(step_x / dbu)), 0), db.Vector(0, int(round(step_y / dbu))), origin)
        count = sum(instance.size() for instance in top.each_inst() if instance.cell_index == cell.cell_index())
        area = count * width * height
        total += area
        print(f"fill: {name} {count} shapes, {area / 1e6:.3f} mm2 in {free.area() * dbu * dbu / 1e6:.3f} mm2 free")

    save = db.SaveLayoutOptions()
    save.write_context_info = False
    layout.write(args.out, save)
    return 0


if __name__ == "__main__":
    sys.exit(main())
