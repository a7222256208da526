#!/usr/bin/env python3
"""Write the pin order of a placed block from its DEF: each signal pin's edge, layer and centre, in order along each edge."""
import argparse
import re
import sys

EDGES = ("north", "east", "south", "west")
PIN = re.compile(r"^\s*-\s+(\S+)\s+\+\s+NET\s+(\S+)(.*)$")
SHAPE = re.compile(r"\+\s*LAYER\s+(\S+)(?:\s+MASK\s+\d+)?\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)")
LOCATION = re.compile(r"\+\s*(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)")


def fail(message):
    sys.exit(f"FAIL {message}")


def read_def(path):
    """Design name, die box and the PINS section's statements."""
    design, units, die, statements = None, None, None, []
    inside = False
    current = ""
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if not inside:
                if words[0] == "DESIGN":
                    design = words[1]
                elif words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                    units = int(words[3])
                elif words[0] == "DIEAREA":
                    numbers = [int(word) for word in re.findall(r"-?\d+", line)]
                    if len(numbers) != 4:
                        fail(f"{path}: the die is not a rectangle: {line.strip()}")
                    die = numbers
                elif words[0] == "PINS":
                    inside = True
                elif words[0] == "COMPONENTS" and die is None:
                    fail(f"{path}: no DIEAREA before COMPONENTS")
                continue
            if words[:2] == ["END", "PINS"]:
                break
            current += " " + line.strip()
            if current.rstrip().endswith(";"):
                statements.append(current.strip())
                current = ""
    if not inside:
        fail(f"{path}: no PINS section")
    if design is None or units is None or die is None:
        fail(f"{path}: DESIGN, UNITS or DIEAREA missing")
    return design, units, die, statements


def transform(box, x, y, orientation):
    """A pin shape, given about its placement point, in die coordinates (DEF orientations, as R0, R90 and so on)."""
    x0, y0, x1, y1 = box
    turns = {"N": lambda a, b: (a, b), "S": lambda a, b: (-a, -b), "E": lambda a, b: (b, -a), "W": lambda a, b: (-b, a),
             "FN": lambda a, b: (-a, b), "FS": lambda a, b: (a, -b), "FE": lambda a, b: (-b, -a), "FW": lambda a, b: (b, a)}
    if orientation not in turns:
        fail(f"unknown pin orientation {orientation}")
    corners = [turns[orientation](a, b) for a, b in ((x0, y0), (x1, y1))]
    return (x + min(c[0] for c in corners), y + min(c[1] for c in corners),
            x + max(c[0] for c in corners), y + max(c[1] for c in corners))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    design, units, die, statements = read_def(arguments.def_file)
    die_x0, die_y0, die_x1, die_y1 = die
    rows = []
    supplies = []
    for statement in statements:
        match = PIN.match(statement)
        if not match:
            fail(f"unparsed pin statement: {statement[:100]}")
        name = match.group(1)
        use = re.search(r"\+\s*USE\s+(\w+)", statement)
        if use and use.group(1) in ("POWER", "GROUND"):
            supplies.append(f"{name} ({use.group(1).lower()}, {len(SHAPE.findall(statement))} shapes)")
            continue
        direction = re.search(r"\+\s*DIRECTION\s+(\w+)", statement)
        shapes = SHAPE.findall(statement)
        location = LOCATION.search(statement)
        if not shapes or not location:
            fail(f"pin {name} has no placed shape")
        x, y, orientation = int(location.group(2)), int(location.group(3)), location.group(4)
        layer, *numbers = shapes[0]
        box = transform([int(number) for number in numbers], x, y, orientation)
        if box[2] <= box[0] or box[3] <= box[1]:
            fail(f"pin {name} has a shape without area on {layer}")
        touching = [edge for edge, on in zip(EDGES, (box[3] >= die_y1, box[2] >= die_x1, box[1] <= die_y0,
                                                     box[0] <= die_x0)) if on]
        if len(touching) != 1:
            fail(f"pin {name} at ({x / units}, {y / units}) lies on {len(touching)} die edges")
        centre = ((box[0] + box[2]) / 2 / units, (box[1] + box[3]) / 2 / units)
        rows.append((touching[0], name, direction.group(1).lower() if direction else "-", layer, centre))

    if not rows:
        fail(f"{arguments.def_file}: no signal pins")

    # South and north run west to east, west and east run south to north.
    lines = [f"# {design} pin order, from {arguments.def_file}",
             f"# Die {(die_x1 - die_x0) / units:.3f} x {(die_y1 - die_y0) / units:.3f} um. North and south edges run "
             "west to east, east and west edges south to north; x and y are pin centres in um.",
             f"{'edge':<6} {'index':>5}  {'pin':<28} {'direction':<9} {'layer':<5} {'x':>9} {'y':>8}"]
    summary = []
    for edge in EDGES:
        on_edge = [row for row in rows if row[0] == edge]
        along = 0 if edge in ("north", "south") else 1
        on_edge.sort(key=lambda row: (row[4][along], row[1]))
        for index, (_, name, direction, layer, (x, y)) in enumerate(on_edge, 1):
            lines.append(f"{edge:<6} {index:>5}  {name:<28} {direction:<9} {layer:<5} {x:>9.3f} {y:>8.3f}")
        layers = sorted({row[3] for row in on_edge})
        summary.append(f"{edge} {len(on_edge)} ({', '.join(layers) or 'none'})")
    lines.append(f"# {len(rows)} signal pins: {'; '.join(summary)}")
    if supplies:
        lines.append(f"# Supply pins, not ordered: {'; '.join(supplies)}")
    with open(arguments.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print(f"Pin order: {len(rows)} signal pins, {'; '.join(summary)}")


if __name__ == "__main__":
    main()
