#!/usr/bin/env python3
import argparse
import re
import sys
from collections import defaultdict

PASS_THROUGH = re.compile(r"sg13g2_(buf|dlygate)\w*$")
INVERTER = re.compile(r"sg13g2_inv_\w+$")
SCAN_FLOP = re.compile(r"sg13g2_sdf\w+$")


class NetlistError(Exception):
    pass


def net_name(text):
    text = text.strip()
    if text.startswith("\\"):
        return text[1:].strip()
    return text


def read_netlist(path, top):
    try:
        with open(path) as stream:
            text = stream.read()
    except OSError as error:
        raise NetlistError(f"cannot read {path}: {error.strerror}")
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    text = re.sub(r"//[^\n]*", "", text)
    start = re.search(r"\bmodule\s+" + re.escape(top) + r"\b", text)
    if not start:
        raise NetlistError(f"{path} has no module {top}")
    end = text.find("endmodule", start.end())
    if end < 0:
        raise NetlistError(f"{path}: module {top} has no end")

    cells = {}
    pins = {}
    loads = defaultdict(list)
    statement = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_]\w*)\s*\((.*)\)\s*$", re.S)
    connection = re.compile(r"\.(\w+)\s*\(\s*((?:\\\S+\s)|[^(){},]*?)\s*\)")
    for body in text[start.end():end].split(";"):
        match = statement.match(body)
        if not match or match.group(1) in ("input", "output", "inout", "wire", "assign", "module"):
            continue
        instance = net_name(match.group(2))
        cells[instance] = match.group(1)
        pins[instance] = {}
        for pin, net in connection.findall(match.group(3)):
            net = net_name(net)
            if not net:
                continue
            pins[instance][pin] = net
            loads[net].append((instance, pin))
    if not cells:
        raise NetlistError(f"{path}: no instances in {top}")
    return cells, pins, loads


def read_report(path):
    lengths = {}
    line_format = re.compile(r"chain (\d+) length (\d+) in (\S+) out (\S+) first (.+) last (.+)$")
    try:
        with open(path) as stream:
            for number, line in enumerate(stream, 1):
                if not line.strip():
                    continue
                match = line_format.match(line.strip())
                if not match:
                    raise NetlistError(f"{path}:{number}: not a chain line: {line.strip()}")
                lengths[int(match.group(1))] = int(match.group(2))
    except OSError as error:
        raise NetlistError(f"cannot read {path}: {error.strerror}")
    return lengths


def output_net(cells, pins, instance):
    cell = cells[instance]
    for pin in ("X", "Y", "Q"):
        if pin in pins[instance]:
            return pins[instance][pin]
    raise NetlistError(f"{instance} ({cell}) has no output pin")


def next_flops(cells, pins, loads, net):
    found = []
    stack = [(net, 0)]
    seen = set()
    while stack:
        current, inversions = stack.pop()
        if current in seen:
            continue
        seen.add(current)
        for instance, pin in loads.get(current, []):
            cell = cells[instance]
            if pin == "SCD" and SCAN_FLOP.match(cell):
                found.append((instance, inversions))
            elif pin == "A" and PASS_THROUGH.match(cell):
                stack.append((output_net(cells, pins, instance), inversions))
            elif pin == "A" and INVERTER.match(cell):
                stack.append((output_net(cells, pins, instance), inversions + 1))
    return found


def reaches_pad(cells, pins, loads, net, pad):
    """Inversions on the way from the chain's last flop to its pad, or None."""
    stack = [(net, 0)]
    seen = set()
    while stack:
        current, inversions = stack.pop()
        if current in seen:
            continue
        seen.add(current)
        for instance, pin in loads.get(current, []):
            cell = cells[instance]
            if instance == pad and pin == "c2p":
                return inversions
            if (pin == "A1" and cell.startswith("sg13g2_mux2")) or (pin == "A" and PASS_THROUGH.match(cell)):
                stack.append((output_net(cells, pins, instance), inversions))
            elif pin == "A" and INVERTER.match(cell):
                stack.append((output_net(cells, pins, instance), inversions + 1))
    return None


def trace(cells, pins, loads, chain, in_pad, out_pad):
    for pad in (in_pad, out_pad):
        if pad not in cells:
            raise NetlistError(f"chain {chain}: pad {pad} is not in the netlist")
    net = pins[in_pad].get("p2c")
    if not net:
        raise NetlistError(f"chain {chain}: {in_pad} drives nothing")
    flops = []
    inversions = 0
    visited = set()
    while True:
        following = next_flops(cells, pins, loads, net)
        if not following:
            break
        if len(following) > 1:
            names = ", ".join(name for name, _ in following[:3])
            raise NetlistError(f"chain {chain}: after {len(flops)} flops the chain forks into {names}")
        flop, inverted = following[0]
        if flop in visited:
            raise NetlistError(f"chain {chain}: loops back to {flop}")
        visited.add(flop)
        flops.append(flop)
        inversions += inverted
        net = pins[flop].get("Q")
        if not net:
            raise NetlistError(f"chain {chain}: {flop} has no Q net")
    if not flops:
        raise NetlistError(f"chain {chain}: {in_pad} reaches no scan flop")
    tail = reaches_pad(cells, pins, loads, net, out_pad)
    if tail is None:
        raise NetlistError(f"chain {chain}: ends at {flops[-1]} after {len(flops)} flops without reaching {out_pad}")
    return flops, inversions + tail


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--report", required=True, help="the flow's chain report")
    parser.add_argument("--top", default="mazzano")
    parser.add_argument("--chains", type=int, required=True)
    parser.add_argument("--in-pads", required=True, help="printf pattern, e.g. u_pad_smp_i_%%d")
    parser.add_argument("--out-pads", required=True)
    parser.add_argument("--plusargs", required=True, help="simulator argument file to write")
    args = parser.parse_args()

    try:
        expected = read_report(args.report)
        cells, pins, loads = read_netlist(args.netlist, args.top)
    except NetlistError as error:
        print(f"scan chains: FAIL {error}")
        return 1

    if sorted(expected) != list(range(args.chains)):
        print(f"scan chains: FAIL the report lists chains {sorted(expected)}, not 0 to {args.chains - 1}")
        return 1

    # the simulation runs on the report's lengths even where the trace fails,
    # so that a broken chain shows in both
    with open(args.plusargs, "w") as stream:
        for chain in range(args.chains):
            stream.write(f"+length{chain}={expected[chain]}\n")

    failures = 0
    scanned = sum(1 for cell in cells.values() if SCAN_FLOP.match(cell))
    stitched = 0
    for chain in range(args.chains):
        try:
            flops, inversions = trace(cells, pins, loads, chain, args.in_pads % chain, args.out_pads % chain)
        except NetlistError as error:
            print(f"scan chains: {error}")
            failures += 1
            continue
        stitched += len(flops)
        verdict = "ok"
        if len(flops) != expected[chain]:
            verdict = f"MISMATCH, the report gives {expected[chain]}"
            failures += 1
        elif inversions % 2:
            verdict = "INVERTED"
            failures += 1
        print(f"scan chains: chain {chain} length {len(flops)} {verdict} (first {flops[0]}, last {flops[-1]})")

    if failures == 0 and stitched != scanned:
        print(f"scan chains: {scanned - stitched} of {scanned} scan flops are on no chain")
        failures += 1
    print(f"scan chains: {'PASS' if failures == 0 else 'FAIL'} {args.chains} chains, {stitched} of {scanned} scan flops")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
