#!/usr/bin/env python3
"""Check the hand-off views of the routed chip against its layout."""
import argparse
import re
import sys
from pathlib import Path

CAP_UNITS = {"FF": 1e-3, "PF": 1.0, "NF": 1e3, "UF": 1e6}


def read_spef_ports(path):
    """Connections and capacitance (pF) of every port net of a SPEF."""
    names = {}
    ports = []
    nets = {}
    scale = 1.0
    section = None
    net = None
    with open(path) as source:
        for line in source:
            fields = line.split()
            if not fields:
                continue
            if section is None:
                if fields[0] == "*C_UNIT":
                    scale = float(fields[1]) * CAP_UNITS[fields[2].upper()]
                elif fields[0] == "*PORTS":
                    section = "ports"
                elif len(fields) == 2 and re.fullmatch(r"\*\d+", fields[0]):
                    names[fields[0]] = fields[1]
                continue
            if section == "ports" and len(fields) >= 2 and fields[1] in ("I", "O", "B"):
                ports.append(names.get(fields[0], fields[0]))
                continue
            if section == "ports":
                section = "nets"
                ports_set = set(ports)
            if fields[0] == "*D_NET":
                name = names.get(fields[1], fields[1])
                net = None
                if name in ports_set:
                    net = nets[name] = {"total": float(fields[2]) * scale, "cap": 0.0, "pins": set()}
                part = None
                continue
            if net is None:
                continue
            if fields[0] in ("*CONN", "*CAP", "*RES", "*END"):
                part = fields[0]
            elif part == "*CONN" and fields[0] in ("*P", "*I"):
                pin = fields[1]
                if fields[0] == "*I":
                    instance, _, terminal = pin.rpartition(":")
                    pin = f"{names.get(instance, instance)}:{terminal}"
                net["pins"].add(pin)
            elif part == "*CAP":
                net["cap"] += float(fields[-1]) * scale
    if not ports:
        raise ValueError(f"{path}: no *PORTS section")
    return ports, nets


def check_spef(args, faults):
    """Returns the chip's ports."""
    ports, routed = read_spef_ports(args.routed_spef)
    handoff_ports, handoff = read_spef_ports(args.spef)
    if sorted(ports) != sorted(handoff_ports):
        faults.append(f"spef: ports differ from the router's extraction ({len(handoff_ports)} for {len(ports)})")
    largest = 0.0
    for port in ports:
        if port not in routed:
            continue
        if port not in handoff:
            faults.append(f"spef: port net {port} is missing")
            continue
        if handoff[port]["pins"] != routed[port]["pins"]:
            faults.append(f"spef: port net {port} lost connections: {sorted(routed[port]['pins'] - handoff[port]['pins'])}")
        cap = max(handoff[port]["total"], handoff[port]["cap"])
        largest = max(largest, cap)
        if cap > args.max_port_cap:
            faults.append(f"spef: port net {port} carries {cap * 1e3:.1f} fF (limit {args.max_port_cap * 1e3:.1f} fF)")
    before = [routed[port]["total"] for port in ports if port in routed]
    print(f"spef: {len(handoff)} of {len(ports)} port nets, at most {largest * 1e3:.2f} fF each; "
          f"the router's extraction gives them {min(before):.3f} to {max(before):.3f} pF")
    for port in args.show_nets:
        if port in routed and port in handoff:
            print(f"spef: {port}: {routed[port]['total']:.3f} pF before, {handoff[port]['total'] * 1e3:.2f} fF after, "
                  f"pins {' '.join(sorted(handoff[port]['pins']))}")
    if not handoff:
        faults.append("spef: no port net found")
    return ports


