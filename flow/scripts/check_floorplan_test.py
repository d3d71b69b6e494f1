#!/usr/bin/env python3
import argparse
import re
import subprocess
import sys
from pathlib import Path


def main():
    parser = argparse.ArgumentParser(description="runs the floorplan check on a DEF with one SRAM turned")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--work", required=True)
    args = parser.parse_args()
    text = Path(args.def_file).read_text()

    # bank 0 turned by 90 degrees, its pin edge upright
    pattern = re.compile(r"(-\s+\S*bank[^0-9\s]*0\S*\s+RM_IHPSG13_2P\S+\s+\+\s+\w+\s+\(\s*-?\d+\s+-?\d+\s*\)\s+)N(\s)")
    turned, count = pattern.subn(r"\1E\2", text)
    if count != 1:
        print(f"check_floorplan_test: FAIL, bank 0 at R0 not found in {args.def_file} ({count} matches)")
        return 1
    work = Path(args.work)
    work.mkdir(parents=True, exist_ok=True)
    bad = work / "turned_bank.def"
    bad.write_text(turned)
    result = subprocess.run([sys.executable, str(Path(__file__).with_name("check_floorplan.py")), "--def", str(bad)],
                            capture_output=True, text=True)
    print(result.stdout, end="")
    if result.returncode == 0:
        print("check_floorplan_test: FAIL, the turned SRAM passed")
        return 1
    if "fault: bank 0 is E" not in result.stdout:
        print("check_floorplan_test: FAIL, the turned SRAM was not named")
        return 1
    print("check_floorplan_test: PASS, the turned SRAM was refused")
    return 0


if __name__ == "__main__":
    sys.exit(main())
