#!/usr/bin/env python3
import argparse
import csv
import math
import os
import re
import sys
from collections import defaultdict

CURRENT_HEADER = ["Node0 Layer", "Node0 X location", "Node0 Y location",
                  "Node1 Layer", "Node1 X location", "Node1 Y location", "Current"]
VOLTAGE_HEADER = ["Instance", "Terminal", "Layer", "X location", "Y location", "Voltage"]
BUCKET = 10.0
VIA_REACH = 3.0
TOUCH = 0.002


class CheckError(Exception):
    pass


# technology LEF

def read_lef(paths):
    order = []
    kind = {}
    limit = {}
    vias = {}
    for path in paths:
        try:
            with open(path) as stream:
                lines = stream.read().splitlines()
        except OSError as error:
            raise CheckError(f"cannot read {path}: {error.strerror}")
        block = name = via_layer = None
        for number, line in enumerate(lines, 1):
            words = line.split("#")[0].replace(";", " ; ").split()
            if not words:
                continue
            words[0] = words[0].upper()
            if block is None:
                if words[0] in ("LAYER", "VIA", "VIARULE", "MACRO", "SITE", "NONDEFAULTRULE") and len(words) >= 2:
                    block, name = words[0], words[1]
                elif words[0] in ("PROPERTYDEFINITIONS", "UNITS", "SPACING", "BEGINEXT"):
                    block = name = words[0]
                if block == "VIA":
                    vias[name] = {"layers": [], "cuts": []}
                continue
            if words[0] == "END" and words[1:2] == [name]:
                block = name = None
            elif block == "LAYER":
                if words[0] == "TYPE" and words[1] in ("ROUTING", "CUT"):
                    kind[name] = words[1]
                    if name not in order:
                        order.append(name)
                elif words[0] == "DCCURRENTDENSITY":
                    if len(words) < 4 or words[1] != "AVERAGE":
                        raise CheckError(f"{path}:{number}: DCCURRENTDENSITY of {name} is not one average value")
                    try:
                        limit[name] = float(words[2])
                    except ValueError:
                        raise CheckError(f"{path}:{number}: DCCURRENTDENSITY of {name} is not a number")
            elif block == "VIA":
                if words[0] == "LAYER":
                    via_layer = words[1]
                    vias[name]["layers"].append(via_layer)
                elif words[0] == "RECT":
                    vias[name]["cuts"].append((via_layer, [float(value) for value in words[1:5]]))
    if not order:
        raise CheckError("the LEF files define no routing or cut layer")
    for via in vias.values():
        via["cut_layer"] = next((name for name in via["layers"] if kind.get(name) == "CUT"), None)
        boxes = [box for name, box in via["cuts"] if name == via["cut_layer"]]
        via["count"] = len(boxes)
        via["box"] = (min(b[0] for b in boxes), min(b[1] for b in boxes),
                      max(b[2] for b in boxes), max(b[3] for b in boxes)) if boxes else None
    return order, kind, limit, vias


def cut_between(order, kind, lower, upper):
    if lower not in order or upper not in order:
        return None
    first, second = sorted((order.index(lower), order.index(upper)))
    between = order[first + 1:second]
    if len(between) == 1 and kind[between[0]] == "CUT":
        return between[0]
    return None


# DEF special wiring

def def_statements(text, section):
    start = re.search(r"^\s*" + section + r"\s+\d+\s*;", text, flags=re.M)
    if not start:
        return []
    end = re.search(r"^\s*END\s+" + section + r"\b", text[start.end():], flags=re.M)
    if not end:
        raise CheckError(f"the DEF's {section} section has no end")
    body = text[start.end():start.end() + end.start()]
    return [statement.split() for statement in body.replace("(", " ( ").replace(")", " ) ").split(";")
            if statement.strip()]


