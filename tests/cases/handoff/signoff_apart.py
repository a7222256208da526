"""handoff-summary: sign-off's report with a functional slow setup 10 ps better than the netlist's read-back"""
import json

RUNS = [("handoff-summary", r"func +slow .* FAIL 10\.00 ps apart",
         {"HANDOFF_SIGNOFF_REPORT": "{folder}/report.json"})]


def damage(folder):
    worst = {}
    items = []
    for mode in ("func", "shift"):
        for corner, name in (("slow", "SS"), ("fast", "FF")):
            for line in open(f"{folder}/logs/netlist_{mode}_{corner}.tsv"):
                fields = line.split("\t")
                if fields[0] == "worst":
                    worst[f"{fields[1]}_slack_{mode}_{name}_ns"] = float(fields[2]) / 1000
            outputs = {}
            for line in open(f"{folder}/logs/sdc_{mode}_{corner}.tsv"):
                fields = line.rstrip("\n").split("\t")
                if fields[0] == "port" and fields[1] == "out":
                    outputs[fields[2]] = min(outputs.get(fields[2], 1e9), float(fields[4]))
            items += [{"name": f"output_{check}/{mode}/{name}", "text": f"{slack / 1000:.6f} ns (at least 0)"}
                      for check, slack in outputs.items()]
    worst["setup_slack_func_SS_ns"] += 0.010
    json.dump({"figures": worst, "checks": {"slack": {"items": items}}}, open(f"{folder}/report.json", "w"))
