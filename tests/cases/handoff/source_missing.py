"""handoff-inputs: a source layout without its database"""
import os

RUNS = [("handoff-inputs", r"^FAIL missing input: .*/source/6_final\.odb", {"HANDOFF_SOURCE": "{folder}/source/6_final"})]


def damage(folder):
    os.makedirs(f"{folder}/source")
    for suffix in ("def", "gds"):
        open(f"{folder}/source/6_final.{suffix}", "w").write("not a layout\n")
