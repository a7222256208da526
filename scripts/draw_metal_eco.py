#!/usr/bin/env python3
"""Draw a metal-only change: the region of its edits in the final DEF, with the spare cells that it used, the free
spares around them, and the wiring of the nets that it routed, by layer."""
import argparse
import re
import sys

import klayout.db as db

from draw_layout import Canvas, Legend, fail, read_def, read_lefs

LAYER_COLORS = {"M1": 0x9e9e9e, "M2": 0x1e88e5, "M3": 0x43a047, "M4": 0xfb8c00, "M5": 0x8e24aa, "M6": 0xe53935,
                "M7": 0x00897b}
WIRE_WIDTH = 0.036
MARGIN_UM = 6.0


def routed_segments(path, names):
    """(layer, x1, y1, x2, y2) in um of the regular wiring of the named nets, and the via points."""
    text = open(path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    start = text.index("\nNETS ")
    section = text[start:text.index("\nEND NETS", start)]
    segments = []
    vias = []
    found = set()
    for match in re.finditer(r"\n\s*- (\S+) .*?;(?=\n)", section, re.S):
        name = match.group(1).replace("\\", "")
        if name not in names:
            continue
        found.add(name)
        statement = match.group(0)
        if "+ ROUTED" not in statement:
            continue
        for part in re.split(r"\bNEW\b", statement.split("+ ROUTED", 1)[1]):
            words = part.split()
            if not words:
                continue
            layer = words[0]
            x = y = None
            for px, py in re.findall(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+-?\d+)?\s*\)", part.split("RECT")[0]):
                nx = x if px == "*" else int(px) / units
                ny = y if py == "*" else int(py) / units
                if x is not None and (nx, ny) != (x, y):
                    segments.append((layer, x, y, nx, ny))
                x, y = nx, ny
            if re.search(r"\)\s+VIA\w*\s*$|\)\s+VIA\w*\s*;", part) and x is not None:
                vias.append((x, y))
    missing = sorted(set(names) - found)
    if missing:
        fail(f"nets not in {path}: {' '.join(missing[:5])}")
    return segments, vias


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--def", dest="def_file", required=True, help="final DEF of the change")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--edits", required=True, help="edit list of eco/metal_edits.py")
    parser.add_argument("--nets", required=True, help="nets that the change routed")
    parser.add_argument("--out", required=True)
    parser.add_argument("--title", default="metal-only change")
    parser.add_argument("--width", type=int, default=1600)
    arguments = parser.parse_args()

    masters, sites = read_lefs(arguments.lef)
    design = read_def(arguments.def_file, masters, sites)
    used = set()
    for line in open(arguments.edits):
        fields = line.rstrip("\n").split("\t")
        if line.startswith("#") or len(fields) < 3:
            continue
        if fields[2]:
            used.add(fields[1])
    edited = {fields.split("\t")[1] for fields in open(arguments.edits) if not fields.startswith("#")
              and len(fields.split("\t")) > 2 and not fields.split("\t")[2]}
    names = set(open(arguments.nets).read().split())
    segments, vias = routed_segments(arguments.def_file, names)
    if not used or not segments:
        fail("no used spare or no routed wire to draw")

    # The region: every used spare and routed wire, with a margin
    region = db.DBox()
    for name in used | edited:
        if name not in design.components:
            fail(f"cell {name} of the edits is not in the DEF")
        region += design.components[name].box
    for _layer, x1, y1, x2, y2 in segments:
        region += db.DBox(min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2))
    region = region.enlarged(MARGIN_UM, MARGIN_UM) & design.die

    left, right = Canvas.MARGIN[:2]
    text_px = 13
    legend = Legend(arguments.width - left - right, text_px)
    legend.text(arguments.title, 1.15)
    legend.entry((0xd32f2f,), f"spare cells used ({len(used)})")
    legend.entry((0xa5d6a7,), "free spare cells")
    legend.entry((0x90caf9,), "cells whose pins were rewired")
    legend.entry((0xdedede,), "other cells")
    legend.newline()
    for layer, color in LAYER_COLORS.items():
        if any(segment[0] == layer for segment in segments):
            legend.entry((color,), f"{layer} wiring of the routed nets")
    legend.text(f"x {region.left:.1f} to {region.right:.1f} um, y {region.bottom:.1f} to {region.top:.1f} um "
                f"of the die; {len(names)} nets routed", 0.9)
    canvas = Canvas(region, arguments.width, legend.height())

    other = canvas.layer(0xdedede, 0xc8c8c8)
    free = canvas.layer(0xa5d6a7, 0x66bb6a)
    rewired = canvas.layer(0x90caf9, 0x42a5f5)
    spares = canvas.layer(0xd32f2f, 0x8e0000)
    for name, component in design.components.items():
        if not component.box.overlaps(region) or component.box.width() > 5:
            continue
        if name in used:
            spares.insert(component.box)
        elif name in edited:
            rewired.insert(component.box)
        elif name.startswith("spare_"):
            free.insert(component.box)
        elif not re.match(r"^(FILLER|DECAP|TAPCELL)", component.master.name):
            other.insert(component.box)
    wires = {layer: canvas.layer(color) for layer, color in LAYER_COLORS.items()}
    for layer, x1, y1, x2, y2 in segments:
        if layer not in wires:
            fail(f"wire on {layer}, which has no colour")
        wires[layer].insert(db.DBox(min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2)).enlarged(WIRE_WIDTH / 2,
                                                                                                 WIRE_WIDTH / 2))
    dots = canvas.layer(0x212121)
    for x, y in vias:
        dots.insert(db.DBox(x - 0.03, y - 0.03, x + 0.03, y + 0.03))
    canvas.outline(canvas.layer(0x222222, line=2), region)
    legend.draw(canvas, region.left, region.bottom - canvas.pixels(Canvas.MARGIN[3]))
    canvas.save(arguments.out)
    print(f"region {region}; {len(used)} spares used, {len(edited)} cells rewired, {len(segments)} wire segments")


if __name__ == "__main__":
    sys.exit(main())
