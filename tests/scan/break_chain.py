#!/usr/bin/env python3
import argparse
import re
import sys

from scan_chains import NetlistError, read_netlist, trace


def written(net):
    if re.fullmatch(r"[A-Za-z_]\w*", net):
        return net
    return "\\" + net + " "


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--top", default="mazzano")
    parser.add_argument("--chain", type=int, default=3)
    parser.add_argument("--position", type=int, default=100)
    parser.add_argument("--in-pads", required=True)
    parser.add_argument("--out-pads", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    try:
        cells, pins, loads = read_netlist(args.netlist, args.top)
        flops, _ = trace(cells, pins, loads, args.chain, args.in_pads % args.chain, args.out_pads % args.chain)
    except NetlistError as error:
        print(f"break chain: {error}")
        return 1
    if not 2 <= args.position < len(flops):
        print(f"break chain: position {args.position} is outside chain {args.chain} of {len(flops)} flops")
        return 1

    # the flop at the position takes its scan input from two flops back, so
    # that the one between drops out of the chain
    target = flops[args.position]
    source = pins[flops[args.position - 2]]["Q"]
    with open(args.netlist) as stream:
        text = stream.read()
    head = re.search(r"\s" + re.escape(written(target)) + r"\s*\(", text)
    if not head:
        print(f"break chain: {target} not found in the text")
        return 1
    end = text.index(";", head.end())
    body = text[head.end():end]
    pin = re.search(r"\.SCD\s*\(\s*(\\\S+\s|[^()]*?)\s*\)", body)
    if not pin:
        print(f"break chain: {target} has no SCD connection")
        return 1
    body = body[:pin.start()] + f".SCD({written(source)})" + body[pin.end():]
    with open(args.out, "w") as stream:
        stream.write(text[:head.end()] + body + text[end:])
    print(f"break chain: chain {args.chain} flop {args.position} ({target}) now shifts from flop {args.position - 2}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
