#!/usr/bin/env python3
"""Write a run-time copy of a Liberty file whose clock gates pass the clock whatever their enables hold.

The clock arc of ASAP7's ICG cells carries the condition "(ENA) + (!ENA * SE)". OpenSTA then passes no rising edge
through a gate whose ENA or SE is held at 1, and the registers behind it go untimed. Sign-off times them from a copy
without that condition; this writes the same copy: the condition of each combinational timing arc from CLK is
dropped, its line left empty, and nothing else changes."""
import argparse
import gzip
import re
import sys

GATE_CONDITION = re.compile(r'^(\s*)when\s*:\s*"\(ENA\) \+ \(!ENA \* SE\)"\s*;\s*$')
CELL = re.compile(r'^\s*cell\s*\(\s*"?(\w+)"?\s*\)')
TIMING = re.compile(r"^\s*timing\s*\(\s*\)\s*\{")
RELATED_CLOCK = re.compile(r'^\s*related_pin\s*:\s*"CLK"\s*;')
COMBINATIONAL = re.compile(r"^\s*timing_type\s*:\s*combinational\w*\s*;")
TABLE = re.compile(r"^\s*\w+\s*\(")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lib", required=True, help="Liberty file, plain or gzipped")
    parser.add_argument("--out", required=True)
    parser.add_argument("--cells", default=r"^ICGx", help="cells whose clock arc is freed (regular expression)")
    arguments = parser.parse_args()

    opener = gzip.open if arguments.lib.endswith(".gz") else open
    with opener(arguments.lib, "rt") as handle:
        lines = handle.readlines()

    cell = None
    in_timing = related = combinational = False
    freed = {}
    for number, line in enumerate(lines):
        match = CELL.match(line)
        if match:
            cell = match.group(1)
            continue
        if TIMING.match(line):
            in_timing, related, combinational = True, False, False
            continue
        if not in_timing:
            continue
        related |= bool(RELATED_CLOCK.match(line))
        combinational |= bool(COMBINATIONAL.match(line))
        condition = GATE_CONDITION.match(line)
        if condition and related and combinational and cell and re.search(arguments.cells, cell):
            lines[number] = condition.group(1) + "\n"
            freed[cell] = freed.get(cell, 0) + 1
        # an arc's attributes end where its first table or the group itself ends
        if TABLE.match(line) or line.strip() == "}":
            in_timing = False

    if not freed:
        sys.exit(f"FAIL {arguments.lib}: no clock-gate arc with the condition (ENA) + (!ENA * SE)")
    with open(arguments.out, "w") as handle:
        handle.writelines(lines)
    print(f"{arguments.out}: clock arcs freed in {len(freed)} cells ({sum(freed.values())} arcs)")


if __name__ == "__main__":
    main()
