#!/usr/bin/env python3
"""Idle power of two layouts from sign-off's power reports, side by side: total, clock network and the rest. Then the
workload power of each, from sign-off's reports or a recorded run, with its source.

Each layout runs at the clocks of its own design description, so clk_core's period stands beside its figures: at
another period the clock network and the registers draw other power, and the idle totals differ by that too.
The stated SRAM power (power.macro_mw) is counted whatever the SRAMs do, so the total is also given without it.
A report that lacks a figure, or is missing, fails the comparison.
"""

import argparse
import json
import os
import sys

FIGURES = [
    ("power_mw", "total"),
    ("clock_power_mw", "clock network"),
    ("sequential_power_mw", "registers"),
    ("combinational_power_mw", "combinational"),
    ("macro_power_mw", "SRAMs (views and stated)"),
    ("leakage_power_mw", "leakage"),
    ("workload_ns", "interval (ns)"),
]


def load(path):
    if not os.path.isfile(path):
        return None
    with open(path) as file:
        return json.load(file)


def figures(path):
    report = load(path)
    if report is None:
        sys.exit(f"FAIL {path}: no report")
    power = next((check for check in report["checks"] if check.get("name") == "power"), None) \
        if isinstance(report["checks"], list) else report["checks"].get("power")
    if power is None or power.get("status") != "pass":
        sys.exit(f"FAIL {path}: no passing power check")
    values = report["figures"]
    missing = [name for name, label in FIGURES if name not in values]
    if missing:
        sys.exit(f"FAIL {path}: no figure {', '.join(missing)}")
    return values


def core_period(path):
    """clk_core's period (ns) in a design description"""
    with open(path) as file:
        design = json.load(file)
    return next(clock["period_ns"] for clock in design["clocks"] if clock["port"] == "clk_core")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--layout", nargs=3, action="append", required=True, metavar=("LABEL", "REPORT", "DESIGN_JSON"),
                        help="twice: the layout before, then after, with its idle run's report and design description")
    parser.add_argument("--stated-sram", type=float, required=True, help="SRAM power that power.macro_mw states (mW)")
    parser.add_argument("--workload-recorded", nargs=4, action="append", default=[],
                        metavar=("LABEL", "POWER_MW", "PERIOD_NS", "SOURCE"), help="a recorded run's workload power")
    parser.add_argument("--workload-report", nargs=2, action="append", default=[], metavar=("LABEL", "REPORT"),
                        help="sign-off's report of a whole run")
    arguments = parser.parse_args()
    if len(arguments.layout) != 2:
        sys.exit("FAIL idle power: give --layout twice, before and after")

    (before_label, before_path, before_design), (after_label, after_path, after_design) = arguments.layout
    before, after = figures(before_path), figures(after_path)
    periods = (core_period(before_design), core_period(after_design))
    print(f"Idle run on each layout at the clocks of its design description: {before_label} runs clk_core at "
          f"{periods[0]:g} ns ({before_design}), {after_label} at {periods[1]:g} ns ({after_design})")
    print(f"{'idle interval':28} {before_label:>12} {after_label:>12} {'change':>10}")
    print(f"{'clk_core period (ns)':28} {periods[0]:12.3f} {periods[1]:12.3f} {periods[1] - periods[0]:+10.3f}")
    for name, label in FIGURES:
        unit = "" if name == "workload_ns" else " mW"
        print(f"{label:28} {before[name]:12.3f} {after[name]:12.3f} {after[name] - before[name]:+10.3f}{unit}")
    stated = arguments.stated_sram
    print(f"{'total less stated SRAM':28} {before['power_mw'] - stated:12.3f} {after['power_mw'] - stated:12.3f} "
          f"{after['power_mw'] - before['power_mw']:+10.3f} mW")
    print(f"{'total less all SRAM power':28} {before['power_mw'] - before['macro_power_mw']:12.3f} "
          f"{after['power_mw'] - after['macro_power_mw']:12.3f} "
          f"{(after['power_mw'] - after['macro_power_mw']) - (before['power_mw'] - before['macro_power_mw']):+10.3f} mW")
    print("IDLE POWER COMPARED")

    # Workload power, each with its source
    print()
    print(f"{'workload power':28} {'clk_core':>9} {'power':>10}  source")
    missing = []
    for label, power, period, source in arguments.workload_recorded:
        print(f"{label:28} {float(period):>6.3f} ns {float(power):>7.2f} mW  {source}")
    for label, path in arguments.workload_report:
        report = load(path)
        values = report.get("figures", {}) if report else {}
        if "power_mw" not in values or "period_clk_core_ns" not in values:
            print(f"{label:28} {'-':>9} {'-':>10}  {path}: {'no power or period figure' if report else 'missing'}")
            missing.append(path)
            continue
        print(f"{label:28} {values['period_clk_core_ns']:>6.3f} ns {values['power_mw']:>7.2f} mW  {path}")
    if missing:
        print(f"FAIL workload power: no figure from {', '.join(missing)}")
        sys.exit(1)
    print("WORKLOAD POWER LISTED")


if __name__ == "__main__":
    main()
