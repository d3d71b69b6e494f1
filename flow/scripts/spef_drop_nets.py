#!/usr/bin/env python3
"""Copy a SPEF without the nets of the chip's ports, optionally with its
capacitance unit scaled.

The router's extraction counts each pad net's bond pad as wire, 1.6 to 1.8 pF
a net, which the timer would then add to the board's load. Without their
section in the file, those nets keep the timer's own estimate.
"""
import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("spef")
    parser.add_argument("--out", required=True)
    parser.add_argument("--cap-scale", type=float, default=1.0)
    args = parser.parse_args()

    names = {}
    ports = set()
    dropped = 0
    kept = 0
    section = None
    try:
        with open(args.spef) as source, open(args.out, "w") as out:
            for line in source:
                if section is None:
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
                    section = "drop" if net in ports else "nets"
                    if section == "drop":
                        dropped += 1
                    else:
                        kept += 1
                if section != "drop":
                    out.write(line)
                elif line.startswith("*END"):
                    section = "nets"
    except OSError as error:
        print(f"spef_drop_nets: {error}")
        return 1
    if not ports or kept == 0:
        print(f"spef_drop_nets: no ports or no nets found in {args.spef}")
        return 1
    print(f"spef_drop_nets: {dropped} port nets left out, {kept} nets kept, capacitance times {args.cap_scale:g}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
