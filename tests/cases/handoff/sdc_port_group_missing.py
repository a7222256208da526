"""handoff-sdc-check: the functional SDC without the register ring's budgets"""

RUNS = [("handoff-sdc-check", r"^FAIL port slack ring in setup .*only by the project's: 51 ",
         {"HANDOFF_MODES": "func", "HANDOFF_CORNERS": "slow"})]


def damage(folder):
    path = f"{folder}/moonbow_slr_func.sdc"
    lines = open(path).read().split("\n")
    kept = [line for line in lines if not (line.startswith("set_") and "[get_ports {ring_" in line)]
    assert len(lines) - len(kept) == 4, "no four ring budget lines"
    open(path, "w").write("\n".join(kept))
