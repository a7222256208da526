#!/usr/bin/env python3
"""Idle power of two layouts from sign-off's power reports, side by side: total, clock network and the rest.

The stated SRAM power (power.macro_mw) is counted whatever the SRAMs do, so the total is also given without it.
A report that lacks a figure fails the comparison.
"""

import json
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


def figures(path):
    with open(path) as file:
        report = json.load(file)
    power = next((check for check in report["checks"] if check.get("name") == "power"), None) \
        if isinstance(report["checks"], list) else report["checks"].get("power")
    if power is None or power.get("status") != "pass":
        sys.exit(f"FAIL {path}: no passing power check")
    values = report["figures"]
    missing = [name for name, label in FIGURES if name not in values]
    if missing:
        sys.exit(f"FAIL {path}: no figure {', '.join(missing)}")
    return values


def main():
    if len(sys.argv) != 6:
        sys.exit("usage: idle_power.py LABEL_BEFORE REPORT_BEFORE LABEL_AFTER REPORT_AFTER STATED_SRAM_MW")
    before_label, after_label = sys.argv[1], sys.argv[3]
    before, after = figures(sys.argv[2]), figures(sys.argv[4])
    stated = float(sys.argv[5])
    print(f"{'idle interval':28} {before_label:>12} {after_label:>12} {'change':>10}")
    for name, label in FIGURES:
        unit = "" if name == "workload_ns" else " mW"
        print(f"{label:28} {before[name]:12.3f} {after[name]:12.3f} {after[name] - before[name]:+10.3f}{unit}")
    print(f"{'total less stated SRAM':28} {before['power_mw'] - stated:12.3f} {after['power_mw'] - stated:12.3f} "
          f"{after['power_mw'] - before['power_mw']:+10.3f} mW")
    print(f"{'total less all SRAM power':28} {before['power_mw'] - before['macro_power_mw']:12.3f} "
          f"{after['power_mw'] - after['macro_power_mw']:12.3f} "
          f"{(after['power_mw'] - after['macro_power_mw']) - (before['power_mw'] - before['macro_power_mw']):+10.3f} mW")
    print("IDLE POWER COMPARED")


if __name__ == "__main__":
    main()
