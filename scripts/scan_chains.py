#!/usr/bin/env python3
"""Trace the scan chains of a flat netlist, compare them with the chain file and write the shift bench's inputs."""
import argparse
import re
import sys
from collections import defaultdict

CHAIN_COUNT = 16
SPREAD_MAX = 0.10

SCAN_FLOP = re.compile(r"^SDF[HL]x\d+_ASAP7_75t_")
LOCKUP = re.compile(r"^DLL")
BUFFER = re.compile(r"^(BUF|HB)[^_]*_ASAP7_75t_")
INVERTER = re.compile(r"^(INV|CKINV)[^_]*_ASAP7_75t_")
CLOCK_GATE = re.compile(r"^ICGx\w+_ASAP7_75t_\w+$")
# Spare cells carry this prefix. By rule their flops stand on no chain: the membership check and the shift
# simulation's chain lengths leave them out, and nothing else.
SPARE_PREFIX = "spare_"
INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)\s*$", re.S)
PIN = re.compile(r"\.(\w+)\s*\(\s*((?:\\\S+\s)|[^()]*?)\s*\)", re.S)
ASSIGN = re.compile(r"^\s*assign\s+(\\\S+\s|\S+)\s*=\s*(\\\S+\s|\S+)\s*$", re.S)

# Every size and threshold of the clock gate: the enable is latched while the clock is low.
CLOCK_GATE_MODEL = """module {name} (
  input  logic CLK,
  input  logic ENA,
  input  logic SE,
  output logic GCLK
);
  logic enable_latched;
  always_latch begin
    if (!CLK) enable_latched = ENA | SE;
  end
  assign GCLK = CLK & enable_latched;
endmodule
"""


def plain(name):
    name = name.strip()
    return name[1:] if name.startswith("\\") else name


def read_netlist(path, top):
    with open(path) as handle:
        text = handle.read()
    text = re.sub(r"//[^\n]*", "", text)
    match = re.search(r"\bmodule\s+" + re.escape(top) + r"\b(.*?)\bendmodule\b", text, re.S)
    if not match:
        sys.exit(f"FAIL no module {top} in {path}")
    body = match.group(1)
    instances = {}
    aliases = {}
    for statement in body.split(";"):
        words = statement.strip()
        if not words or re.match(r"^(input|output|inout|wire|reg)\b", words) or words.startswith("("):
            continue
        assign = ASSIGN.match(statement)
        if assign:
            aliases[plain(assign.group(2))] = plain(assign.group(1))
            continue
        instance = INSTANCE.match(statement)
        if not instance:
            sys.exit(f"FAIL unparsed netlist statement: {words[:120]}")
        pins = {pin: plain(net) for pin, net in PIN.findall(instance.group(3)) if not net.startswith("{")}
        instances[plain(instance.group(2))] = (instance.group(1), pins, instance.group(3).strip() == "")
    return instances, aliases


def read_chains(path):
    chains = {}
    current = None
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            if words[0] == "chain":
                current = int(words[1])
                chains[current] = {"scan_in": words[2], "scan_out": words[3], "cells": []}
            elif current is not None and len(words) == 5 and words[0].isdigit():
                chains[current]["cells"].append({"name": words[1], "kind": words[2], "clock": words[3],
                                                 "inverts": int(words[4])})
            else:
                sys.exit(f"FAIL unparsed line {number} of {path}: {line.strip()}")
    return chains


def loads_by_net(instances):
    loads = defaultdict(list)
    for name, (master, pins, _) in instances.items():
        if SCAN_FLOP.match(master) and "SI" in pins:
            loads[pins["SI"]].append((name, "flop"))
        elif LOCKUP.match(master) and "D" in pins:
            loads[pins["D"]].append((name, "lockup"))
        elif (BUFFER.match(master) or INVERTER.match(master)) and "A" in pins:
            loads[pins["A"]].append((name, "inverter" if INVERTER.match(master) else "buffer"))
    return loads


def next_element(net, loads, instances, aliases, scan_out):
    """The chain element or scan_out that a net reaches through buffers and inverters, with the inversions on the way."""
    found = []
    stack = [(net, 0)]
    seen = set()
    while stack:
        current, inversions = stack.pop()
        if current in seen:
            continue
        seen.add(current)
        if current == scan_out or aliases.get(current) == scan_out:
            found.append(("port", scan_out, inversions))
        for name, kind in loads.get(current, []):
            if kind in ("flop", "lockup"):
                found.append((kind, name, inversions))
            else:
                output = instances[name][1].get("Y")
                if output:
                    stack.append((output, inversions + (kind == "inverter")))
    return found


