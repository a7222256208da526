"""handoff-summary: the shift typical model written with the slow corner's delays, as with both corners loaded"""

RUNS = [
    ("handoff-timing", "", {}),
    ("handoff-summary", r"^FAIL models shift: setup slack at \d+ budget outputs lower at slow than at typical; not lower: [1-9]", {}),
]


def damage(folder):
    text = open(f"{folder}/moonbow_slr_shift_slow.lib").read()
    assert "library (moonbow_slr_shift_slow)" in text, "no library moonbow_slr_shift_slow"
    text = text.replace("library (moonbow_slr_shift_slow)", "library (moonbow_slr_shift_typical)")
    open(f"{folder}/moonbow_slr_shift_typical.lib", "w").write(text)
