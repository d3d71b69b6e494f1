#!/usr/bin/env python3
import argparse
import re
import sys

from flowdata import Def, FlowError, oriented_size, read_lef_sizes, read_settings, utilization

# rows of SRAMs from north to south, with the DEF orientation that faces
# their bottom-edge pins to the channel
ROWS = [
    ("N", [("ring", 0), ("bank", 0), ("bank", 1)]),
    ("FS", [("ring", 1), ("bank", 2), ("bank", 3)]),
    ("N", [("ring", 2), ("acc", 0), ("acc", 1)]),
    ("FS", [("ring", 3), ("acc", 2), ("acc", 3)]),
]
SIDE_COUNTS = {"north": 18, "south": 8, "east": 22, "west": 23}
SIGNAL_LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5"]


def classify(name, master, settings):
    if master == settings["BANK_MASTER"]:
        match = re.search(r"bank[^0-9]*([0-9]+)", name)
        return ("bank", int(match.group(1))) if match else None
    if master == settings["RING_MASTER"]:
        match = re.search(r"chan[^0-9]*([0-9]+).*(ring|acc)", name)
        return (match.group(2), int(match.group(1))) if match else None
    return None


def read_pad_map(path):
    pads = {}
    for line in open(path):
        words = line.split()
        if len(words) >= 4 and words[0].startswith("u_pad_"):
            if words[1] not in SIDE_COUNTS or not words[2].isdigit():
                raise FlowError(f"{path}: row not understood: {line.rstrip()}")
            pads[words[0]] = (words[1], int(words[2]), words[3])
    if not pads:
        raise FlowError(f"{path}: no pad rows")
    return pads


def inside(box, outer):
    return box[0] >= outer[0] - 1e-3 and box[1] >= outer[1] - 1e-3 and box[2] <= outer[2] + 1e-3 and box[3] <= outer[3] + 1e-3


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


