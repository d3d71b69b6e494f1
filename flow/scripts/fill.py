#!/usr/bin/env python3
import argparse
import fnmatch
import sys

import klayout.db as db

EDGE_SEAL = (39, 0)

# squares of 2.5 um at 3.2 um fill 61% of the open area, and what they leave,
# such as the 2.3 um between the rails of a row of filler cells, takes
# squares of 1.2 um at 1.8 um
LARGE = (2.5, 3.2)
SMALL = (1.2, 1.8)

# layer, fill datatype, space to drawn shapes, fill over the SRAMs (which
# draw nothing on Metal5), fill over the pads, squares
# Metal1 and Metal2 take both squares, which keeps every window over 25%
# where they are thin, in the rows of filler cells and in the pad ring.
# Metal3 to Metal5 are already near a third of the die, and the same fill
# would take them over the 60% limit.
METALS = {
    "Metal1": (8, 22, 0.5, False, True, (LARGE, SMALL)),
    "Metal2": (10, 22, 0.5, False, True, (LARGE, SMALL)),
    "Metal3": (30, 22, 0.5, False, False, (LARGE,)),
    "Metal4": (50, 22, 0.5, False, False, (LARGE,)),
    "Metal5": (67, 22, 0.5, True, False, (LARGE,)),
}

# every Activ fill square lies under a GatPoly fill square that overlaps
# it by 0.2 um on each side, because GatPoly fill that crosses Activ fill
# needs an end cap of 0.18 um and a full cover has no crossing edge. The
# pair is kept clear of every cell by the GatPoly fill's 1.1 um.
ACTIV_FILL = (1, 22, 3.4)
GATPOLY_FILL = (5, 22, 3.8)
PAIR_PITCH = 5.0


def seal_inside(top, layout):
    seal_layer = layout.find_layer(*EDGE_SEAL)
    if seal_layer is None:
        return None
    seal = db.Region(top.begin_shapes_rec(seal_layer)).merged()
    pieces = db.Region(seal.bbox()) - seal
    middle = seal.bbox().center()
    return pieces.interacting(db.Region(db.Box(middle.x - 1, middle.y - 1, middle.x + 1, middle.y + 1)))


def fill_pairs(top, layout, region, origin):
    dbu = layout.dbu
    cell = layout.create_cell(f"{top.name}_activ_gatpoly_fill")
    cover = db.Box(0, 0, int(round(GATPOLY_FILL[2] / dbu)), int(round(GATPOLY_FILL[2] / dbu)))
    inset = int(round((GATPOLY_FILL[2] - ACTIV_FILL[2]) / 2 / dbu))
    cell.shapes(layout.layer(*GATPOLY_FILL[:2])).insert(cover)
    cell.shapes(layout.layer(*ACTIV_FILL[:2])).insert(cover.enlarged(-inset, -inset))
    step = int(round(PAIR_PITCH / dbu))
    top.fill_region(region, cell.cell_index(), cover, db.Vector(step, 0), db.Vector(0, step), origin)
    count = sum(instance.size() for instance in top.each_inst() if instance.cell_index == cell.cell_index())
    return count * ACTIV_FILL[2] ** 2, count * GATPOLY_FILL[2] ** 2


