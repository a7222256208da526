"""handoff-views, handoff-gds: the abstract LEF without its obstruction on M3"""
import re

RUNS = [
    ("handoff-views", r"^FAIL LEF obstructions .*without: 1 \(M3\)", {}),
    ("handoff-gds", r"^FAIL GDS obstructions against LEF: .*not inside the LEF's obstruction \['M3 ", {}),
]


def damage(folder):
    path = f"{folder}/moonbow_slr.lef"
    head, obstructions = open(path).read().split("\n  OBS\n")
    obstructions, count = re.subn(r"\s*LAYER M3 ;\n\s*RECT [^\n]*;\n", "\n", obstructions)
    assert count == 1, "no obstruction on M3"
    open(path, "w").write(head + "\n  OBS\n" + obstructions)
