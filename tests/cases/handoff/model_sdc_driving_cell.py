"""handoff-write-models: a set_driving_cell inside a block of the functional SDC, which the model's copy would keep"""

RUNS = [("handoff-write-models", r"^FAIL .*: a set_driving_cell that is not a line of its own",
         {"HANDOFF_SDC_func": "{folder}/moonbow_slr_func.sdc", "HANDOFF_MODES": "func", "HANDOFF_CORNERS": "slow"})]


def damage(folder):
    path = f"{folder}/moonbow_slr_func.sdc"
    text = open(path).read()
    line = "set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]"
    assert line in text, "no set_driving_cell line"
    open(path, "w").write(text.replace(line, "if {1} { " + line + " }"))
