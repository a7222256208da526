#!/usr/bin/env python3
"""Check a block's GDS against its DEF: one top cell of the design's name, the die's outline, and no empty cell
other than those allowed (the SRAM models, which have no layout)."""
import argparse
import re
import sys

import klayout.db as kdb


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--gds", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--allow-empty", nargs="*", default=[])
    arguments = parser.parse_args()

    design, units, die = None, None, None
    with open(arguments.def_file) as handle:
        for line in handle:
            words = line.split()
            if words[:1] == ["DESIGN"]:
                design = words[1]
            elif words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                units = int(words[3])
            elif words[:1] == ["DIEAREA"]:
                die = [int(number) / units for number in re.findall(r"-?\d+", line)]
                break
    if design is None or units is None or die is None or len(die) != 4:
        sys.exit(f"FAIL {arguments.def_file}: DESIGN, UNITS or a rectangular DIEAREA missing")

    layout = kdb.Layout()
    layout.read(arguments.gds)
    failures = []
    tops = [cell.name for cell in layout.top_cells()]
    if tops != [design]:
        failures.append(f"top cells {tops}, expected [{design}]")
    else:
        box = layout.top_cell().dbbox()
        found = [box.left, box.bottom, box.right, box.top]
        if any(abs(a - b) > 0.001 for a, b in zip(found, die)):
            failures.append(f"outline {found} um, die {die} um")
    empty = sorted(cell.name for cell in layout.each_cell() if cell.bbox().empty())
    unexpected = [name for name in empty if name not in arguments.allow_empty]
    if unexpected:
        failures.append(f"empty cells {unexpected[:5]}")

    for failure in failures:
        print(f"FAIL GDS: {failure}")
    print(f"GDS: top cell {', '.join(tops)}, {layout.cells()} cells, outline {die[2] - die[0]:.3f} x "
          f"{die[3] - die[1]:.3f} um, empty cells {', '.join(empty) or 'none'}")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
