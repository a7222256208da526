#!/usr/bin/env python3
# Bad case for scripts/gds_layers.py: a copy of a GDS with one standard cell moved, which no metal-only change may do
import argparse
import os
import sys

import klayout.db as db

parser = argparse.ArgumentParser(description="Write a copy of a GDS with one standard-cell instance moved")
parser.add_argument("gds", help="GDS to copy (not changed)")
parser.add_argument("folder", help="folder for the copy")
parser.add_argument("--top", default="moonbow_slr")
parser.add_argument("--cell", default="NAND2*", help="cell name pattern of the instance to move")
parser.add_argument("--dx", type=float, default=0.216, help="um; 0.216 is four placement sites")
parser.add_argument("--dy", type=float, default=0.0, help="um")
args = parser.parse_args()

layout = db.Layout()
layout.read(args.gds)
# the first instance of a matching cell, in the file's order
instance = None
for found in db.LayoutQuery(f"instances of {args.top}.{args.cell}").each(layout):
    instance = found.inst()  # valid only while the query runs: taken here
    break
if instance is None:
    sys.exit(f"no instance of {args.cell} in {args.top}")
name = instance.property(1)  # the instance name, as the DEF-to-GDS writer stores it
was = instance.dcplx_trans
instance.dcplx_trans = db.DCplxTrans(args.dx, args.dy) * was

os.makedirs(args.folder, exist_ok=True)
path = os.path.join(args.folder, os.path.basename(args.gds))
if os.path.abspath(path) == os.path.abspath(args.gds):
    sys.exit("the copy would replace the original")
layout.write(path)
print(f"moved {name or '(unnamed)'} ({instance.cell.name}) from {was.disp} by {args.dx:g},{args.dy:g} um: {path}")