def read_def_vias(words_list, units, lef_vias, kind):
    vias = {}
    for words in words_list:
        if words[0] != "-":
            raise CheckError(f"unexpected text in the DEF's VIAS: {' '.join(words[:6])}")
        name = words[1]
        options = " ".join(words[2:])
        if "+ PATTERN" in options:
            raise CheckError(f"DEF via {name} has a cut pattern, which this check does not read")
        rowcol = re.search(r"\+ ROWCOL (\d+) (\d+)", options)
        if rowcol:
            cut_size = re.search(r"\+ CUTSIZE (\d+) (\d+)", options)
            spacing = re.search(r"\+ CUTSPACING (\d+) (\d+)", options)
            layers = re.search(r"\+ LAYERS (\S+) (\S+) (\S+)", options)
            if not (cut_size and spacing and layers):
                raise CheckError(f"DEF via {name} lacks CUTSIZE, CUTSPACING or LAYERS")
            rows, columns = int(rowcol.group(1)), int(rowcol.group(2))
            width = (columns * int(cut_size.group(1)) + (columns - 1) * int(spacing.group(1))) / units
            height = (rows * int(cut_size.group(2)) + (rows - 1) * int(spacing.group(2))) / units
            x = y = 0.0
            origin = re.search(r"\+ ORIGIN (-?\d+) (-?\d+)", options)
            if origin:
                x, y = int(origin.group(1)) / units, int(origin.group(2)) / units
            vias[name] = {"cut_layer": layers.group(2), "count": rows * columns,
                          "box": (x - width / 2, y - height / 2, x + width / 2, y + height / 2)}
            continue
        cuts = [(layer, [int(value) / units for value in box])
                for layer, *box in re.findall(r"\+ RECT (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", options)]
        cut_boxes = [box for layer, box in cuts if kind.get(layer) == "CUT"]
        if not cut_boxes:
            raise CheckError(f"DEF via {name} has no cuts that this check can read")
        vias[name] = {"cut_layer": next(layer for layer, _ in cuts if kind.get(layer) == "CUT"),
                      "count": len(cut_boxes),
                      "box": (min(b[0] for b in cut_boxes), min(b[1] for b in cut_boxes),
                              max(b[2] for b in cut_boxes), max(b[3] for b in cut_boxes))}
    for name, via in lef_vias.items():
        if name not in vias and via["count"]:
            vias[name] = via
    return vias


