#!/usr/bin/env python3
"""Each clock gate's open share on a workload run, from make clock-power's JSON, for the tree step's choice."""
import argparse
import json
import os
import re
import sys

ACTIVITY = re.compile(r'^set "::so::activity\((\S+)\)" \{(\S+) (\S+)\}$')


def fail(message):
    print(f"FAIL gate open shares: {message}")
    sys.exit(1)


def port_rates(path, clocks):
    if not os.path.isfile(path):
        fail(f"no activity file {path}")
    rates = {}
    with open(path) as file:
        for line in file:
            found = ACTIVITY.match(line.strip())
            if found and found.group(1) in clocks:
                rates[found.group(1)] = float(found.group(2))
    missing = sorted(clock for clock in clocks if not rates.get(clock))
    if missing:
        fail(f"no toggle rate for the clock ports {', '.join(missing)} in {path}")
    return rates


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--clock-power", required=True, help="clock_power.json of make clock-power")
    parser.add_argument("--run", nargs=2, action="append", required=True, metavar=("LABEL", "ACTIVITY"),
                        help="a workload run in it and sign-off's activity script of that run")
    parser.add_argument("--source", required=True, help="the runs' name, written into the table's header")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    with open(arguments.clock_power) as file:
        runs = {run["label"]: run for run in json.load(file)["runs"]}
    # Share of the port's clock edges that pass the gate, nested gates included; the larger of the runs'
    shares = {}
    for label, activity in arguments.run:
        if label not in runs:
            fail(f"no run {label!r} in {arguments.clock_power}")
        gates = runs[label]["gates"]
        if not gates:
            fail(f"run {label!r} lists no clock gate")
        rates = port_rates(activity, {gate["clock"] for gate in gates})
        for gate in gates:
            share = gate["gclk_rate"] / rates[gate["clock"]]
            if not 0.0 <= share <= 1.0 + 1e-6:
                fail(f"{label}: {gate['gate']}'s GCLK toggles {share:.4f} times as often as {gate['clock']}")
            clock, known = shares.get(gate["gate"], (gate["clock"], 0.0))
            shares[gate["gate"]] = (clock, max(known, min(share, 1.0)))

    lines = [f"# Open share of each clock gate on the {arguments.source}: GCLK's toggle rate over its clock port's.",
             "# Written by scripts/gate_open_shares.py (make gate-open-shares); do not edit.",
             "gate\tclock\tshare"]
    for gate in sorted(shares):
        lines.append(f"{gate}\t{shares[gate][0]}\t{shares[gate][1]:.4f}")
    with open(arguments.out, "w") as file:
        file.write("\n".join(lines) + "\n")
    print(f"GATE OPEN SHARES {len(shares)} gates, {arguments.out}")


if __name__ == "__main__":
    main()
