#!/usr/bin/env python3
"""First-path bench on the RTL and on each patch of a folder of mutants.

The bench is the [[extra_bench]] entry of top moonbow_first_path_tb in the shared sign-off settings. It is built
on a copy of the RTL for each case and run with the entry's plusargs and design.json's clk_core period. The
unpatched copy must pass every run. A patch whose expect line is 'BENCH PASS' is an equivalent mutant and must
pass every run too; any other patch must fail every run with a line that matches its expect line. A copy that does
not patch or build fails the target."""
import argparse
import glob
import json
import os
import re
import shutil
import subprocess
import sys
import time
import tomllib

TOP = "moonbow_first_path_tb"
SETTINGS = "signoff/moonbow_slr_shared.toml"


def header(path, key):
    for line in open(path):
        if not line.startswith("#"):
            break
        if line.startswith(f"# {key}: "):
            return line[len(f"# {key}: "):].strip()
    return None


def bench_entry(root):
    with open(os.path.join(root, SETTINGS), "rb") as source:
        settings = tomllib.load(source)
    for entry in settings.get("extra_bench", []):
        if entry["top"] == TOP:
            return entry
    return None


def make_copy(root, files, folder, patch):
    if os.path.exists(folder):
        shutil.rmtree(folder)
    os.makedirs(folder)
    for name in files:
        os.makedirs(os.path.join(folder, os.path.dirname(name)), exist_ok=True)
        shutil.copy(os.path.join(root, name), os.path.join(folder, name))
    if patch is None:
        return True, ""
    with open(patch) as source:
        done = subprocess.run(["patch", "-s", "-p1", "-d", folder], stdin=source, capture_output=True, text=True)
    return done.returncode == 0, done.stdout + done.stderr


def build(folder, rtl, bench, threads):
    log = os.path.join(folder, "build.log")
    command = ["verilator", "--binary", "--timing", "--assert", "-j", str(threads), "-Wno-fatal", "-Wno-lint",
               "-Wno-style", "--top-module", TOP, "-Mdir", "obj"] + rtl + bench
    with open(log, "w") as out:
        status = subprocess.call(command, cwd=folder, stdout=out, stderr=subprocess.STDOUT)
    return status == 0 and os.path.exists(os.path.join(folder, "obj", "V" + TOP)), log


# passed, log, seconds, its BENCH lines; a run passes with exit 0, BENCH PASS last and no BENCH FAIL
def run(folder, plusargs, timeout, period_ns):
    name = re.sub(r"[^A-Za-z0-9]+", "_", plusargs).strip("_")
    log = os.path.join(folder, f"{name}.log")
    command = [os.path.join("obj", "V" + TOP)] + plusargs.split() + [f"+period_ns={period_ns}"]
    start = time.time()
    with open(log, "w") as out:
        try:
            status = subprocess.call(command, cwd=folder, stdout=out, stderr=subprocess.STDOUT, timeout=timeout)
        except subprocess.TimeoutExpired:
            out.write("time-out\n")
            status = -1
    seconds = time.time() - start
    lines = [line.rstrip() for line in open(log, errors="replace")]
    said = [line for line in lines if "BENCH" in line]
    passed = status == 0 and said[-1:] == ["BENCH PASS"] and not any("BENCH FAIL" in line for line in said)
    return passed, log, seconds, lines


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--root", default=".")
    parser.add_argument("--cases", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=120)
    options = parser.parse_args()

    root = os.path.abspath(options.root)
    design = json.load(open(os.path.join(root, "design.json")))
    rtl = design["files"]
    period_ns = design["clocks"][0]["period_ns"]
    entry = bench_entry(root)
    if entry is None:
        print(f"FAIL no [[extra_bench]] of top {TOP} in {SETTINGS}")
        return 1
    bench = entry["files"]
    runs = entry["plusargs"]
    files = rtl + bench
    patches = sorted(glob.glob(os.path.join(options.cases, "*.patch")))
    cases = [(None, "BENCH PASS")]
    for patch in patches:
        expect = header(patch, "expect")
        if not expect:
            print(f"FAIL {os.path.basename(patch)}: no expect line")
            return 1
        cases.append((patch, expect))

    failed = False
    for patch, expect in cases:
        name = "unpatched" if patch is None else os.path.basename(patch)[:-len(".patch")]
        folder = os.path.join(options.out, name)
        applied, text = make_copy(root, files, folder, patch)
        if not applied:
            print(f"FAIL {name}: the patch does not apply\n{text.strip()}")
            failed = True
            continue
        built, log = build(folder, rtl, bench, options.threads)
        if not built:
            print(f"FAIL {name}: the copy does not build ({log})")
            failed = True
            continue
        for plusargs in runs:
            passed, log, seconds, lines = run(folder, plusargs, options.timeout, period_ns)
            said = [line.strip() for line in lines if "BENCH" in line]
            shown = next((line for line in said if "BENCH FAIL" in line), said[-1] if said else "no BENCH line")
            if expect == "BENCH PASS":
                good = passed
                outcome = "passes" if passed else "fails"
            else:
                matched = [line.strip() for line in lines if re.search(expect, line)]
                good = not passed and bool(matched)
                shown = matched[0] if matched else shown
                outcome = "fails" if not passed else "passes"
            wanted = "pass" if expect == "BENCH PASS" else "fail"
            print(f"{'PASS' if good else 'FAIL'}  {name} {plusargs}: {outcome} ({wanted} wanted) in {seconds:.1f} s: "
                  f"{shown}  ({log})", flush=True)
            failed |= not good

    print("FIRST-PATH BENCH FAILED" if failed else "FIRST-PATH BENCH PASSED")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
