#!/usr/bin/env python3
"""Copy a SPEF without the bond pads on the nets of the chip's ports,
optionally with its capacitance unit scaled."""
import argparse
import re
import sys


# for the hand-off a port net keeps only its pins, joined by zero-ohm links, because its pad
# cell's pin abuts the bond pad and all that the extraction gave it is bond pad metal
def reduce_to_pins(name, lines):
    """Return the section of a port net reduced to its pins, and its old
    total capacitance."""
    total = float(lines[0].split()[2])
    pins = set()
    links = []
    part = None
    for line in lines[1:]:
        fields = line.split()
        if not fields:
            continue
        if fields[0] in ("*CONN", "*CAP", "*RES", "*END"):
            part = fields[0]
            continue
        if part == "*CONN" and fields[0] in ("*P", "*I"):
            pins.add(fields[1])
        elif part == "*CAP":
            if len(fields) != 3:
                raise ValueError(f"port net {name} has a coupling: {line.strip()}")
            if fields[1] not in pins:
                raise ValueError(f"port net {name} has wire at node {fields[1]}")
        elif part == "*RES":
            if len(fields) != 4 or fields[1] not in pins or fields[2] not in pins:
                raise ValueError(f"port net {name} has wire in {line.strip()}")
            links.append((fields[1], fields[2]))
        else:
            raise ValueError(f"port net {name}: unexpected line {line.strip()}")
    if not pins:
        raise ValueError(f"port net {name} has no connections")
    out = [f"{lines[0].split()[0]} {lines[0].split()[1]} 0\n", "*CONN\n"]
    out += [line for line in lines if line.split()[:1] in (["*P"], ["*I"])]
    if links:
        out.append("*RES\n")
        out += [f"{index} {first} {second} 0\n" for index, (first, second) in enumerate(links, 1)]
    out.append("*END\n")
    return out, total


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("spef")
    parser.add_argument("--out", required=True)
    parser.add_argument("--cap-scale", type=float, default=1.0)
    parser.add_argument("--port-nets", choices=("drop", "pins"), default="drop")
    args = parser.parse_args()

    names = {}
    ports = set()
    dropped = 0
    reduced = 0
    removed_cap = 0.0
    kept = 0
    section = None
    held = []
    cap_unit = "PF"
    try:
        with open(args.spef) as source, open(args.out, "w") as out:
            for line in source:
                if section is None:
                    if line.startswith("*C_UNIT"):
                        cap_unit = line.split()[2]
                    if line.startswith("*C_UNIT") and args.cap_scale != 1.0:
                        fields = line.split()
                        line = f"*C_UNIT {float(fields[1]) * args.cap_scale:g} {fields[2]}\n"
                    match = re.match(r"^(\*\d+)\s+(\S+)$", line.strip())
                    if match:
                        names[match.group(1)] = match.group(2)
                    if line.startswith("*PORTS"):
                        section = "ports"
                        out.write(line)
                        continue
                if section == "ports":
                    fields = line.split()
                    if len(fields) >= 2 and fields[1] in ("I", "O", "B"):
                        ports.add(names.get(fields[0], fields[0]))
                        out.write(line)
                        continue
                    section = "nets"
                if line.startswith("*D_NET"):
                    net = line.split()[1]
                    net = names.get(net, net)
                    section = "port" if net in ports else "nets"
                    if section == "nets":
                        kept += 1
                    held = []
                if section != "port":
                    out.write(line)
                    continue
                held.append(line)
                if line.startswith("*END"):
                    section = "nets"
                    # left out, a port net keeps the timer's own estimate, because the extraction counts its
                    # bond pad as wire (1.6 to 1.8 pF a net), which the timer would add to the board's load
                    if args.port_nets == "drop":
                        dropped += 1
                        continue
                    lines, total = reduce_to_pins(net, held)
                    out.writelines(lines)
                    removed_cap += total
                    reduced += 1
    except (OSError, ValueError, IndexError) as error:
        print(f"spef_drop_nets: {error}")
        return 1
    if section == "port":
        print(f"spef_drop_nets: {args.spef} ends inside the net {net}")
        return 1
    if not ports or kept == 0:
        print(f"spef_drop_nets: no ports or no nets found in {args.spef}")
        return 1
    if args.port_nets == "drop":
        print(f"spef_drop_nets: {dropped} port nets left out, {kept} nets kept, capacitance times {args.cap_scale:g}")
    else:
        print(f"spef_drop_nets: {reduced} port nets reduced to their pins ({removed_cap:.4g} {cap_unit} "
              f"taken off), {kept} nets kept, capacitance times {args.cap_scale:g}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
