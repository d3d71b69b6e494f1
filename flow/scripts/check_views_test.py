#!/usr/bin/env python3
import argparse
import re
import shlex
import shutil
import subprocess
import sys
from pathlib import Path


def run(check, options, fault, label):
    result = subprocess.run(shlex.split(check) + options, capture_output=True, text=True)
    faults = [line for line in result.stdout.splitlines() if line.startswith("views: fault:")]
    for line in faults[:3]:
        print(f"  {line}")
    if result.returncode == 0:
        print(f"check_views_test: FAIL, {label} passed")
        return False
    if not any(re.search(fault, line) for line in faults):
        print(f"check_views_test: FAIL, {label} failed without the fault '{fault}'")
        print(result.stdout[-2000:])
        return False
    print(f"check_views_test: {label} refused")
    return True


def main():
    parser = argparse.ArgumentParser(description="runs the views check on bad views")
    parser.add_argument("--check", required=True, help="the check's command line without its views")
    parser.add_argument("--views", required=True)
    parser.add_argument("--design", required=True)
    parser.add_argument("--session-log", required=True)
    parser.add_argument("--work", required=True)
    args = parser.parse_args()
    views = Path(args.views)
    work = Path(args.work)
    work.mkdir(parents=True, exist_ok=True)
    design = args.design
    routed = re.search(r"--routed-spef\s+(\S+)", args.check).group(1)

    lef = (views / f"{design}.lef").read_text()
    moved, count = re.subn(r"(PIN irq\n(?:.*\n)*?\s+RECT\s+)(\d+(?:\.\d+)?)", lambda match: f"{match.group(1)}{float(match.group(2)) + 1:g}",
                           lef, count=1)
    if count != 1:
        print(f"check_views_test: FAIL, no irq pin in {views / design}.lef")
        return 1
    (work / "moved_pin.lef").write_text(moved)
    shutil.copy(views / f"{design}_fast.lib", work / "fast_as_slow.lib")
    shutil.copy(views / f"{design}_slow.lib", work / "slow_as_fast.lib")
    swapped_models = [f"slow={work}/fast_as_slow.lib", f"typ={views / design}_typ.lib", f"fast={work}/slow_as_fast.lib"]

    cases = [
        (["--spef", routed], r"spef: port net \S+ carries [0-9.]+ fF", "the router's SPEF with its bond pads"),
        (["--lef", str(work / "moved_pin.lef")], r"lef: pin irq is not on its bond pads", "a LEF pin off its bond pad"),
        (["--liberty"] + swapped_models, r"liberty: clk \(rising\) to \S+ .* is not fast < typ < slow",
         "swapped corner models"),
        (["--session-log", args.session_log], r"read-back: .*no_such_port", "an SDC with an unknown port"),
    ]
    passed = all([run(args.check, options, fault, label) for options, fault, label in cases])
    print(f"check_views_test: {'PASS' if passed else 'FAIL'}")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
