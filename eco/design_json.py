#!/usr/bin/env python3
"""Writes the design description of a patched tree with paths from the project's root, for sign-off. The flow's
constraints and settings are not patched, and stay the project's own."""

import json
import os
import sys

tree, out = sys.argv[1], sys.argv[2]
prefix = os.path.relpath(tree, os.getcwd())
with open(os.path.join(tree, "design.json")) as file:
    design = json.load(file)


def rooted(path):
    return os.path.join(prefix, path)


design["files"] = [rooted(path) for path in design["files"]]
design["inc"] = [rooted(path) for path in design.get("inc") or []]
design["bench"]["files"] = [rooted(path) for path in design["bench"]["files"]]
design["bench"]["inc"] = [rooted(path) for path in design["bench"].get("inc") or []]
design["spec"] = rooted(design["spec"])
design["model"] = rooted(design["model"])
text = json.dumps(design, indent=1) + "\n"
if not os.path.exists(out) or open(out).read() != text:
    with open(out, "w") as file:
        file.write(text)
