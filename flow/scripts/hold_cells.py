#!/usr/bin/env python3
import argparse
import collections
import re
import sys

OUTPUT_PINS = {"X", "Y", "Q", "Q_N", "GCLK", "p2c"}
PASS_CELLS = ("sg13g2_buf_", "sg13g2_dlygate", "sg13g2_inv_")
INSTANCE = re.compile(r"^\s*(\S+)\s+(\\\S+|\S+)\s+\((.*?)\);", re.S | re.M)
PIN = re.compile(r"\.(\w+)\(\s*(\{.*?\}|\\\S+\s|[^()\s]+)\s*\)", re.S)
NET = re.compile(r"\\\S+\s|[^\s{},]+")
PIN_CLASSES = {"D": "register data", "SCD": "scan data", "SCE": "scan enable", "RESET_B": "reset"}


def read_netlist(path):
    try:
        text = open(path).read()
    except OSError as error:
        sys.exit(f"hold cells: FAIL cannot read {path}: {error.strerror}")
    start = text.find(");", text.find("module "))
    if start < 0:
        sys.exit(f"hold cells: FAIL no module in {path}")
    cells = {}
    loads = collections.defaultdict(list)
    outputs = collections.defaultdict(list)
    for match in INSTANCE.finditer(text, start + 2):
        cell, name, body = match.group(1), match.group(2).strip().lstrip("\\"), match.group(3)
        if cell in ("input", "output", "wire", "inout", "assign"):
            continue
        cells[name] = cell
        for pin, nets in PIN.findall(body):
            for net in NET.findall(nets):
                net = net.strip()
                if pin in OUTPUT_PINS or (cell.startswith("RM_IHPSG13") and "DOUT" in pin):
                    outputs[name].append(net)
                else:
                    loads[net].append((name, pin))
    return cells, loads, outputs


def endpoint_class(cell, pin):
    if cell.startswith("RM_IHPSG13"):
        return "SRAM input"
    if cell.startswith(("sg13g2_sdf", "sg13g2_df", "sg13g2_dll", "sg13g2_dlh")):
        return PIN_CLASSES.get(pin, f"register {pin}")
    if cell.startswith("sg13g2_IOPad"):
        return "output pad"
    if cell.startswith("sg13g2_slgcp"):
        return "clock gate enable"
    return "logic"


def main():
    parser = argparse.ArgumentParser(description="hold cells of a routed netlist by the kind of pin they delay")
    parser.add_argument("netlist")
    parser.add_argument("--prefix", default="hold", help="name prefix of the repair's hold cells")
    args = parser.parse_args()

    cells, loads, outputs = read_netlist(args.netlist)
    holds = [name for name in cells if name.startswith(args.prefix)]
    if not holds:
        print(f"hold cells: FAIL no cell named {args.prefix}* in {args.netlist}")
        return 1

    # each hold cell is counted once, under the kinds of pin that its chain reaches
    counts = collections.Counter()
    unreached = 0
    for hold in holds:
        seen = {hold}
        stack = [hold]
        kinds = set()
        while stack:
            for net in outputs[stack.pop()]:
                for load, pin in loads[net]:
                    if cells[load].startswith(PASS_CELLS):
                        if load not in seen:
                            seen.add(load)
                            stack.append(load)
                    else:
                        kinds.add(endpoint_class(cells[load], pin))
        if not kinds:
            unreached += 1
        counts[" and ".join(sorted(kinds)) if len(kinds) < 3 else "three kinds or more"] += 1
    if unreached:
        print(f"hold cells: FAIL {unreached} hold cells reach no pin that this script can name")
        return 1

    print(f"{'hold cells':40} {len(holds):6d}")
    for kind, count in counts.most_common():
        print(f"{kind:40} {count:6d}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
