#!/usr/bin/env python3
import argparse
import fnmatch
import re
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--instance", required=True, help="instance name, * allowed; must match exactly one")
    parser.add_argument("--pin", required=True)
    parser.add_argument("--value", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    try:
        with open(args.netlist) as stream:
            text = stream.read()
    except OSError as error:
        print(f"tie pin: cannot read {args.netlist}: {error.strerror}")
        return 1

    heads = [match for match in re.finditer(r"^\s*\w+\s+\\?(\S+)\s*\(", text, flags=re.M)
             if fnmatch.fnmatchcase(match.group(1), args.instance)]
    if len(heads) != 1:
        print(f"tie pin: {len(heads)} instances match {args.instance}, not one")
        return 1
    head = heads[0]
    end = text.index(";", head.end())
    body = text[head.end():end]
    pin = re.search(r"\." + re.escape(args.pin) + r"\s*\(\s*(\\\S+\s|[^()]*?)\s*\)", body)
    if not pin:
        print(f"tie pin: {head.group(1)} has no pin {args.pin}")
        return 1
    body = body[:pin.start()] + f".{args.pin}({args.value})" + body[pin.end():]
    with open(args.out, "w") as stream:
        stream.write(text[:head.end()] + body + text[end:])
    print(f"tie pin: {head.group(1)}/{args.pin} tied to {args.value} (was {pin.group(1).strip()})")
    return 0


if __name__ == "__main__":
    sys.exit(main())
