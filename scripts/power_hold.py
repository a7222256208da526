#!/usr/bin/env python3
"""Logic power of each outline held to the figures that the release states: the total less all SRAM power, from
sign-off's power check on the idle run and on the workload run."""

import argparse
import json
import os
import sys


def logic_power(path):
    """Total less all SRAM power (mW) of a sign-off report whose power check passed, or the reason there is none"""
    if not os.path.isfile(path):
        return None, "no report"
    try:
        with open(path) as file:
            report = json.load(file)
    except (OSError, json.JSONDecodeError) as error:
        return None, f"unreadable report ({error})"
    checks = report.get("checks")
    if isinstance(checks, list):
        power = next((check for check in checks if check.get("name") == "power"), None)
    elif isinstance(checks, dict):
        power = checks.get("power")
    else:
        power = None
    if power is None or power.get("status") != "pass":
        return None, "no passing power check"
    values = report.get("figures", {})
    missing = [name for name in ("power_mw", "macro_power_mw") if not isinstance(values.get(name), (int, float))]
    if missing:
        return None, f"no figure {', '.join(missing)}"
    return values["power_mw"] - values["macro_power_mw"], ""


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--held", nargs=3, action="append", required=True, metavar=("LABEL", "REPORT", "LIMIT_MW"),
                        help="a run's sign-off report and the logic power that it must not exceed")
    arguments = parser.parse_args()

    failed = []
    print(f"{'run':24} {'logic (mW)':>11} {'held (mW)':>10} {'margin':>9}  report")
    for label, path, limit_text in arguments.held:
        try:
            limit = float(limit_text)
        except ValueError:
            sys.exit(f"FAIL power held: {label}: {limit_text!r} is no number")
        logic, reason = logic_power(path)
        if logic is None:
            print(f"{label:24} {'-':>11} {limit:10.3f} {'-':>9}  {path}: {reason}")
            failed.append(f"{label} ({reason})")
            continue
        # A figure is held to the digits in which it is stated
        digits = len(limit_text.partition(".")[2])
        over = round(logic, digits) > limit
        print(f"{label:24} {logic:11.3f} {limit:10.{digits}f} {limit - logic:+9.3f}  {path}{'  OVER' if over else ''}")
        if over:
            failed.append(f"{label} {logic:.{digits}f} mW over {limit_text}")
    if failed:
        print(f"FAIL power held: {'; '.join(failed)}")
        sys.exit(1)
    print("POWER HELD")


if __name__ == "__main__":
    main()
