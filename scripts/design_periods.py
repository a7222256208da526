#!/usr/bin/env python3
"""Writes design.json with other clk_core and clk_fab periods (ns), for a sign-off configuration at those clocks."""

import json
import sys

source, out, core = sys.argv[1], sys.argv[2], float(sys.argv[3])
with open(source) as file:
    design = json.load(file)
periods = {"clk_core": core, "clk_fab": 2 * core}
for clock in design["clocks"]:
    if clock["port"] in periods:
        clock["period_ns"] = clock["target_ns"] = periods[clock["port"]]
text = json.dumps(design, indent=1) + "\n"
with open(out, "w") as file:
    file.write(text)
