#!/usr/bin/env python3
import argparse
import collections
import csv
import re
import sys

OUTPUT_PINS = {"X", "Y", "Q", "Q_N", "GCLK", "p2c", "pad"}
CLOCK_PINS = {"CLK", "A_CLK", "B_CLK"}
PASS_CELLS = ("sg13g2_buf_", "sg13g2_inv_", "sg13g2_dlygate", "sg13g2_clkbuf", "sg13g2_clkinv")
GATE_CELLS = ("sg13g2_slgcp", "sg13g2_lgcp")
INSTANCE = re.compile(r"^\s*(\S+)\s+(\\\S+|\S+)\s+\((.*?)\);", re.S | re.M)
CONNECTION = re.compile(r"\.(\w+)\(\s*(\\\S+\s|[^()\s]+(?:\[\d+\])?)\s*\)")


class CheckError(Exception):
    pass


def read_netlist(path):
    try:
        text = open(path).read()
    except OSError as error:
        raise CheckError(f"cannot read the netlist {path}: {error.strerror}")
    start = text.find(");", text.find("module "))
    cells = {}
    pins = {}
    driver = {}
    for match in INSTANCE.finditer(text, start + 2):
        cell, name, body = match.group(1), match.group(2).strip(), match.group(3)
        if cell in ("input", "output", "wire", "inout", "assign", "endmodule"):
            continue
        name = name.lstrip("\\")
        connections = {pin: net.strip() for pin, net in CONNECTION.findall(body)}
        cells[name] = cell
        pins[name] = connections
        for pin, net in connections.items():
            if pin in OUTPUT_PINS or (cell.startswith("RM_IHPSG13") and "DOUT" in pin):
                driver.setdefault(net, (name, pin))
    if not cells:
        raise CheckError(f"no cell instances in {path}")
    return cells, pins, driver


def read_power(path):
    power = {}
    try:
        with open(path) as stream:
            for row in csv.DictReader(stream, delimiter="\t"):
                power[row["instance"]] = (float(row["internal_w"]), float(row["switching_w"]),
                                          float(row["leakage_w"]), float(row["total_w"]))
    except (OSError, KeyError, ValueError) as error:
        raise CheckError(f"cannot read the per-instance power {path}: {error}")
    if not power:
        raise CheckError(f"no instances in {path}")
    return power


def is_register(cell):
    return cell.startswith(("sg13g2_sdf", "sg13g2_df", "sg13g2_dll", "sg13g2_dlh"))


def trace(net, cells, pins, driver):
    # walk from a clock pin's net back through buffers and inverters
    path = []
    while net in driver:
        name, pin = driver[net]
        cell = cells[name]
        if cell.startswith(PASS_CELLS):
            path.append(name)
            net = pins[name].get("A")
            if net is None:
                break
            continue
        return path, name
    return path, None


def main():
    parser = argparse.ArgumentParser(description="standard-cell power by part of the clock structure")
    parser.add_argument("--netlist", required=True, help="flat netlist that the power run read")
    parser.add_argument("--power", action="append", required=True, metavar="LABEL=TSV",
                        help="per-instance power of a run, as label=instances.tsv")
    parser.add_argument("--gates", type=int, default=15, help="open clock gates to list")
    args = parser.parse_args()

    try:
        cells, pins, driver = read_netlist(args.netlist)
        runs = []
        for item in args.power:
            label, _, path = item.partition("=")
            if not path:
                raise CheckError(f"--power {item} is not label=path")
            runs.append((label, read_power(path)))
        for label, power in runs:
            missing = [name for name in cells if name not in power]
            if missing:
                raise CheckError(f"{len(missing)} netlist instances have no power in run {label}, e.g. {missing[0]}")
    except CheckError as error:
        print(f"idle breakdown: FAIL {error}")
        return 1

    part = {}
    gate_of = {}
    tree_below = collections.Counter()
    for name, cell in cells.items():
        if is_register(cell) or cell.startswith("RM_IHPSG13"):
            for pin in CLOCK_PINS & pins[name].keys():
                path, source = trace(pins[name][pin], cells, pins, driver)
                gated = source is not None and cells[source].startswith(GATE_CELLS)
                label = "below the gates" if gated else "ungated branches"
                for buffer in path:
                    if part.get(buffer) != "above the gates":
                        part[buffer] = label
                if cell.startswith("RM_IHPSG13"):
                    part[name] = "SRAM macros"
                else:
                    part[name] = "gated registers" if gated else "ungated registers"
                if gated:
                    gate_of[name] = source
                    tree_below[source] += len(path)
        elif cell.startswith(GATE_CELLS):
            part[name] = "clock gates"
            path, source = trace(pins[name]["CLK"], cells, pins, driver)
            for buffer in path:
                part[buffer] = "above the gates"
    for name, cell in cells.items():
        if name in part:
            continue
        if cell.startswith("sg13g2_IOPad") or cell.startswith(("sg13g2_Corner", "sg13g2_Filler", "bondpad")):
            part[name] = "pads"
        else:
            part[name] = "other logic"

    order = ["above the gates", "clock gates", "below the gates", "gated registers", "ungated branches",
             "ungated registers", "other logic", "SRAM macros", "pads"]
    counts = collections.Counter(part.values())
    header = f"{'part':20} {'cells':>7}"
    for label, _ in runs:
        header += f" {label + ' mW':>14} {'leak uW':>8}"
    print(header)
    for name in order:
        line = f"{name:20} {counts[name]:7d}"
        for label, power in runs:
            total = sum(power[instance][3] for instance, value in part.items() if value == name)
            leakage = sum(power[instance][2] for instance, value in part.items() if value == name)
            line += f" {total * 1e3:14.4f} {leakage * 1e6:8.2f}"
        print(line)
    line = f"{'standard cells':20} {sum(counts[name] for name in order[:7]):7d}"
    for label, power in runs:
        total = sum(power[instance][3] for instance, value in part.items() if value in order[:7])
        leakage = sum(power[instance][2] for instance, value in part.items() if value in order[:7])
        line += f" {total * 1e3:14.4f} {leakage * 1e6:8.2f}"
    print(line)

    # clock gates whose registers draw clock power in each run
    registers = collections.defaultdict(list)
    for name, gate in gate_of.items():
        registers[gate].append(name)
    for label, power in runs:
        print(f"\nclock gates by register power, run {label}")
        print(f"{'gate':60} {'registers':>9} {'mW':>8}")
        ranked = sorted(registers, key=lambda gate: -sum(power[name][3] for name in registers[gate]))
        for gate in ranked[:args.gates]:
            total = sum(power[name][3] for name in registers[gate])
            print(f"{gate:60} {len(registers[gate]):9d} {total * 1e3:8.4f}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
