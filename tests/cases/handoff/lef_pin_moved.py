"""handoff-footprint, handoff-views, handoff-gds: the abstract LEF's pin re_ready moved 0.5 um along the south edge"""
import re

RUNS = [
    ("handoff-footprint", r"^FAIL footprint LEF pins: .*other layer or shape 1 ", {}),
    ("handoff-views", r"^FAIL LEF pins against DEF .*other shape or direction: 1 ", {}),
    ("handoff-gds", r"^FAIL GDS pins against LEF: .*LEF shapes not in the GDS 1 ", {}),
]


def damage(folder):
    path = f"{folder}/moonbow_slr.lef"
    text = open(path).read()
    text, count = re.subn(r"(PIN re_ready\n(?:.*\n){4}\s*RECT\s+)3\.504 0 3\.528", r"\g<1>4.004 0 4.028", text)
    assert count == 1, "no RECT of re_ready at 3.504 0 3.528"
    open(path, "w").write(text)
