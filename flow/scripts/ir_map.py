#!/usr/bin/env python3
import argparse
import csv
import math
import os
import re
import struct
import sys
import zlib

import numpy as np

VOLTAGE_HEADER = ["Instance", "Terminal", "Layer", "X location", "Y location", "Voltage"]
BANDS = [("navy", "1a237e"), ("blue", "1e5fd9"), ("sky blue", "3fa7f0"), ("cyan", "3fd8d8"),
         ("green", "3cb44b"), ("yellow-green", "a6d83c"), ("yellow", "f5e23c"), ("orange", "f59a23"),
         ("red", "e5332a"), ("dark red", "8b0a0a")]
EMPTY = ("light grey", "d9d9d9")
MARK = ("black", "000000")
CELL_PIXELS = 5
EDGE = 0.01


class CheckError(Exception):
    pass


def read_die(path):
    units = None
    try:
        with open(path) as stream:
            for line in stream:
                match = re.match(r"\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", line)
                if match:
                    units = float(match.group(1))
                if re.match(r"\s*DIEAREA\b", line):
                    points = [(int(x), int(y)) for x, y in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)]
                    if units is None or len(points) < 2:
                        raise CheckError(f"{path}: cannot read the DIEAREA line")
                    xs = [x / units for x, _ in points]
                    ys = [y / units for _, y in points]
                    return min(xs), min(ys), max(xs), max(ys)
                if re.match(r"\s*(COMPONENTS|VIAS|SPECIALNETS|NETS)\b", line):
                    break
    except OSError as error:
        raise CheckError(f"cannot read {path}: {error.strerror}")
    raise CheckError(f"{path} gives no DIEAREA before its first section")


def read_pins(path):
    try:
        with open(path, newline="") as stream:
            text = stream.read()
    except OSError as error:
        raise CheckError(f"cannot read {path}: {error.strerror}")

    # the solver ends every line, so a missing last newline means a cut file
    if text and not text.endswith("\n"):
        raise CheckError(f"{path} ends inside a line, so it was cut short")
    reader = csv.reader(text.splitlines())
    header = next(reader, None)
    if [field.strip() for field in header or []] != VOLTAGE_HEADER:
        raise CheckError(f"{path}: the header is not {','.join(VOLTAGE_HEADER)}")

    names, xs, ys, volts = [], [], [], []
    for number, fields in enumerate(reader, 2):
        try:
            if len(fields) != 6:
                raise ValueError
            values = [float(fields[3]), float(fields[4]), float(fields[5])]
        except ValueError:
            raise CheckError(f"{path}:{number}: cannot read the line: {','.join(fields)}")
        if not all(math.isfinite(value) for value in values):
            raise CheckError(f"{path}:{number}: a value is not finite")
        names.append((fields[0].strip(), fields[1].strip(), fields[2].strip()))
        xs.append(values[0])
        ys.append(values[1])
        volts.append(values[2])
    if not names:
        raise CheckError(f"{path} holds no pins")
    return names, np.array(xs), np.array(ys), np.array(volts)


def nice_ceiling(value):
    if value <= 0:
        return 1e-3
    power = 10.0 ** math.floor(math.log10(value))
    for step in (1, 1.2, 1.5, 2, 2.5, 3, 4, 5, 6, 8, 10):
        if step * power >= value * (1 - 1e-9):
            return step * power
    return 10 * power


def write_png(path, image):
    height, width, _ = image.shape
    raw = b"".join(b"\x00" + image[row].tobytes() for row in range(height))

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    with open(path, "wb") as stream:
        stream.write(b"\x89PNG\r\n\x1a\n")
        stream.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        stream.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        stream.write(chunk(b"IEND", b""))


def rgb(hex_colour):
    return [int(hex_colour[i:i + 2], 16) for i in (0, 2, 4)]


