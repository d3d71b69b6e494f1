import os
import re


class FlowError(Exception):
    pass


def read_settings(path):
    raw = {}
    for number, line in enumerate(open(path), 1):
        text = line.split("#", 1)[0].strip()
        if not text:
            continue
        match = re.fullmatch(r"export\s+(\w+)\s*(\?=|=)\s*(.*)", text)
        if not match:
            raise FlowError(f"{path}:{number}: line not understood: {line.rstrip()}")
        raw[match.group(1)] = match.group(3).strip()

    def expand(value, depth=0):
        if depth > 10:
            raise FlowError(f"{path}: variables refer to each other without end")

        def lookup(match):
            name = match.group(1)
            if name in raw:
                return expand(raw[name], depth + 1)
            if name in os.environ:
                return os.environ[name]
            raise FlowError(f"{path}: $({name}) is neither a setting nor in the environment")
        return re.sub(r"\$\((\w+)\)", lookup, value)

    return {name: expand(value) for name, value in raw.items()}


def read_lef_sizes(paths):
    sizes = {}
    classes = {}
    for path in paths:
        macro = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
            elif macro and words[0] == "CLASS" and macro not in classes:
                classes[macro] = words[1].rstrip(";")
            elif macro and words[0] == "SIZE":
                sizes[macro] = (float(words[1]), float(words[3]))
            elif macro and words[0] == "END" and len(words) > 1 and words[1] == macro:
                macro = None
    return sizes, classes


def unescape(name):
    return name.replace("\\", "")


class Def:
    def __init__(self, path):
        self.path = path
        self.units = None
        self.die = None
        self.rows = []
        self.components = {}
        self.blockages = []
        self.nets = {}
        self.layers = set()
        text = open(path).read()
        self._parse(text)

    def _section(self, text, name):
        match = re.search(rf"^{name}\s+\d+\s*;(.*?)^END\s+{name}", text, re.S | re.M)
        return match.group(1) if match else ""

    def _parse(self, text):
        units = re.search(r"^UNITS DISTANCE MICRONS (\d+)\s*;", text, re.M)
        if not units:
            raise FlowError(f"{self.path}: no UNITS line")
        self.units = float(units.group(1))
        die = re.search(r"^DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text, re.M)
        if not die:
            raise FlowError(f"{self.path}: no DIEAREA line")
        self.die = tuple(int(value) / self.units for value in die.groups())
        for row in re.finditer(r"^ROW\s+\S+\s+(\S+)\s+(-?\d+)\s+(-?\d+)\s+(\S+)\s+DO\s+(\d+)\s+BY\s+(\d+)\s+STEP\s+(\d+)\s+(\d+)", text, re.M):
            site, x, y, orient, count_x, count_y, step_x, step_y = row.groups()
            self.rows.append((site, int(x) / self.units, int(y) / self.units, int(count_x), int(count_y),
                              int(step_x) / self.units, int(step_y) / self.units))
        for entry in self._section(text, "COMPONENTS").split(";"):
            match = re.match(r"\s*-\s+(\S+)\s+(\S+)(.*)", entry, re.S)
            if not match:
                continue
            name, master, rest = match.groups()
            place = re.search(r"\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", rest)
            location = None
            if place:
                location = (int(place.group(2)) / self.units, int(place.group(3)) / self.units, place.group(4), place.group(1))
            self.components[unescape(name)] = (master, location)
        for entry in self._section(text, "BLOCKAGES").split(";"):
            match = re.search(r"-\s+PLACEMENT(.*?)RECT\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", entry, re.S)
            if not match:
                continue
            options = match.group(1)
            partial = re.search(r"\+\s+PARTIAL\s+(\S+)", options)
            box = tuple(int(value) / self.units for value in match.groups()[1:])
            self.blockages.append((box, float(partial.group(1)) if partial else None, "+ SOFT" in options))
        for entry in self._section(text, "NETS").split(";"):
            match = re.match(r"\s*-\s+(\S+)(.*)", entry, re.S)
            if not match:
                continue
            name, rest = match.groups()
            pins = [(unescape(inst), pin) for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", rest)]
            self.nets[unescape(name)] = pins

    def core(self):
        sites = [row for row in self.rows if row[0] != "pad_site"]
        if not sites:
            raise FlowError(f"{self.path}: no placement rows")
        heights = sorted({row[2] for row in sites})
        row_height = min(b - a for a, b in zip(heights, heights[1:])) if len(heights) > 1 else 0.0
        lx = min(row[1] for row in sites)
        ux = max(row[1] + row[3] * row[5] for row in sites)
        return lx, heights[0], ux, heights[-1] + row_height


def oriented_size(size, orient):
    width, height = size
    if orient in ("E", "W", "FE", "FW"):
        return height, width
    return width, height


def utilization(design, sizes, classes):
    lx, ly, ux, uy = design.core()
    cells = 0.0
    macros = 0.0
    for name, (master, location) in design.components.items():
        if master not in sizes:
            raise FlowError(f"{design.path}: {name} is a {master}, which no LEF describes")
        kind = classes.get(master, "")
        if kind in ("PAD", "COVER"):
            continue
        width, height = sizes[master]
        if kind == "BLOCK":
            macros += width * height
        else:
            cells += width * height
    return cells, macros, (ux - lx) * (uy - ly), (lx, ly, ux, uy)
