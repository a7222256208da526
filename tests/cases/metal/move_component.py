#!/usr/bin/env python3
# metal_report: a copy of a DEF with one placed cell moved by one site, which a metal-only change may never do
import re
import sys

source, target = sys.argv[1], sys.argv[2]
text = open(source).read()
start = text.index("\nCOMPONENTS ")
match = re.compile(r"(\n\s*- \S+ \S+ \+ PLACED \( )(-?\d+)( -?\d+ \) \S+ ;)").search(text, start)
if not match:
    sys.exit("no placed cell in the DEF")
moved = match.group(1) + str(int(match.group(2)) + 54) + match.group(3)
open(target, "w").write(text[:match.start()] + moved + text[match.end():])
print(f"moved:{match.group(0).strip()} by 54 units in x")