def trace(chain, loads, instances, aliases):
    """Cells from scan_in to scan_out as the netlist connects them, and the inversions between cells."""
    cells = []
    inverters = 0
    net = chain["scan_in"]
    problem = None
    while True:
        found = next_element(net, loads, instances, aliases, chain["scan_out"])
        if len(found) != 1:
            names = ", ".join(name for _, name, _ in found[:3]) or "nothing"
            problem = f"after {len(cells)} cells the chain reaches {names}"
            break
        kind, name, inversions = found[0]
        inverters += inversions
        if kind == "port":
            break
        if any(cell == name for cell, _ in cells[-1:]) or len(cells) > len(instances):
            problem = f"loop at {name}"
            break
        cells.append((name, kind))
        pins = instances[name][1]
        net = pins.get("QN") if kind == "flop" else pins.get("Q")
        if net is None:
            problem = f"{name} drives nothing"
            break
    return cells, inverters, problem


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--top", default="moonbow_slr")
    parser.add_argument("--models", nargs="*", default=[], help="simulation models, to find cells without one")
    parser.add_argument("--plusargs", help="write the shift bench's chain lengths and inversions here")
    parser.add_argument("--extra-models", help="write models of the clock gates and empty cells that lack one here")
    arguments = parser.parse_args()

    instances, aliases = read_netlist(arguments.netlist, arguments.top)
    chains = read_chains(arguments.chains)
    loads = loads_by_net(instances)
    failures = 0

    # Each chain as the netlist connects it, against the chain file
    print(f"  {'chain':>5} {'flops':>6} {'file':>6} {'lockups':>7} {'inverts':>7}  remark")
    lengths = []
    plusargs = []
    for index in range(CHAIN_COUNT):
        if index not in chains:
            print(f"FAIL chain {index} is not in {arguments.chains}")
            failures += 1
            continue
        chain = chains[index]
        cells, inverters, problem = trace(chain, loads, instances, aliases)
        flops = sum(1 for _, kind in cells if kind == "flop")
        listed = [(cell["name"], cell["kind"]) for cell in chain["cells"]]
        listed_flops = sum(1 for _, kind in listed if kind == "flop")
        parity = sum(cell["inverts"] for cell in chain["cells"]) % 2
        if problem is None and cells != listed:
            first = next((position for position, pair in enumerate(zip(cells, listed), 1) if pair[0] != pair[1]),
                         min(len(cells), len(listed)) + 1)
            problem = f"netlist order departs from the chain file at position {first}"
        if problem is None and (inverters + sum(1 for _, kind in cells if kind == "flop")) % 2 != parity:
            problem = f"{inverters} inverters between cells change the chain's polarity"
        lockups = sum(1 for _, kind in cells if kind == "lockup")
        print(f"  {index:>5} {flops:>6} {listed_flops:>6} {lockups:>7} {parity:>7}  {problem or ''}".rstrip())
        if problem:
            failures += 1
        lengths.append(flops)
        plusargs.append(f"+length{index}={listed_flops} +invert{index}={parity}")

    # Lengths from the netlist, within 10% of each other
    if lengths:
        shortest, longest = min(lengths), max(lengths)
        spread = (longest - shortest) / shortest if shortest else 1.0
        ok = len(lengths) == CHAIN_COUNT and spread <= SPREAD_MAX
        print(f"{'PASS' if ok else 'FAIL'} chain lengths from the netlist: {len(lengths)} chains of {shortest} to "
              f"{longest} flops, {100 * spread:.1f}% apart (at most {100 * SPREAD_MAX:.0f}% of the shortest)")
        failures += not ok

    # Every scan flop in exactly one chain, the spare flops in none
    chained = set()
    for chain in chains.values():
        chained.update(cell["name"] for cell in chain["cells"] if cell["kind"] == "flop")
    all_flops = {name for name, (master, _, _) in instances.items() if SCAN_FLOP.match(master)}
    spares = {name for name in all_flops if name.startswith(SPARE_PREFIX)}
    scan_flops = all_flops - spares
    outside = sorted(scan_flops - chained)
    missing = sorted(chained - all_flops)
    spares_chained = sorted(spares & chained)
    ok = not outside and not missing and not spares_chained
    print(f"{'PASS' if ok else 'FAIL'} chain membership: {len(scan_flops)} scan flops in the netlist, {len(outside)} "
          f"in no chain {outside[:2]}, {len(missing)} listed but absent {missing[:2]}; {len(spares)} spare flops "
          f"left out, {len(spares_chained)} of them in a chain {spares_chained[:2]}")
    failures += not ok

    # Simulation inputs: plusargs, the sizes of the clock gate that repair chose, and empty modules for cells that
    # only take room (taps, fill)
    if arguments.plusargs:
        with open(arguments.plusargs, "w") as handle:
            handle.write("\n".join(plusargs) + "\n")
    if arguments.extra_models:
        modelled = set()
        for path in arguments.models:
            with open(path) as handle:
                modelled.update(re.findall(r"^\s*module\s+(\w+)", handle.read(), re.M))
        masters = defaultdict(lambda: True)
        for master, pins, empty in instances.values():
            masters[master] &= empty
        with open(arguments.extra_models, "w") as handle:
            for master, empty in sorted(masters.items()):
                if master in modelled:
                    continue
                if CLOCK_GATE.match(master):
                    handle.write(CLOCK_GATE_MODEL.format(name=master))
                elif empty:
                    handle.write(f"module {master}();\nendmodule\n")
                else:
                    print(f"FAIL no simulation model for {master}")
                    failures += 1

    print("SCAN CHAINS " + ("FAILED" if failures else "PASSED"))
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