def read_def(path, nets, lef_vias, kind):
    try:
        with open(path) as stream:
            text = stream.read()
    except OSError as error:
        raise CheckError(f"cannot read {path}: {error.strerror}")
    units_match = re.search(r"^\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text, flags=re.M)
    if not units_match:
        raise CheckError(f"{path} gives no UNITS DISTANCE MICRONS")
    units = float(units_match.group(1))
    vias = read_def_vias(def_statements(text, "VIAS"), units, lef_vias, kind)

    wires = {net: defaultdict(list) for net in nets}
    cuts = {net: defaultdict(list) for net in nets}
    for words in def_statements(text, "SPECIALNETS"):
        if words[0] != "-" or words[1] not in nets:
            continue
        net = words[1]
        position = 2
        layer = width = None
        last = None
        routing = False
        while position < len(words):
            word = words[position]
            if word == "+" and position + 1 < len(words):
                keyword = words[position + 1]
                position += 2
                if keyword in ("ROUTED", "FIXED", "COVER", "SHIELD"):
                    if keyword == "SHIELD":
                        position += 1
                    routing = True
                    layer, width = words[position], int(words[position + 1]) / units
                    position += 2
                    last = None
                elif keyword in ("SHAPE", "MASK", "USE", "SOURCE", "WEIGHT", "PATTERN", "ORIGINAL", "VOLTAGE"):
                    position += 1
                elif keyword == "RECT":
                    box = [int(words[i]) / units for i in (position + 2, position + 3, position + 6, position + 7)]
                    wires[net][words[position]].append(box)
                    position += 9
                    routing = False
                elif keyword in ("STYLE", "POLYGON"):
                    raise CheckError(f"{net} in {path} has a {keyword} shape, which this check does not read")
                else:
                    routing = False
                continue
            if not routing:
                position += 1
                continue
            if word == "NEW":
                layer, width = words[position + 1], int(words[position + 2]) / units
                position += 3
                last = None
            elif word == "(":
                close = words.index(")", position)
                values = words[position + 1:close]
                x = last[0] if values[0] == "*" else int(values[0]) / units
                y = last[1] if values[1] == "*" else int(values[1]) / units
                if last is not None and width > 0:
                    half = width / 2
                    wires[net][layer].append([min(last[0], x) - half, min(last[1], y) - half,
                                              max(last[0], x) + half, max(last[1], y) + half])
                last = (x, y)
                position = close + 1
            elif word in vias:
                via = vias[word]
                columns = rows = 1
                step_x = step_y = 0.0
                if position + 1 < len(words) and words[position + 1] == "DO":
                    columns, rows = int(words[position + 2]), int(words[position + 4])
                    step_x, step_y = int(words[position + 6]) / units, int(words[position + 7]) / units
                    position += 7
                for column in range(columns):
                    for row in range(rows):
                        x = last[0] + column * step_x
                        y = last[1] + row * step_y
                        box = via["box"]
                        cuts[net][via["cut_layer"]].append(
                            {"box": (x + box[0], y + box[1], x + box[2], y + box[3]), "count": via["count"],
                             "rows": []})
                position += 1
            else:
                raise CheckError(f"{net} in {path}: cannot read '{word}' in its special wiring")
    return wires, cuts


# spatial lookup

class Buckets:
    def __init__(self, boxes):
        self.boxes = boxes
        self.cells = defaultdict(list)
        for index, box in enumerate(boxes):
            for bx in range(math.floor(box[0] / BUCKET), math.floor(box[2] / BUCKET) + 1):
                for by in range(math.floor(box[1] / BUCKET), math.floor(box[3] / BUCKET) + 1):
                    self.cells[(bx, by)].append(index)

    def near(self, x, y):
        return self.cells.get((math.floor(x / BUCKET), math.floor(y / BUCKET)), [])


def inside(box, x, y, margin=TOUCH):
    return box[0] - margin <= x <= box[2] + margin and box[1] - margin <= y <= box[3] + margin


def distance(box, x, y):
    return math.hypot(max(box[0] - x, 0, x - box[2]), max(box[1] - y, 0, y - box[3]))


def wire_width(buckets, x0, y0, x1, y1):
    middle = ((x0 + x1) / 2, (y0 + y1) / 2)
    whole = [buckets.boxes[i] for i in buckets.near(*middle)
             if inside(buckets.boxes[i], x0, y0) and inside(buckets.boxes[i], x1, y1)]
    if not whole:
        whole = [buckets.boxes[i] for i in buckets.near(*middle) if inside(buckets.boxes[i], *middle)]
    if not whole:
        return None
    return max(min(box[2] - box[0], box[3] - box[1]) for box in whole)


def nearest_via(buckets, x, y):
    best = None
    for bx in range(math.floor((x - VIA_REACH) / BUCKET), math.floor((x + VIA_REACH) / BUCKET) + 1):
        for by in range(math.floor((y - VIA_REACH) / BUCKET), math.floor((y + VIA_REACH) / BUCKET) + 1):
            for index in buckets.cells.get((bx, by), []):
                gap = distance(buckets.boxes[index], x, y)
                if gap <= VIA_REACH and (best is None or gap < best[0]):
                    best = (gap, index)
    return None if best is None else best[1]


# sign-off's files

def read_currents(path):
    try:
        stream = open(path, newline="")
    except OSError as error:
        raise CheckError(f"cannot read {path}: {error.strerror}")
    rows = []
    with stream:
        reader = csv.reader(stream)
        header = next(reader, None)
        if [field.strip() for field in header or []] != CURRENT_HEADER:
            raise CheckError(f"{path}: the header is not {','.join(CURRENT_HEADER)}")
        for number, fields in enumerate(reader, 2):
            try:
                if len(fields) != 7:
                    raise ValueError
                rows.append((fields[0].strip(), float(fields[1]), float(fields[2]),
                             fields[3].strip(), float(fields[4]), float(fields[5]), abs(float(fields[6]))))
            except ValueError:
                raise CheckError(f"{path}:{number}: cannot read the line: {','.join(fields)}")
            if not all(math.isfinite(value) for value in rows[-1][1:3] + rows[-1][4:]):
                raise CheckError(f"{path}:{number}: a value is not finite")
    if not rows:
        raise CheckError(f"{path} holds no segments")
    return rows


def read_voltages(path):
    try:
        stream = open(path, newline="")
    except OSError as error:
        raise CheckError(f"cannot read {path}: {error.strerror}")
    lowest = highest = None
    count = 0
    with stream:
        reader = csv.reader(stream)
        header = next(reader, None)
        if [field.strip() for field in header or []] != VOLTAGE_HEADER:
            raise CheckError(f"{path}: the header is not {','.join(VOLTAGE_HEADER)}")
        for number, fields in enumerate(reader, 2):
            try:
                if len(fields) != 6:
                    raise ValueError
                volts = float(fields[5])
            except ValueError:
                raise CheckError(f"{path}:{number}: cannot read the line: {','.join(fields)}")
            lowest = volts if lowest is None else min(lowest, volts)
            highest = volts if highest is None else max(highest, volts)
            count += 1
    if count == 0:
        raise CheckError(f"{path} holds no pins")
    return count, lowest, highest


# judgement

def check_net(net, rows, wires, cuts, order, kind, limit, scale, share):
    wire_buckets = {layer: Buckets(boxes) for layer, boxes in wires.items()}
    via_buckets = {layer: Buckets([via["box"] for via in vias]) for layer, vias in cuts.items()}
    worst = {}
    over = []
    links = 0
    off_grid = defaultdict(lambda: [0, 0.0, ""])
    judged_layers = set()

    def judge(layer, density, allowed, text):
        ratio = density / allowed
        if layer not in worst or ratio > worst[layer][0]:
            worst[layer] = (ratio, density, allowed, text)
        if ratio > 1.0:
            over.append((ratio, layer, text))

    for layer0, x0, y0, layer1, x1, y1, current in rows:
        amps = current * scale
        if layer0 == layer1:
            if layer0 not in kind:
                raise CheckError(f"{net}: layer {layer0} is not in the LEF")
            if math.hypot(x1 - x0, y1 - y0) < TOUCH:
                links += 1
                continue
            width = wire_width(wire_buckets[layer0], x0, y0, x1, y1) if layer0 in wire_buckets else None
            if width is None:
                off_grid[layer0][0] += 1
                if amps > off_grid[layer0][1]:
                    off_grid[layer0][1:] = [amps, f"({x0:g}, {y0:g}) to ({x1:g}, {y1:g})"]
                continue
            if layer0 not in limit:
                raise CheckError(f"{net}: {layer0} carries current but the LEF gives it no DC current limit")
            judged_layers.add(layer0)
            judge(layer0, amps * 1e3 / width, share * limit[layer0],
                  f"({x0:g}, {y0:g}) to ({x1:g}, {y1:g}), {width:g} um wide")
            continue
        cut = cut_between(order, kind, layer0, layer1)
        index = None
        if cut is not None and cut in via_buckets:
            index = nearest_via(via_buckets[cut], x0, y0)
            if index is None:
                index = nearest_via(via_buckets[cut], x1, y1)
        if index is None:
            links += 1
            continue
        cuts[cut][index]["rows"].append(amps)

    for cut, vias in cuts.items():
        used = [via for via in vias if via["rows"]]
        if vias and not used:
            raise CheckError(f"{net}: none of the {len(vias)} {cut} arrays in the DEF carries current in the file")
        if used and cut not in limit:
            raise CheckError(f"{net}: {cut} carries current but the LEF gives it no DC current limit")
        for via in used:
            # the solver may split an array into several links, so its cuts are
            # taken as shared evenly among them
            per_cut = max(via["rows"]) * len(via["rows"]) / via["count"]
            box = via["box"]
            judge(cut, per_cut * 1e3, share * limit[cut],
                  f"array at ({(box[0] + box[2]) / 2:g}, {(box[1] + box[3]) / 2:g}), {via['count']} cuts")

    for layer, boxes in wires.items():
        if boxes and layer not in judged_layers:
            raise CheckError(f"{net}: no segment of the file lies on its {len(boxes)} {layer} wires")
    return worst, over, links, off_grid


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--ir", required=True, help="sign-off's ir folder")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True, help="the technology LEF first")
    parser.add_argument("--nets", nargs="+", default=["VDD", "VSS"])
    parser.add_argument("--scale", type=float, default=1.25)
    parser.add_argument("--share", type=float, default=0.70)
    args = parser.parse_args()

    failed = False
    try:
        order, kind, limit, lef_vias = read_lef(args.lef)
        wires, cuts = read_def(args.def_file, args.nets, lef_vias, kind)
    except CheckError as error:
        print(f"current density: FAIL {error}")
        return 1

    print(f"current density: currents times {args.scale:g} against {args.share:.0%} of the LEF's DC limits")
    print("Covers every segment of the DEF's special wiring (rails, stripes, straps and rings) and every via")
    print("array on it, with the static currents of the sign-off run. A via array's current is taken as")
    print("shared evenly by its cuts. Leaves out the metal and vias inside cell, macro and pad pins (listed")
    print("below as off the special wiring, with their largest current), signal nets, and AC limits.")
    print()
    print(f"{'net':6} {'layer':10} {'worst':>9} {'allowed':>9} {'use':>6}  where")
    chip = {}
    for net in args.nets:
        try:
            rows = read_currents(os.path.join(args.ir, f"{net}.current.csv"))
            pins, lowest, highest = read_voltages(os.path.join(args.ir, f"{net}.voltage.csv"))
            if not wires[net] and not cuts[net]:
                raise CheckError(f"{net} has no special wiring in {args.def_file}")
            worst, over, links, off_grid = check_net(
                net, rows, wires[net], cuts[net], order, kind, limit, args.scale, args.share)
        except CheckError as error:
            print(f"current density: FAIL {error}")
            failed = True
            continue
        for layer in sorted(worst, key=order.index):
            ratio, density, allowed, text = worst[layer]
            unit = "mA/cut" if kind[layer] == "CUT" else "mA/um"
            print(f"{net:6} {layer:10} {density:9.4f} {allowed:9.4f} {ratio:6.1%}  {unit}, {text}")
            if layer not in chip or ratio > chip[layer][1][0]:
                chip[layer] = (net, worst[layer])
        print(f"{net:6} {len(rows)} segments, {links} links into cells, {pins} pins at {lowest:.4f} to {highest:.4f} V")
        # cell and pad pin metal and via enclosures carry no width in the
        # DEF's special wiring, so their currents are shown but not judged
        for layer in sorted(off_grid, key=order.index):
            count, amps, text = off_grid[layer]
            print(f"{net:6} {layer:10} {count} segments off the special wiring, not judged, "
                  f"at most {amps * 1e3:.4f} mA from {text}")
        for ratio, layer, text in sorted(over, reverse=True)[:20]:
            print(f"{net:6} OVER {layer} at {ratio:.1%} of the allowed density: {text}")
        if over:
            print(f"{net:6} {len(over)} segments or arrays over the limit")
            failed = True

    if chip:
        print()
        print("worst of each layer over all nets")
        print(f"{'layer':10} {'net':6} {'worst':>9} {'allowed':>9} {'use':>6}  where")
        for layer in sorted(chip, key=order.index):
            net, (ratio, density, allowed, text) = chip[layer]
            unit = "mA/cut" if kind[layer] == "CUT" else "mA/um"
            print(f"{layer:10} {net:6} {density:9.4f} {allowed:9.4f} {ratio:6.1%}  {unit}, {text}")
        bare = [layer for layer in order if layer in limit and layer not in chip]
        if bare:
            print(f"no special wiring or via array on {', '.join(bare)}")

    print(f"current density: {'FAIL' if failed else 'PASS'}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
