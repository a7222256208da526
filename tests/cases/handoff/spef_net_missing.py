"""handoff-netlist: the slow SPEF without the parasitics of one net between cells"""
import os
import re

RUNS = [("handoff-netlist", r"^FAIL parasitics .*drivers with loads unannotated 1 ",
         {"HANDOFF_MODES": "func", "HANDOFF_CORNERS": "slow"})]


def damage(folder):
    path = f"{folder}/moonbow_slr_slow.spef"
    text = open(os.path.realpath(path)).read()
    match = re.search(r"\n\*D_NET \S+ [\d.eE+-]+\n\*CONN\n(?:\*I [^\n]*\n){2,}\*CAP\n.*?\*END\n", text, re.S)
    assert match, "no net between two or more cells"
    os.remove(path)
    open(path, "w").write(text[:match.start()] + "\n" + text[match.end():])
