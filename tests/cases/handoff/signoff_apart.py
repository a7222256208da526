"""handoff-summary: sign-off's report with a functional slow setup 10 ps better than the netlist's read-back"""
import json

RUNS = [("handoff-summary", r"func +slow .* FAIL 10\.00 ps apart",
         {"HANDOFF_SIGNOFF_REPORT": "{folder}/report.json"})]


def damage(folder):
    worst = {}
    for mode in ("func", "shift"):
        for corner, name in (("slow", "SS"), ("fast", "FF")):
            for line in open(f"{folder}/logs/netlist_{mode}_{corner}.tsv"):
                fields = line.split("\t")
                if fields[0] == "worst":
                    worst[f"{fields[1]}_slack_{mode}_{name}_ns"] = float(fields[2]) / 1000
    worst["setup_slack_func_SS_ns"] += 0.010
    json.dump({"figures": worst}, open(f"{folder}/report.json", "w"))
