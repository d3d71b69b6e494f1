#!/usr/bin/env python3
"""Write a run-time copy of the standard-cell models in which every flop and
latch has a clock-to-output delay."""
import argparse
import re
import sys

STORAGE = re.compile(r"^(\s*)(ihp_(?:dff|latch)\w*)\s*\(", re.MULTILINE)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("models", help="the kit's standard-cell Verilog models")
    parser.add_argument("--delay", default="0.1", help="clock-to-output delay in ns")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    with open(args.models) as source:
        text = source.read()
    # every storage primitive gets a small delay, because with zero-delay models a register behind
    # more clock-tree buffers than its neighbour samples the neighbour's new value in the same clock
    text, count = STORAGE.subn(lambda m: f"{m.group(1)}{m.group(2)} #({args.delay}) (", text)
    modules = len(re.findall(r"^module\s", text, re.MULTILINE))
    if count == 0 or modules == 0:
        print(f"delay_cells: no flop or latch found in {args.models}")
        return 1
    with open(args.out, "w") as out:
        out.write(text)
    print(f"delay_cells: {count} storage primitives in {modules} modules delayed by {args.delay} ns")
    return 0


if __name__ == "__main__":
    sys.exit(main())