def draw_map(path, grid, top, worst_cell):
    cells = grid.shape[0]
    palette = np.array([rgb(colour) for _, colour in BANDS] + [rgb(EMPTY[1])], dtype=np.uint8)
    filled = np.isfinite(grid)
    band = np.full(grid.shape, len(BANDS))
    band[filled] = np.clip((grid[filled] / top * len(BANDS)).astype(int), 0, len(BANDS) - 1)

    # row 0 of the picture is the north edge of the die
    image = palette[band[::-1, :]].repeat(CELL_PIXELS, axis=0).repeat(CELL_PIXELS, axis=1)

    # frame three cells wide around the worst cell
    column, row = worst_cell
    row = cells - 1 - row
    left, right = max(column - 1, 0) * CELL_PIXELS, min(column + 2, cells) * CELL_PIXELS - 1
    upper, lower = max(row - 1, 0) * CELL_PIXELS, min(row + 2, cells) * CELL_PIXELS - 1
    mark = rgb(MARK[1])
    image[upper, left:right + 1] = mark
    image[lower, left:right + 1] = mark
    image[upper:lower + 1, left] = mark
    image[upper:lower + 1, right] = mark
    write_png(path, np.ascontiguousarray(image))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--ir", required=True, help="sign-off's ir folder")
    parser.add_argument("--def", dest="def_file", required=True, help="the layout, for its die area")
    parser.add_argument("--power", nargs="*", default=["VDD"])
    parser.add_argument("--ground", nargs="*", default=["VSS"])
    parser.add_argument("--supply", type=float, required=True, help="volts")
    parser.add_argument("--limit", type=float, required=True, help="percent of the supply at peak power")
    parser.add_argument("--scale", type=float, default=1.25, help="power margin of the requirement")
    parser.add_argument("--cells", type=int, default=100)
    parser.add_argument("--out", required=True, help="folder for the maps")
    args = parser.parse_args()

    print(f"static IR drop: {args.ir}, sign-off's voltage at every supply pin of the cells, macros and pads")
    print("Covers the static drop at the sign-off's power, fed at the supply pads as ideal sources.")
    print("Leaves out the pads' own current, the I/O supplies, package and bond wires, and dynamic drop.")
    print(f"The requirement is {args.limit * args.scale:g}% at {args.scale:g} times peak power, "
          f"so {args.limit:g}% at peak power. Drop is linear in the current, so {args.scale:g} times "
          f"the drop is judged against {args.limit * args.scale:g}%.")
    print()

    try:
        die = read_die(args.def_file)
    except CheckError as error:
        print(f"ir drop: FAIL {error}")
        return 1
    width, height = die[2] - die[0], die[3] - die[1]
    print(f"die ({die[0]:g}, {die[1]:g}) to ({die[2]:g}, {die[3]:g}) um from {args.def_file}")
    print(f"{'rail':5} {'pins':>7} {'worst mV':>9} {'% at peak':>9} {'x' + format(args.scale, 'g') + ' %':>8} "
          f"{'limit %':>8}  where")

    failed = False
    maps = []
    os.makedirs(args.out, exist_ok=True)
    rails = [(net, args.supply) for net in args.power] + [(net, 0.0) for net in args.ground]
    for net, nominal in rails:
        path = os.path.join(args.ir, f"{net}.voltage.csv")
        try:
            names, xs, ys, volts = read_pins(path)
            outside = (xs < die[0] - EDGE) | (xs > die[2] + EDGE) | (ys < die[1] - EDGE) | (ys > die[3] + EDGE)
            if outside.any():
                index = int(np.argmax(outside))
                raise CheckError(f"{path}: {int(outside.sum())} pins lie outside the die, the first at "
                                 f"({xs[index]:g}, {ys[index]:g}), so the file and the DEF are of different layouts")
        except CheckError as error:
            print(f"ir drop: FAIL {error}")
            failed = True
            continue

        drop = (nominal - volts) if nominal > 0 else (volts - nominal)
        worst = int(np.argmax(drop))
        percent = drop[worst] / args.supply * 100
        instance, terminal, layer = names[worst]
        print(f"{net:5} {len(volts):7d} {drop[worst] * 1e3:9.3f} {percent:9.4f} {percent * args.scale:8.4f} "
              f"{args.limit * args.scale:8g}  {instance} {terminal}, {layer}, ({xs[worst]:.3f}, {ys[worst]:.3f})")
        if percent > args.limit:
            print(f"{net:5} OVER the limit of {args.limit:g}% at peak power")
            failed = True

        columns = np.clip(((xs - die[0]) / width * args.cells).astype(int), 0, args.cells - 1)
        rows = np.clip(((ys - die[1]) / height * args.cells).astype(int), 0, args.cells - 1)
        grid = np.full((args.cells, args.cells), -np.inf)
        np.maximum.at(grid, (rows, columns), drop)
        top = nice_ceiling(drop[worst])
        picture = os.path.join(args.out, f"ir_drop_{net}.png")
        draw_map(picture, grid, top, (columns[worst], rows[worst]))
        maps.append((net, picture, top, int(np.isfinite(grid).sum())))

    for net, picture, top, filled in maps:
        print()
        print(f"{net} map: {picture}")
        print(f"{args.cells} x {args.cells} cells of {width / args.cells:g} x {height / args.cells:g} um, "
              f"each coloured by the worst drop of its pins, north up, {filled} cells with pins")
        print(f"  {'colour':13} {'RGB':7}  drop in mV")
        step = top * 1e3 / len(BANDS)
        for number, (name, colour) in enumerate(BANDS):
            print(f"  {name:13} #{colour}  {number * step:.4g} to {(number + 1) * step:.4g}")
        print(f"  {EMPTY[0]:13} #{EMPTY[1]}  no pin in the cell")
        print(f"  {MARK[0] + ' frame':13} #{MARK[1]}  around the cell of the worst pin")

    print()
    print(f"ir drop: {'FAIL' if failed else 'PASS'}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