def read_def(path, bond_pad):
    """Die, ports, bond pad boxes (nm) and the bond pads of every net."""
    units = 1000
    die = None
    ports = []
    pads = {}
    pads_of_net = {}
    section = None
    net = None
    with open(path) as source:
        for line in source:
            fields = line.split()
            if not fields:
                continue
            if fields[0] == "UNITS":
                units = int(fields[3])
            elif fields[0] == "DIEAREA":
                numbers = [int(value) for value in re.findall(r"-?\d+", line)]
                die = (numbers[2] - numbers[0], numbers[3] - numbers[1])
            elif fields[0] in ("COMPONENTS", "PINS", "SPECIALNETS", "NETS"):
                section = fields[0]
                net = None
            elif fields[0] == "END":
                section = None
            elif section == "COMPONENTS" and fields[0] == "-" and fields[2] == bond_pad:
                match = re.search(r"\+\s+(?:FIXED|PLACED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)
                pads[fields[1]] = (int(match.group(1)), int(match.group(2)))
            elif section == "PINS" and fields[0] == "-":
                ports.append(fields[1])
            elif section in ("NETS", "SPECIALNETS"):
                # connections come first, up to the first option or the end
                if fields[0] == "-":
                    net = fields[1]
                elif net is None or fields[0].startswith("+"):
                    net = None
                    continue
                connections = re.split(r"[+;]", line)[0]
                for instance, _ in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", connections):
                    if instance in pads:
                        pads_of_net.setdefault(net, set()).add(instance)
                if "+" in line or ";" in line:
                    net = None
    if die is None:
        raise ValueError(f"{path}: no DIEAREA")
    return units, die, ports, pads, pads_of_net


def read_lef(path, design):
    size = None
    pins = {}
    macro = False
    pin = None
    with open(path) as source:
        for line in source:
            fields = line.replace(";", " ").split()
            if not fields:
                continue
            if fields[0] == "MACRO":
                macro = fields[1] == design
            elif not macro:
                continue
            elif fields[0] == "SIZE":
                size = (float(fields[1]), float(fields[3]))
            elif fields[0] == "PIN":
                pin = fields[1]
                pins[pin] = []
            elif fields[0] == "END" and len(fields) > 1 and fields[1] == pin:
                pin = None
            elif fields[0] == "RECT" and pin is not None:
                pins[pin].append(tuple(float(value) for value in fields[1:5]))
    if size is None:
        raise ValueError(f"{path}: no macro {design} with a SIZE")
    return size, pins


def check_lef(args, faults):
    units, die, ports, pads, pads_of_net = read_def(args.def_file, args.bond_pad)
    size, pins = read_lef(args.lef, args.design)
    side = round(args.bond_pad_size * units)
    if (round(size[0] * units), round(size[1] * units)) != die:
        faults.append(f"lef: size {size[0]} by {size[1]} um is not the die's {die[0] / units} by {die[1] / units} um")
    if sorted(pins) != sorted(ports):
        faults.append(f"lef: pins {sorted(set(pins) ^ set(ports))} differ from the layout's ports")
    on_pads = 0
    for name, rects in sorted(pins.items()):
        shapes = {tuple(round(value * units) for value in rect) for rect in rects}
        expected = {(x, y, x + side, y + side) for x, y in (pads[pad] for pad in pads_of_net.get(name, ()))}
        if not expected:
            faults.append(f"lef: pin {name} has no bond pad in the layout")
        elif shapes != expected:
            moved = [tuple(value / units for value in shape) for shape in sorted(shapes - expected)[:2]]
            faults.append(f"lef: pin {name} is not on its bond pads: {moved}")
        else:
            on_pads += len(shapes)
    print(f"lef: {size[0]} by {size[1]} um, {len(pins)} pins with {on_pads} shapes, each on a bond pad of its net")


def liberty_tokens(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S).replace("\\\n", " ")
    return re.findall(r'"[^"]*"|[(){}:;,]|[^\s(){}:;,"]+', text)


def parse_liberty(text):
    """Groups as (kind, arguments, attributes, subgroups)."""
    tokens = liberty_tokens(text)
    position = 0

    def group(kind, arguments):
        nonlocal position
        attributes = {}
        groups = []
        while tokens[position] != "}":
            name = tokens[position]
            position += 1
            if tokens[position] == ":":
                attributes[name] = tokens[position + 1].strip('"')
                position += 2
                if tokens[position] == ";":
                    position += 1
            elif tokens[position] == "(":
                values = []
                position += 1
                while tokens[position] != ")":
                    if tokens[position] != ",":
                        values.append(tokens[position].strip('"'))
                    position += 1
                position += 1
                if tokens[position] == "{":
                    position += 1
                    groups.append(group(name, values))
                else:
                    attributes[name] = values
                    if tokens[position] == ";":
                        position += 1
            else:
                raise ValueError(f"unexpected token {tokens[position]!r} in {kind}")
        position += 1
        return (kind, arguments, attributes, groups)

    if tokens[0] != "library" or tokens[1] != "(":
        raise ValueError("no library group")
    position = tokens.index("{") + 1
    return group("library", tokens[2:tokens.index(")")])


def numbers(values):
    return [[float(value) for value in row.split(",")] for row in values]


def interpolate(axis, point):
    if len(axis) == 1:
        return 0, 0, 0.0
    index = 0
    while index < len(axis) - 2 and point > axis[index + 1]:
        index += 1
    return index, index + 1, (point - axis[index]) / (axis[index + 1] - axis[index])


def table_value(library, table, load):
    """Table value at zero input slew and the given load."""
    template = next((group for group in library[3] if group[0] == "lu_table_template" and group[1] == table[1]), None)
    variables = [] if template is None else [template[2].get("variable_1"), template[2].get("variable_2")]
    indexes = []
    for number in (1, 2):
        source = table[2].get(f"index_{number}") or (template[2].get(f"index_{number}") if template else None)
        if source:
            indexes.append(numbers(source)[0])
    values = numbers(table[2]["values"])
    if table[1] == ["scalar"]:
        return values[0][0]
    points = [load if variable == "total_output_net_capacitance" else 0.0 for variable in variables[:len(indexes)]]
    if len(indexes) == 1:
        low, high, share = interpolate(indexes[0], points[0])
        row = values[0]
        return row[low] + share * (row[high] - row[low])
    low1, high1, share1 = interpolate(indexes[0], points[0])
    low2, high2, share2 = interpolate(indexes[1], points[1])
    first = values[low1][low2] + share2 * (values[low1][high2] - values[low1][low2])
    second = values[high1][low2] + share2 * (values[high1][high2] - values[high1][low2])
    return first + share1 * (second - first)


def clock_to_output(path, design, load):
    library = parse_liberty(Path(path).read_text())
    cell = next((group for group in library[3] if group[0] == "cell" and group[1] == [design]), None)
    if cell is None:
        raise ValueError(f"{path}: no cell {design}")
    pins = {}
    arcs = {}
    members = [group for bus in cell[3] if bus[0] == "bus" for group in bus[3]]
    for pin in cell[3] + members:
        if pin[0] != "pin":
            continue
        pins[pin[1][0]] = pin[2].get("direction")
        for timing in pin[3]:
            attributes = timing[2]
            edge = attributes.get("timing_type")
            if timing[0] != "timing" or edge not in ("rising_edge", "falling_edge") or "sdf_cond" in attributes:
                continue
            delays = [table_value(library, table, load) for table in timing[3] if table[0] in ("cell_rise", "cell_fall")]
            if delays:
                arcs[(attributes["related_pin"], pin[1][0], edge.split("_")[0])] = max(delays)
    return pins, arcs


def check_liberty(args, ports, faults):
    corners = dict(item.split("=", 1) for item in args.liberty)
    order = ["fast", "typ", "slow"]
    if sorted(corners) != sorted(order):
        raise ValueError(f"--liberty needs the corners {order}")
    models = {corner: clock_to_output(corners[corner], args.design, args.load) for corner in order}
    for corner, (pins, _) in models.items():
        if sorted(pins) != sorted(ports):
            faults.append(f"liberty: the {corner} model's pins {sorted(set(pins) ^ set(ports))[:4]} differ from the ports")
    arcs = sorted(set.intersection(*(set(model[1]) for model in models.values())))
    if not arcs:
        faults.append("liberty: no clock-to-output arc in every corner")
    for arc in sorted(set.union(*(set(model[1]) for model in models.values())) - set(arcs)):
        faults.append(f"liberty: arc {arc[0]} ({arc[2]}) to {arc[1]} is not in every corner")
    for arc in arcs:
        delays = [models[corner][1][arc] for corner in order]
        if not delays[0] < delays[1] < delays[2]:
            faults.append(f"liberty: {arc[0]} ({arc[2]}) to {arc[1]} at {args.load:g} pF is not fast < typ < slow: "
                          + ", ".join(f"{delay:.3f}" for delay in delays))
    print(f"liberty: {len(arcs)} clock-to-output arcs in every corner; late delay at {args.load:g} pF, fast, typ, slow (ns):")
    for arc in arcs:
        if arc[1] in args.show_ports:
            print(f"liberty:   {arc[0]} ({arc[2]}) to {arc[1]}: " + ", ".join(f"{models[corner][1][arc]:.3f}" for corner in order))


def check_sdc(args, faults):
    for item in args.sdc:
        mode, path = item.split("=", 1)
        text = Path(path).read_text()
        clocks = re.findall(r"^create_(?:generated_)?clock\s+-name\s+(\S+)", text, flags=re.M)
        propagated = set(re.findall(r"^set_propagated_clock\s+\[get_clocks\s+\{(\S+)\}\]", text, flags=re.M))
        if not clocks:
            faults.append(f"sdc: {mode} creates no clock")
        for clock in clocks:
            if clock not in propagated:
                faults.append(f"sdc: {mode} leaves clock {clock} ideal")
        print(f"sdc: {mode}, {len(clocks)} clocks, {len(propagated & set(clocks))} propagated")
    if args.model_sdc:
        drives = len(re.findall(r"^set_driving_cell", Path(args.model_sdc).read_text(), flags=re.M))
        if drives:
            faults.append(f"sdc: the model's SDC still has {drives} set_driving_cell lines")


def check_logs(args, faults):
    for path in args.session_log:
        lines = Path(path).read_text(errors="replace").splitlines()
        if "read-back: begin" not in lines or "read-back: end" not in lines:
            faults.append(f"read-back: {path} did not run to its end")
            continue
        judged = lines[lines.index("read-back: begin"):lines.index("read-back: end")]
        messages = [line for line in judged if re.match(r"^\[?(WARNING|ERROR|Warning|Error)\b", line)]
        for line in messages[:5]:
            faults.append(f"read-back: {Path(path).name}: {line.strip()}")
        print(f"read-back: {Path(path).name}, {len(messages)} warnings or errors")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--design", required=True)
    parser.add_argument("--spef")
    parser.add_argument("--routed-spef")
    parser.add_argument("--max-port-cap", type=float, default=0.005, help="pF")
    parser.add_argument("--show-nets", nargs="*", default=[])
    parser.add_argument("--lef")
    parser.add_argument("--def", dest="def_file")
    parser.add_argument("--bond-pad")
    parser.add_argument("--bond-pad-size", type=float)
    parser.add_argument("--liberty", nargs="*", default=[], help="CORNER=FILE for fast, typ and slow")
    parser.add_argument("--load", type=float, default=10.0, help="pF")
    parser.add_argument("--show-ports", nargs="*", default=[])
    parser.add_argument("--sdc", nargs="*", default=[], help="MODE=FILE")
    parser.add_argument("--model-sdc")
    parser.add_argument("--session-log", nargs="*", default=[])
    args = parser.parse_args()

    faults = []
    checks = 0
    try:
        ports = []
        if args.spef:
            ports = check_spef(args, faults)
            checks += 1
        if args.lef:
            check_lef(args, faults)
            checks += 1
        if args.liberty:
            if not ports:
                ports = read_spef_ports(args.routed_spef)[0]
            check_liberty(args, ports, faults)
            checks += 1
        if args.sdc or args.model_sdc:
            check_sdc(args, faults)
            checks += 1
        if args.session_log:
            check_logs(args, faults)
            checks += 1
    except (OSError, ValueError, KeyError, IndexError, TypeError, AttributeError) as error:
        faults.append(f"cannot check: {error}")
    if checks == 0:
        faults.append("nothing to check")
    for fault in faults:
        print(f"views: fault: {fault}")
    print(f"views: {'FAIL' if faults else 'PASS'}")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
