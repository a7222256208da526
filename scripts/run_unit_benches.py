#!/usr/bin/env python3
"""Build and run every unit bench in tb/unit with the RTL and macro models."""
import glob
import json
import os
import subprocess
import sys

build = sys.argv[1]
design = json.load(open("design.json"))
sources = design["files"] + sorted(glob.glob("models/*.sv"))
results = []
for bench in sorted(glob.glob("tb/unit/*_tb.sv")):
    top = os.path.basename(bench)[:-3]
    folder = os.path.join(build, top)
    os.makedirs(folder, exist_ok=True)
    log = os.path.join(folder, "run.log")
    command = ["verilator", "--binary", "--timing", "--assert", "-j", "4", "-Wno-fatal", "-Wno-lint", "-Wno-style",
               "--top-module", top, "-Mdir", folder, bench] + sources
    with open(log, "w") as out:
        status = subprocess.call(command, stdout=out, stderr=subprocess.STDOUT)
        if status == 0:
            status = subprocess.call([os.path.join(folder, "V" + top)], stdout=out, stderr=subprocess.STDOUT)
    lines = open(log).read().splitlines()
    said = [line.strip() for line in lines if line.startswith("BENCH")]
    passed = status == 0 and said[-1:] == ["BENCH PASS"] and not any(line.startswith("BENCH FAIL") for line in said)
    print(f"{'PASS' if passed else 'FAIL'}  {top}  ({log})", flush=True)
    results.append(passed)
print(f"{sum(results)} passed, {len(results) - sum(results)} failed")
sys.exit(0 if results and all(results) else 1)
