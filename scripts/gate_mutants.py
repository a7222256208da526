#!/usr/bin/env python3
"""Gate mutants: each patch sticks a clock gate's enable at 1 in a copy of a tree's RTL, and the activity runs
that its header names must fail as its expect line says, while the unpatched copy passes every one of them.

A patch's header holds '# runs: +test=idle, +test=registers' and '# expect: REGEX'. A copy that does not patch or
build fails the whole check; it never counts as caught."""
import argparse
import glob
import json
import os
import re
import shutil
import subprocess
import sys

ACTIVITY_FILES = ["tb/moonbow_activity_monitors.sv"]
TOP = "moonbow_slr_tb"


def header(path, key):
    for line in open(path):
        if not line.startswith("#"):
            break
        if line.startswith(f"# {key}: "):
            return line[len(f"# {key}: "):].strip()
    return None


def make_copy(tree, files, folder, patch):
    if os.path.exists(folder):
        shutil.rmtree(folder)
    os.makedirs(folder)
    for name in files:
        os.makedirs(os.path.join(folder, os.path.dirname(name)), exist_ok=True)
        shutil.copy(os.path.join(tree, name), os.path.join(folder, name))
    if patch is None:
        return True, ""
    with open(patch) as source:
        done = subprocess.run(["patch", "-s", "-p1", "-d", folder], stdin=source, capture_output=True, text=True)
    return done.returncode == 0, done.stdout + done.stderr


def build(folder, rtl, bench, threads):
    log = os.path.join(folder, "build.log")
    command = ["verilator", "--binary", "--timing", "--assert", "-j", str(threads), "-Wno-fatal", "-Wno-lint",
               "-Wno-style", "--top-module", TOP, "-Mdir", "obj"] + rtl + bench + ACTIVITY_FILES
    with open(log, "w") as out:
        status = subprocess.call(command, cwd=folder, stdout=out, stderr=subprocess.STDOUT)
    return status == 0 and os.path.exists(os.path.join(folder, "obj", "V" + TOP)), log


# passed, log; a run passes with exit 0, BENCH PASS as its last line and no BENCH FAIL
def run(folder, plusargs, timeout, period_ns):
    name = re.sub(r"[^A-Za-z0-9]+", "_", plusargs).strip("_")
    log = os.path.join(folder, f"{name}.log")
    command = [os.path.join("obj", "V" + TOP)] + plusargs.split() + ["+activity", f"+period_ns={period_ns}"]
    with open(log, "w") as out:
        try:
            status = subprocess.call(command, cwd=folder, stdout=out, stderr=subprocess.STDOUT, timeout=timeout)
        except subprocess.TimeoutExpired:
            out.write("time-out\n")
            status = -1
    lines = [line.rstrip() for line in open(log, errors="replace")]
    said = [line for line in lines if "BENCH" in line]
    passed = status == 0 and said[-1:] == ["BENCH PASS"] and not any("BENCH FAIL" in line for line in said)
    return passed, log


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--tree", required=True)
    parser.add_argument("--cases", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=300)
    options = parser.parse_args()

    tree = os.path.abspath(options.tree)
    design = json.load(open(os.path.join(tree, "design.json")))
    rtl = design["files"]
    bench = design["bench"]["files"]
    # clk_core's period, as sign-off's bench runs it
    period_ns = design["clocks"][0]["period_ns"]
    files = rtl + bench + ACTIVITY_FILES
    patches = sorted(glob.glob(os.path.join(options.cases, "*.patch")))
    if not patches:
        print(f"FAIL no patch in {options.cases}")
        return 1

    cases = []
    for patch in patches:
        runs = [entry.strip() for entry in (header(patch, "runs") or "").split(",") if entry.strip()]
        expect = header(patch, "expect")
        if not runs or not expect:
            print(f"FAIL {os.path.basename(patch)}: no runs or expect line")
            return 1
        cases.append((patch, runs, expect))
    all_runs = sorted({entry for _, runs, _ in cases for entry in runs})
    print(f"tree {tree}")

    failed = False
    folder = os.path.join(options.out, "unpatched")
    make_copy(tree, files, folder, None)
    built, log = build(folder, rtl, bench, options.threads)
    if not built:
        print(f"FAIL unpatched copy does not build ({log})")
        return 1
    for plusargs in all_runs:
        passed, log = run(folder, plusargs, options.timeout, period_ns)
        print(f"{'PASS' if passed else 'FAIL'}  unpatched {plusargs}  ({log})")
        failed |= not passed

    for patch, runs, expect in cases:
        name = os.path.basename(patch)[:-len(".patch")]
        folder = os.path.join(options.out, name)
        applied, text = make_copy(tree, files, folder, patch)
        if not applied:
            print(f"FAIL {name}: the patch does not apply to {tree}\n{text.strip()}")
            failed = True
            continue
        built, log = build(folder, rtl, bench, options.threads)
        if not built:
            print(f"FAIL {name}: the patched copy does not build ({log})")
            failed = True
            continue
        for plusargs in runs:
            passed, log = run(folder, plusargs, options.timeout, period_ns)
            lines = [line.rstrip() for line in open(log, errors="replace")]
            said = [line for line in lines if re.search(expect, line)]
            if passed:
                print(f"FAIL {name}: {plusargs} passed, but must fail  ({log})")
                failed = True
            elif not said:
                print(f"FAIL {name}: {plusargs} failed, but not with '{expect}'  ({log})")
                failed = True
            else:
                print(f"PASS  {name} caught by {plusargs}: {said[0].strip()}")

    print("GATE MUTANTS FAILED" if failed else "GATE MUTANTS PASSED")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
