#!/usr/bin/env python3
"""Macro pin probe: a gate mutant may change an SRAM macro's pins only in cycles where the macro is idle."""
import argparse
import concurrent.futures
import json
import os
import re
import shutil
import subprocess
import sys
import time

PROBE_FILES = ["tb/macro_pin_probe.sv"]
# monitor from this repository
OWN_ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
TOP = "moonbow_slr_tb"
RESET_RUNS = ["+test=reset_core", "+test=reset_fab", "+test=reset_smp", "+test=reset_ring"]


def log_name(plusargs):
    return re.sub(r"[^A-Za-z0-9]+", "_", plusargs).strip("_")


# '# wrapper:' line, else the patched file
def patched_module(patch):
    for line in open(patch):
        if line.startswith("# wrapper: "):
            return line[len("# wrapper: "):].strip()
    for line in open(patch):
        found = re.match(r"\+\+\+ b/rtl/(\w+)\.sv", line)
        if found:
            return found.group(1)
    return None


def make_copy(tree, files, folder, patch):
    if os.path.exists(folder):
        shutil.rmtree(folder)
    os.makedirs(folder)
    for name in files:
        source = os.path.join(OWN_ROOT if name in PROBE_FILES else tree, name)
        if not os.path.exists(source):
            return False, f"no file {source}"
        os.makedirs(os.path.join(folder, os.path.dirname(name)), exist_ok=True)
        shutil.copy(source, os.path.join(folder, name))
    if patch is None:
        return True, ""
    with open(patch) as source:
        done = subprocess.run(["patch", "-s", "-p1", "-d", folder], stdin=source, capture_output=True, text=True)
    return done.returncode == 0, done.stdout + done.stderr


def build(folder, rtl, bench, threads):
    log = os.path.join(folder, "build.log")
    command = ["verilator", "--binary", "--timing", "--assert", "-j", str(threads), "-Wno-fatal", "-Wno-lint",
               "-Wno-style", "--top-module", TOP, "-Mdir", "obj"] + rtl + bench + PROBE_FILES
    with open(log, "w") as out:
        status = subprocess.call(command, cwd=folder, stdout=out, stderr=subprocess.STDOUT)
    return status == 0 and os.path.exists(os.path.join(folder, "obj", "V" + TOP)), log


# passed as sign-off's bench judges a run
def run(folder, plusargs, period_ns, timeout):
    name = log_name(plusargs)
    log = os.path.join(folder, f"{name}.log")
    trace = os.path.abspath(os.path.join(folder, f"{name}.trace"))
    command = [os.path.join("obj", "V" + TOP)] + plusargs.split() + [f"+pin_probe={trace}", f"+period_ns={period_ns}"]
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
    bad = [line for line in lines if re.search(r"BENCH FAIL|%Error|Assertion failed|PIN PROBE", line)]
    passed = status == 0 and said[-1:] == ["BENCH PASS"] and not bad
    return {"plusargs": plusargs, "passed": passed, "log": log, "trace": trace, "seconds": seconds,
            "said": (bad or said or ["no BENCH line"])[0].strip()}


class Trace:
    def __init__(self, path, port, wrapper):
        self.path = path
        self.port = port
        self.wrapper = wrapper
        self.cycles = []
        self.records = []
        self.total = None

    @property
    def key(self):
        return f"{self.path}:{self.port}"

    # cut traces up to their last change
    def length(self):
        if self.total is not None:
            return self.total
        return self.cycles[-1] + 1 if self.cycles else 0


# traces by port, lines not understood
def read_traces(path):
    if not os.path.exists(path):
        return None, 0
    by_id = {}
    unread = 0
    with open(path, errors="replace") as source:
        for line in source:
            words = line.split()
            if words and words[0] == "N" and len(words) == 5:
                by_id[words[1]] = Trace(re.sub(r"\.u_pin_probe\w*$", "", words[2]), words[3], words[4])
            elif words and words[0] == "R" and words[1] in by_id and len(words) in (8, 12):
                trace = by_id[words[1]]
                trace.cycles.append(int(words[2]))
                trace.records.append(tuple(words[3:]))
            elif words and words[0] == "E" and words[1] in by_id and len(words) == 3:
                by_id[words[1]].total = int(words[2])
            else:
                unread += 1
    return {trace.key: trace for trace in by_id.values()}, unread


def is_reset(record):
    return record[0] == "0" or "0" in record[3]


def is_enabled(record):
    return record[1] == "1" or record[2] == "1" or (len(record) > 5 and record[5] == "1")


