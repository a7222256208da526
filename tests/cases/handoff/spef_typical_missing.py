"""handoff-netlist, handoff-summary: the hand-off without its typical SPEF"""
import os

RUNS = [
    ("handoff-netlist", r"^FAIL missing input: HANDOFF_SPEF = .*/moonbow_slr_typical\.spef is missing or empty",
     {"HANDOFF_MODES": "func", "HANDOFF_CORNERS": "typical"}),
    ("handoff-summary", r"^HANDOFF FAILED: .*view moonbow_slr_typical\.spef missing", {}),
]


def damage(folder):
    os.remove(f"{folder}/moonbow_slr_typical.spef")
