#!/usr/bin/env python3
"""Compares the DEF of a metal-only change with its base: every cell must keep its master, place and orientation,
and only the listed nets may change. Reports the nets rerouted, the wire length added and the layers whose wiring
changed."""

import argparse
import re
import sys


def section(text, name):
    start = text.index(f"\n{name} ")
    return text[start:text.index(f"\nEND {name}", start)]


def components(text):
    found = {}
    for match in re.finditer(r"\n\s*- (\S+) (\S+)([^;]*);", section(text, "COMPONENTS")):
        name, master, rest = match.groups()
        place = re.search(r"\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", rest)
        found[name] = (master, place.groups() if place else None)
    return found


def nets(text):
    return {match.group(1): match.group(0) for match in re.finditer(r"\n\s*- (\S+) .*?;(?=\n)", section(text, "NETS"),
                                                                        re.S)}


def wiring(statement):
    """Wire length (DEF units) per layer of one net's regular wiring."""
    length = {}
    if "+ ROUTED" not in statement:
        return length
    body = statement.split("+ ROUTED", 1)[1]
    for segment in re.split(r"\bNEW\b", body):
        words = segment.split()
        if not words:
            continue
        layer = words[0]
        points = re.findall(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+-?\d+)?\s*\)", segment.split("RECT")[0])
        x = y = None
        for px, py in points:
            nx = x if px == "*" else int(px)
            ny = y if py == "*" else int(py)
            if x is not None:
                length[layer] = length.get(layer, 0) + abs(nx - x) + abs(ny - y)
            x, y = nx, ny
    return length


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--base", required=True)
    parser.add_argument("--final", required=True)
    parser.add_argument("--nets", required=True, help="the nets that the change routes")
    args = parser.parse_args()
    base_text = open(args.base).read()
    final_text = open(args.final).read()
    failures = []
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", base_text).group(1))

    # Cells
    base_cells = components(base_text)
    final_cells = components(final_text)
    added = sorted(set(final_cells) - set(base_cells))
    removed = sorted(set(base_cells) - set(final_cells))
    changed = sorted(name for name in set(base_cells) & set(final_cells) if base_cells[name] != final_cells[name])
    print(f"cells: {len(base_cells)} in the base, {len(added)} added, {len(removed)} removed, "
          f"{len(changed)} with another master, place or orientation")
    for label, names in (("added", added), ("removed", removed), ("changed", changed)):
        if names:
            failures.append(f"{len(names)} cells {label}: {' '.join(names[:5])}")

    # Special nets (the grid) and pins must be the same
    for name in ("SPECIALNETS", "PINS"):
        if section(base_text, name) != section(final_text, name):
            failures.append(f"{name} differ")

    # Nets
    listed = set(open(args.nets).read().split())
    base_nets = nets(base_text)
    final_nets = nets(final_text)
    rerouted = sorted(name for name in final_nets if base_nets.get(name) != final_nets[name])
    unlisted = [name for name in rerouted if name.replace("\\", "") not in listed and name not in listed]
    if unlisted:
        failures.append(f"{len(unlisted)} nets changed that the change does not route: {' '.join(unlisted[:5])}")
    if sorted(set(base_nets) - set(final_nets)):
        failures.append("nets removed: " + " ".join(sorted(set(base_nets) - set(final_nets))[:5]))
    before = {}
    after = {}
    for name in rerouted:
        for totals, statement in ((before, base_nets.get(name, "")), (after, final_nets[name])):
            length = wiring(statement)
            for layer, value in length.items():
                totals[layer] = totals.get(layer, 0) + value
    new_nets = [name for name in rerouted if name not in base_nets]
    print(f"nets rerouted: {len(rerouted)} ({len(new_nets)} new, {len(rerouted) - len(new_nets)} existing)")
    print(f"  {'layer':6} {'before um':>10} {'after um':>10} {'added um':>10}")
    layers = sorted(set(before) | set(after), key=lambda layer: (len(layer), layer))
    for layer in layers:
        old = before.get(layer, 0) / units
        new = after.get(layer, 0) / units
        print(f"  {layer:6} {old:10.1f} {new:10.1f} {new - old:10.1f}")
    total_old = sum(before.values()) / units
    total_new = sum(after.values()) / units
    print(f"  {'total':6} {total_old:10.1f} {total_new:10.1f} {total_new - total_old:10.1f}")
    print(f"wire layers of the rerouted nets: {' '.join(layers)}")

    for failure in failures:
        print(f"FAIL {failure}")
    if failures:
        sys.exit(1)
    print("PASS every cell keeps its master, place and orientation; the grid and pins are unchanged; only the "
          "routed nets changed")


if __name__ == "__main__":
    main()
