"""handoff-timing: the functional slow model's setup of re_valid 4.5 ns longer, past the RE input budget"""
import re

RUNS = [("handoff-timing", r"^FAIL budget clk_smp in setup .* at re_valid", {})]


def damage(folder):
    path = f"{folder}/moonbow_slr_func_slow.lib"
    text = open(path).read()
    start = text.index('pin("re_valid")')
    start = text.index("timing_type : setup_rising;", start)
    end = text.index("timing()", start)

    def longer(match):
        return ",".join(f"{float(value) + 4500:g}" for value in match.group(1).split(","))

    table = re.sub(r'(?<=")([-\d.,]+)(?=")', longer, text[start:end])
    assert table != text[start:end], "no setup table of re_valid"
    open(path, "w").write(text[:start] + table + text[end:])
