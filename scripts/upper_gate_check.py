#!/usr/bin/env python3
"""Upper gate check: the top-level bench with tb/upper_gate_check.sv bound into every ICG cell, which fails a run
in which a leaf gate is enabled on an edge at which the upper gate above it is closed, or which finds no upper gate.

With --runs the bench is built on the tree's RTL and each run must end with BENCH PASS. With --case a patch is
applied to a copy of the tree's RTL, and the runs that its header names must fail as its expect line says; the
header holds '# runs: +test=context, +test=reset_fab' and '# expect: REGEX'. A copy that does not patch or build
fails the check; it never counts as caught. Every run is at design.json's clk_core period."""
import argparse
import json
import os
import re
import shutil
import subprocess
import sys

MONITOR_FILES = ["tb/upper_gate_check.sv"]
TOP = "moonbow_slr_tb"


def header(path, key):
    for line in open(path):
        if not line.startswith("#"):
            break
        if line.startswith(f"# {key}: "):
            return line[len(f"# {key}: "):].strip()
    return None


def run_list(text):
    return [entry.strip() for entry in (text or "").split(",") if entry.strip()]


def make_copy(tree, files, folder, patch):
    if os.path.exists(folder):
        shutil.rmtree(folder)
    os.makedirs(folder)
    for name in files:
        os.makedirs(os.path.join(folder, os.path.dirname(name)), exist_ok=True)
        shutil.copy(os.path.join(tree, name), os.path.join(folder, name))
    with open(patch) as source:
        done = subprocess.run(["patch", "-s", "-p1", "-d", folder], stdin=source, capture_output=True, text=True)
    return done.returncode == 0, done.stdout + done.stderr


# the sources are read from source, the model is written to out/obj
def build(source, out, files, threads):
    os.makedirs(out, exist_ok=True)
    log = os.path.join(out, "build.log")
    objects = os.path.join(out, "obj")
    command = ["verilator", "--binary", "--timing", "--assert", "-j", str(threads), "-Wno-fatal", "-Wno-lint",
               "-Wno-style", "--top-module", TOP, "-Mdir", objects] + files
    with open(log, "w") as output:
        status = subprocess.call(command, cwd=source, stdout=output, stderr=subprocess.STDOUT)
    return status == 0 and os.path.exists(os.path.join(objects, "V" + TOP)), log


# passed, log, lines; a run passes with exit 0, BENCH PASS as its last verdict and no BENCH FAIL
def run(out, plusargs, timeout, period_ns):
    name = re.sub(r"[^A-Za-z0-9]+", "_", plusargs).strip("_")
    log = os.path.join(out, f"{name}.log")
    command = [os.path.join(out, "obj", "V" + TOP)] + plusargs.split() + [f"+period_ns={period_ns}"]
    if "+seed=" not in plusargs:
        command.append("+seed=1")
    with open(log, "w") as output:
        try:
            status = subprocess.call(command, cwd=out, stdout=output, stderr=subprocess.STDOUT, timeout=timeout)
        except subprocess.TimeoutExpired:
            output.write("time-out\n")
            status = -1
    lines = [line.rstrip() for line in open(log, errors="replace")]
    said = [line for line in lines if "BENCH" in line]
    passed = status == 0 and said[-1:] == ["BENCH PASS"] and not any("BENCH FAIL" in line for line in said)
    return passed, log, lines


def figures(lines):
    found = {}
    for line in lines:
        parts = line.split()
        if len(parts) == 3 and parts[0] == "FIGURE" and parts[1].startswith("upper_gate"):
            found[parts[1]] = parts[2]
    return found


def check_runs(tree, files, runs, out, threads, timeout, period_ns):
    built, log = build(tree, out, files, threads)
    if not built:
        print(f"FAIL the bench does not build ({log})")
        return False
    failed = False
    for plusargs in runs:
        passed, log, lines = run(out, plusargs, timeout, period_ns)
        found = figures(lines)
        counts = ", ".join(f"{name} {found[name]}" for name in ["upper_gates", "upper_gate_leaves",
                                                                   "upper_gate_edges", "upper_gate_closed_edges"]
                           if name in found)
        if passed:
            print(f"PASS  {plusargs}: {counts}  ({log})")
        else:
            said = [line for line in lines if "BENCH FAIL" in line] or lines[-1:]
            print(f"FAIL  {plusargs}: {said[0].strip() if said else 'no output'}  ({log})")
        failed |= not passed
    print("UPPER GATE CHECK FAILED" if failed else "UPPER GATE CHECK PASSED")
    return not failed


def check_case(tree, files, patch, out, threads, timeout, period_ns):
    name = os.path.basename(patch)[:-len(".patch")]
    runs = run_list(header(patch, "runs"))
    expect = header(patch, "expect")
    if not runs or not expect:
        print(f"FAIL {name}: no runs or expect line")
        return False
    folder = os.path.join(out, name)
    applied, text = make_copy(tree, files, folder, patch)
    if not applied:
        print(f"FAIL {name}: the patch does not apply to {tree}\n{text.strip()}")
        return False
    built, log = build(folder, folder, files, threads)
    if not built:
        print(f"FAIL {name}: the patched copy does not build ({log})")
        return False
    failed = False
    for plusargs in runs:
        passed, log, lines = run(folder, plusargs, timeout, period_ns)
        said = [line for line in lines if re.search(expect, line)]
        if passed:
            print(f"FAIL {name}: {plusargs} passed, but must fail  ({log})")
            failed = True
        elif not said:
            print(f"FAIL {name}: {plusargs} failed, but not with '{expect}'  ({log})")
            failed = True
        else:
            print(f"PASS  {name} caught by {plusargs}: {said[0].strip()}")
    print("UPPER GATE CASE FAILED" if failed else "UPPER GATE CASE PASSED")
    return not failed


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--tree", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--runs", help="plusargs of each run, separated by commas")
    parser.add_argument("--case", help="a patch whose runs must fail")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=600)
    options = parser.parse_args()
    if bool(options.runs) == bool(options.case):
        print("FAIL give either --runs or --case")
        return 1

    tree = os.path.abspath(options.tree)
    out = os.path.abspath(options.out)
    design = json.load(open(os.path.join(tree, "design.json")))
    files = design["files"] + design["bench"]["files"] + MONITOR_FILES
    # clk_core's period, as make sim runs it
    period_ns = design["clocks"][0]["period_ns"]
    print(f"tree {tree}")

    if options.runs:
        passed = check_runs(tree, files, run_list(options.runs), out, options.threads, options.timeout, period_ns)
    else:
        passed = check_case(tree, files, os.path.abspath(options.case), out, options.threads, options.timeout,
                            period_ns)
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
