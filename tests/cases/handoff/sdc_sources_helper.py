"""handoff-sdc-check: the shift SDC sources the sign-off helper again"""

RUNS = [("handoff-sdc-check", r'^FAIL plain SDC .*invalid command name "source"',
         {"HANDOFF_MODES": "shift", "HANDOFF_CORNERS": "fast"})]


def damage(folder):
    path = f"{folder}/moonbow_slr_shift.sdc"
    text = open(path).read()
    line = "set_units -time ps -capacitance fF"
    assert line in text, "no set_units line"
    open(path, "w").write(text.replace(line, line + "\nsource /opt/signoff/sdc.tcl"))
