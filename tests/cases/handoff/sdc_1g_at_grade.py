"""handoff-sdc-check: the stand-alone SDC at the requirements' clocks with the grade's periods, as written by a
session that lacked its clk_core period"""
import re

RUNS = [("handoff-sdc-check", r"^FAIL clock periods +clk_core 832(\.0+)?, clk_fab 1664(\.0+)? ps; wrong: 2 ",
         {"HANDOFF_MODES": "func_1g", "HANDOFF_CORNERS": "slow"})]


def damage(folder):
    path = f"{folder}/moonbow_slr_func_1g.sdc"
    text = open(path).read()
    text, count = re.subn(r"^(create_clock -name (clk_core|clk_fab) -period )(1000|2000)\b",
                          lambda match: match.group(1) + str(int(match.group(3)) * 832 // 1000), text, flags=re.M)
    assert count == 2, f"{count} clocks clk_core and clk_fab at 1000 and 2000 ps"
    open(path, "w").write(text)
