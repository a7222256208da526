#!/usr/bin/env python3
"""Hold a hand-off's LEF pins and pin order to the footprint DEF: every signal pin on the same layer with the same
shape in the same place, and the same order along each edge."""
import argparse
import os
import re
import subprocess
import sys
import tempfile

PIN = re.compile(r"^\s*-\s+(\S+)\s+\+\s+NET\s+\S+(.*)$")
SHAPE = re.compile(r"\+\s*LAYER\s+(\S+)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)")
LOCATION = re.compile(r"\+\s*(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+N\b")


def footprint_pins(path):
    """Pin name to its set of (layer, x0, y0, x1, y1) in nm, from the footprint's PINS section"""
    text = open(path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    section = re.search(r"^PINS \d+ ;\n(.*?)^END PINS", text, re.M | re.S).group(1)
    pins = {}
    for statement in re.findall(r"^\s*- .*?;\s*$", section, re.M | re.S):
        name = PIN.match(statement.splitlines()[0]).group(1)
        location = LOCATION.search(statement)
        if not location:
            sys.exit(f"FAIL footprint: pin {name} has no place with orientation N")
        x, y = (int(value) * 1000 // units for value in location.groups())
        pins[name] = {(layer, x + int(a) * 1000 // units, y + int(b) * 1000 // units,
                       x + int(c) * 1000 // units, y + int(d) * 1000 // units)
                      for layer, a, b, c, d in SHAPE.findall(statement)}
    return pins


def lef_pins(path):
    """Signal pin name to its set of (layer, x0, y0, x1, y1) in nm, from the macro's LEF"""
    pins = {}
    name, use, layer, shapes = None, None, None, set()
    for line in open(path):
        words = line.replace(";", " ").split()
        if not words:
            continue
        if words[0] == "PIN":
            name, use, layer, shapes = words[1], "SIGNAL", None, set()
        elif name and words[0] == "USE":
            use = words[1]
        elif name and words[0] == "LAYER":
            layer = words[1]
        elif name and words[0] == "RECT":
            a, b, c, d = (round(float(value) * 1000) for value in words[1:5])
            shapes.add((layer, a, b, c, d))
        elif name and words[0] == "END" and len(words) > 1 and words[1] == name:
            if use not in ("POWER", "GROUND"):
                pins[name] = shapes
            name = None
    return pins


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--footprint", required=True)
    parser.add_argument("--lef", required=True)
    parser.add_argument("--pin-order", required=True)
    parser.add_argument("--pin-order-script", required=True)
    arguments = parser.parse_args()
    failures = 0

    expected, found = footprint_pins(arguments.footprint), lef_pins(arguments.lef)
    missing = sorted(set(expected) - set(found))
    extra = sorted(set(found) - set(expected))
    moved = sorted(name for name in set(expected) & set(found) if expected[name] != found[name])
    ok = not (missing or extra or moved)
    failures += not ok
    print(f"{'PASS' if ok else 'FAIL'} footprint LEF pins: {len(expected)} in the footprint, {len(found)} in the LEF; "
          f"missing {len(missing)} {missing[:3]}, not in the footprint {len(extra)} {extra[:3]}, "
          f"other layer or shape {len(moved)} {moved[:3]}")

    with tempfile.TemporaryDirectory() as folder:
        order = os.path.join(folder, "pin_order.txt")
        subprocess.run([sys.executable, arguments.pin_order_script, "--def", arguments.footprint, "--out", order],
                       check=True, stdout=subprocess.DEVNULL)
        expected_lines = open(order).read().splitlines()[1:]
    # The supply pins come from the power grid, not from the footprint.
    found_lines = [line for line in open(arguments.pin_order).read().splitlines()[1:] if not line.startswith("# Supply")]
    differing = [index for index, (a, b) in enumerate(zip(expected_lines, found_lines)) if a != b]
    ok = len(expected_lines) == len(found_lines) and not differing
    failures += not ok
    first = found_lines[differing[0]].split()[:3] if differing else []
    print(f"{'PASS' if ok else 'FAIL'} footprint pin order: {len(found_lines)} lines against {len(expected_lines)} "
          f"from the footprint, {len(differing)} differ {first}")
    print("FOOTPRINT VIEWS " + ("FAILED" if failures else "PASSED"))
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