def main():
    parser = argparse.ArgumentParser(description="metal, Activ and GatPoly fill in the top cell, inside the seal ring")
    parser.add_argument("gds")
    parser.add_argument("--top", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--blocks", default="bondpad_*", help="cells whose outline no metal fill enters")
    parser.add_argument("--pads", default="sg13g2_IOPad*,sg13g2_Corner,sg13g2_Filler*",
                        help="pad ring cells whose outline only some metals' fill enters")
    parser.add_argument("--srams", default="RM_IHPSG13_*", help="cells whose outline only Metal5 fill enters")
    parser.add_argument("--tile", type=float, default=500.0, help="side of the square tiles that metal is filled in, um")
    parser.add_argument("--keep_out", type=float, default=1.1, help="space of Activ and GatPoly fill to any cell, um")
    args = parser.parse_args()

    layout = db.Layout()
    layout.read(args.gds)
    top = layout.cell(args.top)
    if top is None:
        print(f"fill: no cell {args.top} in {args.gds}")
        return 1
    dbu = layout.dbu
    inside = seal_inside(top, layout)
    if inside is None or inside.is_empty():
        print("fill: no seal ring around the top cell")
        return 1
    origin = db.Point(inside.bbox().left, inside.bbox().bottom)
    area = inside.area() * dbu * dbu

    # outlines of the cells
    blocks = db.Region()
    srams = db.Region()
    pads = db.Region()
    cells = db.Region()
    block_names = [pattern.strip() for pattern in args.blocks.split(",") if pattern.strip()]
    sram_names = [pattern.strip() for pattern in args.srams.split(",") if pattern.strip()]
    pad_names = [pattern.strip() for pattern in args.pads.split(",") if pattern.strip()]
    block_indices = set()
    sram_indices = set()
    pad_indices = set()
    for cell in layout.each_cell():
        if any(fnmatch.fnmatchcase(cell.name, pattern) for pattern in block_names):
            block_indices.add(cell.cell_index())
        if any(fnmatch.fnmatchcase(cell.name, pattern) for pattern in sram_names):
            sram_indices.add(cell.cell_index())
        if any(fnmatch.fnmatchcase(cell.name, pattern) for pattern in pad_names):
            pad_indices.add(cell.cell_index())
    for instance in top.each_inst():
        if instance.cell.name.startswith("sealring"):
            continue
        cells.insert(instance.bbox())
        if instance.cell_index in block_indices:
            blocks.insert(instance.bbox())
        if instance.cell_index in sram_indices:
            srams.insert(instance.bbox())
        if instance.cell_index in pad_indices:
            pads.insert(instance.bbox())
    blocks.merge()
    srams.merge()
    pads.merge()
    cells.merge()

    # Activ and GatPoly go only where no cell is, pads and fillers included
    margin = int(round(args.keep_out / dbu))
    free = (inside.sized(-margin) - cells.sized(margin)).merged()
    activ, gatpoly = fill_pairs(top, layout, free, origin)
    for name, added in (("activ", activ), ("gatpoly", gatpoly)):
        print(f"fill: {name} {added / 1e6:.3f} mm2, {100.0 * added / area:.1f}% of the die inside the seal ring")

    # metal fill, tile by tile from the flat shapes around each tile
    # the bond pads, and the SRAMs and pads where the layer's entry says so,
    # are not read but cut out with the fill's space around their outlines
    tile = int(round(args.tile / dbu))
    reach = int(round(5.0 / dbu))
    box = inside.bbox()
    for name, (number, datatype, space, over_srams, over_pads, squares) in METALS.items():
        drawn_layer = layout.find_layer(number, 0)
        fill_layer = layout.layer(number, datatype)
        patterns = []
        for square, pitch in squares:
            cell = layout.create_cell(f"{top.name}_{name.lower()}_fill_{square:g}")
            shape = db.Box(0, 0, int(round(square / dbu)), int(round(square / dbu)))
            cell.shapes(fill_layer).insert(shape)
            patterns.append((cell, shape, int(round(pitch / dbu)), square))
        gap = int(round(space / dbu))
        closed = blocks + (db.Region() if over_srams else srams) + (db.Region() if over_pads else pads)
        closed = closed.merged().sized(gap)
        skipped = list(block_indices) + ([] if over_srams else list(sram_indices)) + ([] if over_pads else list(pad_indices))
        for left in range(box.left, box.right, tile):
            for bottom in range(box.bottom, box.top, tile):
                window = db.Box(left, bottom, min(left + tile, box.right), min(bottom + tile, box.top))
                region = (inside & db.Region(window)) - closed
                if region.is_empty():
                    continue
                if drawn_layer is not None:
                    shapes = top.begin_shapes_rec_touching(drawn_layer, window.enlarged(reach, reach))
                    shapes.unselect_cells(skipped)
                    region -= db.Region(shapes).sized(gap)

                # the small squares take what is left in three passes at
                # origins a third of the pitch apart, so that strips too
                # narrow for one pitch still get a row. They keep their space
                # inside the tile to stay clear of the next one.
                for index, (cell, shape, step, square) in enumerate(patterns):
                    margin = step - shape.width()
                    shifts = [0]
                    if index > 0:
                        shifts = [0, step // 3, 2 * step // 3]
                        region &= db.Region(window.enlarged(-margin, -margin))
                    for shift in shifts:
                        parts = db.Region()
                        polygons = db.Region()
                        top.fill_region(region, cell.cell_index(), shape, db.Vector(step, 0), db.Vector(0, step),
                                        origin + db.Vector(shift, shift), parts, db.Vector(margin, margin), polygons)
                        region = parts + polygons
        added = 0.0
        for cell, shape, step, square in patterns:
            count = sum(instance.size() for instance in top.each_inst() if instance.cell_index == cell.cell_index())
            added += count * square * square
        print(f"fill: {name} {added / 1e6:.3f} mm2, {100.0 * added / area:.1f}% of the die inside the seal ring")

    save = db.SaveLayoutOptions()
    save.write_context_info = False
    layout.write(args.out, save)
    return 0


if __name__ == "__main__":
    sys.exit(main())