# per-cycle comparison over change points
def compare(a, b, margin):
    n = min(a.length(), b.length())
    result = {"compared": n, "differing": 0, "enabled": 0, "in_reset": 0, "reset_compared": 0, "windows": 0,
              "enables_differ": 0, "mutant_edge_only": 0, "unpatched_edge_only": 0, "pins_differ": 0,
              "first_enabled": None, "cut": a.length() != b.length() or a.total is None or b.total is None}
    if not a.cycles or not b.cycles or a.cycles[0] != 0 or b.cycles[0] != 0:
        result["cut"] = True
        return result
    i = j = 0
    at = 0
    reset_end = None
    was_reset = False
    while at < n:
        following = [n]
        if i + 1 < len(a.cycles):
            following.append(a.cycles[i + 1])
        if j + 1 < len(b.cycles):
            following.append(b.cycles[j + 1])
        end = min(following)
        span = end - at
        ra, rb = a.records[i], b.records[j]
        if is_reset(ra) or is_reset(rb):
            inside = span
            reset_end = end
            if not was_reset:
                result["windows"] += 1
            was_reset = True
        else:
            inside = 0 if reset_end is None else max(0, min(end, reset_end + margin) - at)
            was_reset = False
        result["reset_compared"] += inside
        if ra[:4] != rb[:4]:
            result["enables_differ"] += span
        if ra[4:] != rb[4:]:
            result["differing"] += span
            result["in_reset"] += inside
            if ra[4] == "1" and rb[4] == "0":
                result["unpatched_edge_only"] += span
            elif ra[4] == "0" and rb[4] == "1":
                result["mutant_edge_only"] += span
            else:
                result["pins_differ"] += span
            if is_enabled(ra) or is_enabled(rb) or ra[:4] != rb[:4]:
                result["enabled"] += span
                if result["first_enabled"] is None:
                    result["first_enabled"] = at
        at = end
        if i + 1 < len(a.cycles) and a.cycles[i + 1] == end:
            i += 1
        if j + 1 < len(b.cycles) and b.cycles[j + 1] == end:
            j += 1
    return result


def judge_run(unpatched, patched, margin):
    # rows per macro port, or None and why
    (ta, unread_a), (tb, unread_b) = read_traces(unpatched["trace"]), read_traces(patched["trace"])
    if ta is None or tb is None:
        return None, "no trace file"
    if unread_a or unread_b:
        return None, f"{unread_a + unread_b} trace lines not understood"
    if not ta or set(ta) != set(tb):
        return None, f"macro ports differ: {len(ta)} unpatched, {len(tb)} patched"
    rows = {}
    for key in sorted(ta):
        rows[key] = compare(ta[key], tb[key], margin)
        rows[key]["wrapper"] = ta[key].wrapper
    return rows, ""


