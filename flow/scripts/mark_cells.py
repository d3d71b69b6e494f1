"""Rings drawn on a layout picture around the cells of a change list.

The picture's die outline is found from its middle row and column, so the
rings land on the cells whatever margin the picture has."""
import argparse
import re
import subprocess
import sys


def die_edges(png, size):
    """First and last non-black pixel of the middle row and of the middle column."""
    def edges(crop, axis):
        text = subprocess.run(["convert", png, "-crop", crop, "txt:-"], check=True, capture_output=True, text=True).stdout
        found = [int(re.match(r"(\d+),(\d+):", line).groups()[axis]) for line in text.splitlines()[1:]
                 if "#000000" not in line]
        if not found:
            raise SystemExit(f"mark_cells: no die outline found in {png}")
        return found[0], found[-1]
    width, height = size
    left, right = edges(f"{width}x1+0+{height // 2}", 0)
    top, bottom = edges(f"1x{height}+{width // 2}+0", 1)
    return left, right, top, bottom


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--png", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--changes", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--radius", type=int, default=24)
    args = parser.parse_args()

    added = set()
    for line in open(args.changes):
        words = line.split()
        if len(words) >= 3 and words[0] == "added" and not words[2].startswith("sg13g2_fill_"):
            added.add(words[1].replace("\\", ""))

    units = die = None
    places = {}
    for line in open(args.def_file):
        if line.startswith("UNITS DISTANCE MICRONS"):
            units = int(line.split()[3])
        elif line.startswith("DIEAREA"):
            numbers = [int(word) for word in re.findall(r"-?\d+", line)]
            die = numbers
        match = re.match(r"\s*- (\S+) (\S+) .*PLACED \( (-?\d+) (-?\d+) \)", line)
        if match and match.group(1).replace("\\", "") in added:
            places[match.group(1).replace("\\", "")] = (int(match.group(3)), int(match.group(4)))
    missing = added - set(places)
    if units is None or die is None or missing:
        raise SystemExit(f"mark_cells: the layout lacks {len(missing)} of the cells, or its units or die")

    size = [int(word) for word in subprocess.run(["identify", "-format", "%w %h", args.png], check=True,
                                                 capture_output=True, text=True).stdout.split()]
    left, right, top, bottom = die_edges(args.png, size)
    scale_x = (right - left) / (die[2] - die[0])
    scale_y = (bottom - top) / (die[3] - die[1])
    draw = []
    for x, y in places.values():
        px = left + (x - die[0]) * scale_x
        py = bottom - (y - die[1]) * scale_y
        draw.append(f"circle {px:.0f},{py:.0f} {px + args.radius:.0f},{py:.0f}")
    subprocess.run(["convert", args.png, "-fill", "none", "-stroke", "#00ffff", "-strokewidth", "6",
                    "-draw", " ".join(draw), args.out], check=True)
    print(f"mark_cells: {len(places)} cells marked")


if __name__ == "__main__":
    sys.exit(main())
