"""handoff-sdc-check: the functional SDC's fabric budgets counted from clk_core instead of clk_fab"""
import re

RUNS = [("handoff-sdc-check", r"^FAIL port slack fab (in|out) (setup|hold) ",
         {"HANDOFF_MODES": "func", "HANDOFF_CORNERS": "slow"})]


def damage(folder):
    path = f"{folder}/moonbow_slr_func.sdc"
    text = open(path).read()
    text, count = re.subn(r"^(set_(?:in|out)put_delay -clock )clk_fab( .*\[get_ports \{fab_)", r"\g<1>clk_core\2", text,
                          flags=re.M)
    assert count == 4, f"{count} fabric budget lines against clk_fab"
    open(path, "w").write(text)