def total(rows, field, keys):
    return sum(rows[key][field] for key in keys)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--tree", required=True)
    parser.add_argument("--case", action="append", default=[], help="a mutant patch that must pass")
    parser.add_argument("--bad", action="append", default=[], help="a patch that the probe must catch")
    parser.add_argument("--out", required=True)
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=600)
    parser.add_argument("--margin", type=int, default=64, help="cycles after a reset still in its window")
    parser.add_argument("--keep-traces", action="store_true")
    options = parser.parse_args()

    tree = os.path.abspath(options.tree)
    design = json.load(open(os.path.join(tree, "design.json")))
    rtl = design["files"]
    bench = design["bench"]["files"]
    runs = design["bench"]["plusargs"]
    period_ns = design["clocks"][0]["period_ns"]
    files = rtl + bench + PROBE_FILES
    os.makedirs(options.out, exist_ok=True)
    print(f"tree {tree}, {len(runs)} runs at {period_ns} ns")
    failed = False
    missing = [name for name in RESET_RUNS if name not in runs]
    if missing or not runs:
        print(f"FAIL bench.runs lacks {', '.join(missing) or 'every run'}")
        return 1
    cases = [(patch, False) for patch in options.case] + [(patch, True) for patch in options.bad]
    if not cases:
        print("FAIL no case given")
        return 1

    def run_all(folder):
        with concurrent.futures.ThreadPoolExecutor(max_workers=options.threads) as pool:
            return list(pool.map(lambda plusargs: run(folder, plusargs, period_ns, options.timeout), runs))

    summary = {"runs": runs, "period_ns": period_ns, "margin": options.margin, "cases": {}}
    start = time.time()
    folder = os.path.join(options.out, "unpatched")
    make_copy(tree, files, folder, None)
    built, log = build(folder, rtl, bench, options.threads)
    if not built:
        print(f"FAIL unpatched copy does not build ({log})")
        return 1
    print(f"unpatched copy built in {time.time() - start:.0f} s")
    base = run_all(folder)
    for result in base:
        print(f"{'PASS' if result['passed'] else 'FAIL'}  unpatched {result['plusargs']}  {result['seconds']:.0f} s  "
              f"({result['said']})")
        failed |= not result["passed"]
    if failed:
        print("PIN PROBE FAILED: the unpatched design fails its own runs")
        return 1

    for patch, bad in cases:
        name = os.path.basename(patch)[:-len(".patch")]
        wrapper = patched_module(patch)
        folder = os.path.join(options.out, name)
        print(f"\n== {name}{' (bad case)' if bad else ''}: wrapper {wrapper}")
        if wrapper is None:
            print(f"FAIL {name}: the patch names no rtl/*.sv file")
            failed = True
            continue
        applied, text = make_copy(tree, files, folder, patch)
        if not applied:
            print(f"FAIL {name}: the patch does not apply to {tree}\n{text.strip()}")
            failed = True
            continue
        clock = time.time()
        built, log = build(folder, rtl, bench, options.threads)
        if not built:
            print(f"FAIL {name}: the patched copy does not build ({log})")
            failed = True
            continue
        print(f"built in {time.time() - clock:.0f} s")
        mutant = run_all(folder)
        problems = []
        enabled = 0
        differing = 0
        record = {"wrapper": wrapper, "bad": bad, "runs": {}}
        print(f"{'run':22} {'bench':5} {'ports':>5} {'compared':>10} {'differing':>10} {'enabled':>8} "
              f"{'in reset':>9} {'reset cyc':>10} {'windows':>7}  differing kinds (mutant edge / unpatched edge / pins)")
        for plain, changed in zip(base, mutant):
            rows, why = judge_run(plain, changed, options.margin)
            label = plain["plusargs"]
            if rows is None:
                problems.append(f"{label}: {why}")
                print(f"{label:22} {'pass' if changed['passed'] else 'FAIL':5} traces not comparable: {why}")
                continue
            ours = [key for key in rows if rows[key]["wrapper"] == wrapper]
            others = [key for key in rows if rows[key]["wrapper"] != wrapper]
            if not ours:
                problems.append(f"{label}: no macro of {wrapper} in the traces")
                continue
            cut = [key for key in rows if rows[key]["cut"]]
            line = {field: total(rows, field, ours) for field in
                    ("compared", "differing", "enabled", "in_reset", "reset_compared", "enables_differ",
                     "mutant_edge_only", "unpatched_edge_only", "pins_differ")}
            windows = min(rows[key]["windows"] for key in ours)
            line.update({"ports": len(ours), "windows_min": windows, "bench_passed": changed["passed"],
                         "bench_said": changed["said"], "cut": cut,
                         "others_differing": total(rows, "differing", others),
                         "others_enabled": total(rows, "enabled", others),
                         "per_port": {key: rows[key] for key in ours}})
            record["runs"][label] = line
            enabled += line["enabled"] + line["others_enabled"]
            differing += line["differing"]
            print(f"{label:22} {'pass' if changed['passed'] else 'FAIL':5} {len(ours):5} {line['compared']:10} "
                  f"{line['differing']:10} {line['enabled']:8} {line['in_reset']:9} {line['reset_compared']:10} "
                  f"{windows:7}  {line['mutant_edge_only']} / {line['unpatched_edge_only']} / {line['pins_differ']}"
                  + (f"; other macros: {line['others_differing']} differing, {line['others_enabled']} enabled"
                     if line["others_differing"] else ""))
            for key in ours:
                first = rows[key]["first_enabled"]
                if first is not None:
                    print(f"    {key}: {rows[key]['enabled']} differing cycles while enabled, first at cycle {first}")
            if cut:
                problems.append(f"{label}: traces of {len(cut)} macro ports cut short or of unequal length")
            if not changed["passed"]:
                problems.append(f"{label}: the patched run fails its own checks ({changed['said']})")
            if line["enables_differ"]:
                problems.append(f"{label}: enables or reset pins differ in {line['enables_differ']} cycles")
            if windows < (2 if label in RESET_RUNS else 1):
                problems.append(f"{label}: {windows} reset windows seen at some macro")
        summary["cases"][name] = record
        caught = enabled > 0
        if not bad:
            if caught:
                problems.append(f"{enabled} differing cycles while enabled")
            if differing == 0:
                problems.append("no cycle differs: the probe sees no change of this mutant")
            if len(record["runs"]) != len(runs):
                problems.append(f"{len(record['runs'])} of {len(runs)} runs compared")
            for problem in problems:
                print(f"FAIL {name}: {problem}")
            if not problems:
                print(f"PASS  {name}: {differing} differing cycles over {len(runs)} runs, none while enabled")
            failed |= bool(problems)
        else:
            # caught only with every run compared
            if caught and len(record["runs"]) == len(runs):
                print(f"PASS  {name} caught: {enabled} differing cycles while enabled; "
                      f"also {len(problems)} other findings")
            else:
                print(f"FAIL {name}: bad case not caught ({enabled} differing cycles while enabled, "
                      f"{len(record['runs'])} of {len(runs)} runs compared)")
                for problem in problems:
                    print(f"     {problem}")
                failed = True
        if not options.keep_traces:
            for result in mutant:
                if os.path.exists(result["trace"]):
                    os.remove(result["trace"])

    if not options.keep_traces:
        for result in base:
            if os.path.exists(result["trace"]):
                os.remove(result["trace"])
    summary["seconds"] = time.time() - start
    with open(os.path.join(options.out, "summary.json"), "w") as out:
        json.dump(summary, out, indent=1)
    print(f"\nsummary in {os.path.join(options.out, 'summary.json')}, {summary['seconds']:.0f} s")
    print("PIN PROBE FAILED" if failed else "PIN PROBE PASSED")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
