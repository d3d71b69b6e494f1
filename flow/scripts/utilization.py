#!/usr/bin/env python3
import argparse
import math
import sys

from flowdata import Def, FlowError, read_lef_sizes, read_settings, utilization


def main():
    parser = argparse.ArgumentParser(description="cell and macro utilization of a placed DEF")
    parser.add_argument("def_file")
    parser.add_argument("--settings", default="flow/settings.mk")
    args = parser.parse_args()
    try:
        settings = read_settings(args.settings)
        lefs = [settings["TECH_LEF"], settings["SC_LEF"], settings["IO_LEF"], settings["BONDPAD_LEF"]]
        sizes, classes = read_lef_sizes(lefs + settings["MACRO_LEFS"].split())
        cells, macros, core_area, box = utilization(Def(args.def_file), sizes, classes)
    except (FlowError, OSError, KeyError) as error:
        print(f"utilization: cannot measure: {error}")
        return 1
    target = float(settings["CORE_UTILIZATION"])
    used = 100.0 * (cells + macros) / core_area
    side = math.sqrt((cells + macros) / (target / 100.0))
    grid = float(settings["SITE_GRID"])
    print(f"core {box[2] - box[0]:.2f} x {box[3] - box[1]:.2f} um, {core_area:.0f} um2")
    print(f"standard cells {cells:.0f} um2, macros {macros:.0f} um2")
    print(f"utilization {used:.2f}% against {target:.0f}%")
    print(f"core side for {target:.0f}%: {side:.1f} um, {round(side / grid) * grid:.2f} um on the {grid} um grid")
    return 0


if __name__ == "__main__":
    sys.exit(main())
