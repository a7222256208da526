"""handoff-summary: the functional fast model written with the slow corner's delays, as with both corners loaded"""

RUNS = [
    ("handoff-timing", "", {}),
    ("handoff-summary", r"^FAIL models func: setup slack at \d+ budget outputs lower at typical than at fast; not lower: [1-9]", {}),
]


def damage(folder):
    text = open(f"{folder}/moonbow_slr_func_slow.lib").read()
    assert "library (moonbow_slr_func_slow)" in text, "no library moonbow_slr_func_slow"
    text = text.replace("library (moonbow_slr_func_slow)", "library (moonbow_slr_func_fast)")
    open(f"{folder}/moonbow_slr_func_fast.lib", "w").write(text)
