"""handoff-sdc-check: a crossing bound of the functional SDC names a synchronizer bit that the netlist lacks"""

RUNS = [("handoff-sdc-check", r"^FAIL objects found +patterns that match nothing: 1 \(\{get_pins .*stage1_q\[7\]",
         {"HANDOFF_MODES": "func", "HANDOFF_CORNERS": "slow"})]


def damage(folder):
    path = f"{folder}/moonbow_slr_func.sdc"
    text = open(path).read()
    name = "u_re_fifo.u_write_pointer_sync.stage1_q[6]$_DFF_P_/D"
    assert text.count(name) == 2, "no RE FIFO crossing bounds"
    open(path, "w").write(text.replace(name, name.replace("[6]", "[7]"), 1))
