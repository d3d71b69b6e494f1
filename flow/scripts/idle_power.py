#!/usr/bin/env python3
import argparse
import json
import math
import sys

LAYOUT_SUFFIXES = (".def", ".odb")


class CheckError(Exception):
    pass


def read_report(path, role):
    try:
        with open(path) as stream:
            report = json.load(stream)
    except OSError as error:
        raise CheckError(f"cannot read the {role} report {path}: {error.strerror}")
    except ValueError as error:
        raise CheckError(f"the {role} report {path} is not JSON: {error}")
    power = report.get("checks", {}).get("power")
    if not isinstance(power, dict):
        raise CheckError(f"the {role} report {path} has no power check")
    if power.get("status") != "pass":
        raise CheckError(f"the power check of the {role} run did not pass ({power.get('status')}); see {path}")
    figures = report.get("figures", {})
    values = {}
    for name in ("power_mw", "macro_power_mw", "pad_power_mw"):
        value = figures.get(name)
        if not isinstance(value, (int, float)) or isinstance(value, bool) or not math.isfinite(value):
            raise CheckError(f"the {role} report {path} has no number for {name}")
        values[name] = float(value)
    values["cell_power_mw"] = values["power_mw"] - values["macro_power_mw"] - values["pad_power_mw"]
    return report, values


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--workload", required=True, help="report.json of the run on the workload")
    parser.add_argument("--idle", required=True, help="report.json of the run on the idle case")
    parser.add_argument("--limit-pct", type=float, default=15.0)
    parser.add_argument("--layout", action="append", default=[],
                        help="the layout that the power check reads; by default every layout the workload run read")
    args = parser.parse_args()

    try:
        workload_report, workload = read_report(args.workload, "workload")
        idle_report, idle = read_report(args.idle, "idle")

        # both runs must rest on the same layout and extraction
        workload_inputs = workload_report.get("inputs", {})
        idle_inputs = idle_report.get("inputs", {})
        # a whole run also reads layouts that the power check does not, such
        # as the start of a frozen comparison, so the power check's own can be named
        layouts = args.layout or [name for name in workload_inputs if name.endswith(LAYOUT_SUFFIXES)]
        if not layouts:
            raise CheckError("the workload report names no layout among its inputs")
        absent = [name for name in layouts if name not in workload_inputs]
        if absent:
            raise CheckError("the workload run did not read " + ", ".join(absent))
        differing = [name for name in workload_inputs.keys() & idle_inputs.keys()
                     if workload_inputs[name] != idle_inputs[name]]
        missing = [name for name in layouts if name not in idle_inputs]
        if differing or missing:
            raise CheckError("the two runs rest on different files: " + ", ".join(sorted(differing + missing)))
        if workload["cell_power_mw"] <= 0:
            raise CheckError(f"the workload's standard-cell power is {workload['cell_power_mw']:.4g} mW")
    except CheckError as error:
        print(f"idle power: FAIL {error}")
        return 1

    share = 100 * idle["cell_power_mw"] / workload["cell_power_mw"]
    print(f"{'run':9} {'total mW':>10} {'macros mW':>10} {'pads mW':>10} {'cells mW':>10}")
    for name, values in (("workload", workload), ("idle", idle)):
        print(f"{name:9} {values['power_mw']:10.4f} {values['macro_power_mw']:10.4f} "
              f"{values['pad_power_mw']:10.4f} {values['cell_power_mw']:10.4f}")
    verdict = "PASS" if share <= args.limit_pct else "FAIL"
    print(f"idle power: {verdict} standard-cell power at idle is {share:.2f}% of the workload's "
          f"(limit {args.limit_pct:g}%)")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