class Checker:
    def __init__(self, design, settings, sizes, classes):
        self.design = design
        self.settings = settings
        self.sizes = sizes
        self.classes = classes
        self.faults = []

    def fail(self, text):
        self.faults.append(text)

    def box(self, name):
        master, location = self.design.components[name]
        if location is None:
            return None
        width, height = oriented_size(self.sizes[master], location[2])
        return (location[0], location[1], location[0] + width, location[1] + height)

    def check_utilization(self, design):
        cells, macros, core_area, _ = utilization(design, self.sizes, self.classes)
        used = 100.0 * (cells + macros) / core_area
        target = float(self.settings["CORE_UTILIZATION"])
        tolerance = float(self.settings["CORE_UTILIZATION_TOLERANCE"])
        print(f"utilization: {used:.2f}% in {design.path} (target {target:.0f} +- {tolerance:.0f})")
        if abs(used - target) > tolerance:
            self.fail(f"utilization {used:.2f}% is outside {target:.0f} +- {tolerance:.0f}%")

    def check_macros(self):
        found = {}
        for name, (master, location) in self.design.components.items():
            if self.classes.get(master) != "BLOCK":
                continue
            kind = classify(name, master, self.settings)
            if kind is None or kind in found:
                self.fail(f"macro {name} ({master}) is no ring, accumulator or bank, or is one twice")
                continue
            found[kind] = name
        if len(found) != int(self.settings["MACRO_COUNT"]):
            self.fail(f"{len(found)} SRAMs found, expected {self.settings['MACRO_COUNT']}")
            return
        halo = float(self.settings["MACRO_HALO"])
        core = self.design.core()
        hard = [box for box, partial, soft in self.design.blockages if partial is None and not soft]
        previous_bottom = None
        for index, (orient, members) in enumerate(ROWS):
            boxes = []
            for kind in members:
                name = found.get(kind)
                if name is None:
                    self.fail(f"no {kind[0]} {kind[1]}")
                    continue
                location = self.design.components[name][1]
                if location is None or location[3] not in ("FIXED", "FIRM", "PLACED"):
                    self.fail(f"{kind[0]} {kind[1]} is not placed")
                    continue
                if location[2] != orient:
                    self.fail(f"{kind[0]} {kind[1]} is {location[2]}, row {index} needs {orient} to face its pins to the channel")
                box = self.box(name)
                boxes.append(box)
                if not inside(box, core):
                    self.fail(f"{kind[0]} {kind[1]} lies outside the core")
                keep_out = (max(core[0], box[0] - halo), max(core[1], box[1] - halo),
                            min(core[2], box[2] + halo), min(core[3], box[3] + halo))
                if not any(inside(keep_out, blockage) for blockage in hard):
                    self.fail(f"{kind[0]} {kind[1]} has no {halo:g} um keep-out")
            if len(boxes) != 3:
                continue
            if [box[0] for box in boxes] != sorted(box[0] for box in boxes):
                self.fail(f"row {index} does not run ring, then the others, west to east")
            pin_edges = {round(box[1] if orient == "N" else box[3], 2) for box in boxes}
            if len(pin_edges) != 1:
                self.fail(f"row {index} pin edges are not in line: {sorted(pin_edges)}")
            top = max(box[3] for box in boxes)
            if previous_bottom is not None and top > previous_bottom:
                self.fail(f"row {index} is not south of row {index - 1}")
            previous_bottom = min(box[1] for box in boxes)
            print(f"macros: row {index} {orient} " + ", ".join(f"{kind[0]} {kind[1]}" for kind in members))
        for name, (master, location) in self.design.components.items():
            if self.classes.get(master) == "CORE" and location is not None:
                box = self.box(name)
                for macro in found.values():
                    macro_box = self.box(macro)
                    if macro_box and overlaps(box, (macro_box[0] - halo, macro_box[1] - halo, macro_box[2] + halo, macro_box[3] + halo)):
                        self.fail(f"cell {name} lies within the halo of {macro}")
                        break

    def check_pads(self, pad_map):
        die = self.design.die
        placed = {}
        for name, (master, location) in self.design.components.items():
            if not master.startswith("sg13g2_IOPad"):
                continue
            if location is None:
                self.fail(f"pad {name} is not placed")
                continue
            box = self.box(name)
            distances = {"west": box[0] - die[0], "south": box[1] - die[1], "east": die[2] - box[2], "north": die[3] - box[3]}
            side = min(distances, key=distances.get)
            along = box[0] if side in ("north", "south") else box[1]
            placed[name] = (side, along, master)
        for side in SIDE_COUNTS:
            ordered = sorted((along, name) for name, (where, along, _) in placed.items() if where == side)
            for order, (_, name) in enumerate(ordered, 1):
                placed[name] = (side, order, placed[name][2])
        if set(placed) != set(pad_map):
            self.fail(f"pads differ from the pad map: {sorted(set(placed) ^ set(pad_map))}")
        for name, wanted in pad_map.items():
            if name in placed and placed[name] != wanted:
                self.fail(f"pad {name} is {placed[name]}, the pad map says {wanted}")
        counts = {side: sum(1 for value in placed.values() if value[0] == side) for side in SIDE_COUNTS}
        print(f"pads: {len(placed)}, " + ", ".join(f"{counts[side]} {side}" for side in SIDE_COUNTS))
        if counts != SIDE_COUNTS:
            self.fail(f"pads per side are {counts}, expected {SIDE_COUNTS}")

    def check_chains(self):
        nets = self.design.nets
        driver_of = {}
        for net, pins in nets.items():
            for inst, pin in pins:
                driver_of[(inst, pin)] = net
        components = self.design.components

        def loads(net, depth=0):
            # repair buffers and inverter pairs on a scan path are followed to the pins behind them
            found = []
            for inst, pin in nets.get(net, []):
                master = components.get(inst, ("",))[0]
                if pin == "A" and re.match(r"sg13g2_(buf|inv|dlygate)", master) and depth < 20:
                    found += loads(driver_of.get((inst, "X"), driver_of.get((inst, "Y"))), depth + 1)
                else:
                    found.append((inst, pin))
            return found

        lengths = []
        seen = set()
        for chain in range(int(self.settings["SCAN_CHAINS"])):
            scan_in = self.settings["SCAN_IN_PADS"] % chain
            scan_out = self.settings["SCAN_OUT_PADS"] % chain
            net = driver_of.get((scan_in, "p2c"))
            length = 0
            while net is not None:
                heads = [inst for inst, pin in loads(net) if pin == "SCD"]
                if len(heads) > 1:
                    self.fail(f"chain {chain} forks on net {net}")
                    break
                if not heads:
                    break
                flop = heads[0]
                if flop in seen:
                    self.fail(f"chain {chain} loops back at {flop}")
                    break
                seen.add(flop)
                length += 1
                net = driver_of.get((flop, "Q"))
            ends = False
            if net is not None:
                for inst, pin in loads(net):
                    if pin == "A1" and components[inst][0].startswith("sg13g2_mux2"):
                        ends = (scan_out, "c2p") in loads(driver_of.get((inst, "X")))
            if not ends:
                self.fail(f"chain {chain} from {scan_in} does not reach {scan_out}")
            lengths.append(length)
        print(f"chains: {lengths}")
        if not lengths or max(lengths) - min(lengths) > 1 or min(lengths) == 0:
            self.fail(f"chain lengths {lengths} are not equal within one")
        unstitched = [name for name, (master, _) in self.design.components.items()
                      if master.startswith("sg13g2_sdf") and name not in seen]
        if unstitched:
            self.fail(f"{len(unstitched)} scan flops are on no chain, such as {unstitched[0]}")

    def check_layers(self):
        low = self.settings["MIN_ROUTING_LAYER"]
        high = self.settings["MAX_ROUTING_LAYER"]
        print(f"routing: signals on {low} to {high}")
        if low not in SIGNAL_LAYERS or high not in SIGNAL_LAYERS or SIGNAL_LAYERS.index(low) > SIGNAL_LAYERS.index(high):
            self.fail(f"signal layers {low} to {high} leave Metal1 to Metal5")


def main():
    parser = argparse.ArgumentParser(description="holds a placed DEF to the floorplan and scan targets")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--utilization-def", help="the first placement after scan insertion; default --def")
    parser.add_argument("--settings", default="flow/settings.mk")
    parser.add_argument("--pad-map", default="doc/pad_map.rst")
    args = parser.parse_args()
    try:
        settings = read_settings(args.settings)
        lefs = [settings["TECH_LEF"], settings["SC_LEF"], settings["IO_LEF"], settings["BONDPAD_LEF"]]
        sizes, classes = read_lef_sizes(lefs + settings["MACRO_LEFS"].split())
        design = Def(args.def_file)
        checker = Checker(design, settings, sizes, classes)
        checker.check_utilization(Def(args.utilization_def) if args.utilization_def else design)
        checker.check_macros()
        checker.check_pads(read_pad_map(args.pad_map))
        checker.check_chains()
        checker.check_layers()
    except (FlowError, OSError, KeyError, ValueError) as error:
        print(f"check_floorplan: FAIL, cannot check: {error}")
        return 1
    for fault in checker.faults:
        print(f"fault: {fault}")
    if checker.faults:
        print(f"check_floorplan: FAIL, {len(checker.faults)} faults")
        return 1
    print("check_floorplan: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
