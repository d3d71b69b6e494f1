#!/usr/bin/env python3
import argparse
import collections
import fnmatch
import statistics
import sys


def main():
    parser = argparse.ArgumentParser(description="skew and insertion delay of each clock from the clock pin arrivals")
    parser.add_argument("arrivals", help="lines of clock, corner, pin, kind, early and late arrival in ns")
    parser.add_argument("--sram-lead", type=float, default=None, help="aimed lead of the SRAM clock pins, ns")
    parser.add_argument("--early", nargs="*", default=[], help="patterns of registers clocked ahead on purpose")
    args = parser.parse_args()

    registers = collections.defaultdict(list)
    macros = collections.defaultdict(list)
    offset = collections.defaultdict(list)
    try:
        with open(args.arrivals) as file:
            for line in file:
                fields = line.split()
                if len(fields) != 6:
                    continue
                clock, corner, pin, kind, early, late = fields
                middle = (float(early) + float(late)) / 2.0
                if kind == "register" and any(fnmatch.fnmatchcase(pin, f"{pattern}/*") for pattern in args.early):
                    offset[(clock, corner)].append((pin, middle))
                elif kind == "register":
                    registers[(clock, corner)].append(middle)
                elif kind == "macro":
                    macros[(clock, corner)].append((pin, middle))
    except OSError as error:
        print(f"clock_tree: cannot read {args.arrivals}: {error}")
        return 1
    if not registers:
        print(f"clock_tree: no register arrivals in {args.arrivals}")
        return 1

    # insertion delay is the mean arrival at the registers, midway between
    # early and late, and skew is the spread of those arrivals
    print(f"{'clock':10} {'corner':6} {'registers':>9} {'min':>7} {'mean':>7} {'max':>7} {'skew':>7}  (ns)")
    for (clock, corner), times in sorted(registers.items()):
        print(f"{clock:10} {corner:6} {len(times):9d} {min(times):7.3f} {statistics.mean(times):7.3f} "
              f"{max(times):7.3f} {max(times) - min(times):7.3f}")
    for (clock, corner), pins in sorted(macros.items()):
        mean = statistics.mean(registers[(clock, corner)]) if registers[(clock, corner)] else 0.0
        leads = [mean - time for _, time in pins]
        print(f"{clock:10} {corner:6} SRAM clock pins {len(pins)}: ahead of the register mean by "
              f"{min(leads):.3f} to {max(leads):.3f} ns")
    for (clock, corner), pins in sorted(offset.items()):
        mean = statistics.mean(registers[(clock, corner)]) if registers[(clock, corner)] else 0.0
        for pin, time in pins:
            print(f"{clock:10} {corner:6} clocked early: {pin} ahead of the register mean by {mean - time:.3f} ns")
    return 0


if __name__ == "__main__":
    sys.exit(main())
