"""handoff-summary: sign-off's report at the requirements' clocks with a functional slow setup 10 ps better than the
read-back of func_1g"""
import json

RUNS = [("handoff-summary", r"func_1g +slow .* FAIL 10\.00 ps apart",
         {"HANDOFF_SIGNOFF_1G_REPORT": "{folder}/report_1g.json"})]


def damage(folder):
    worst = {}
    items = []
    for corner, name in (("slow", "SS"), ("fast", "FF")):
        for line in open(f"{folder}/logs/netlist_func_1g_{corner}.tsv"):
            fields = line.split("\t")
            if fields[0] == "worst":
                worst[f"{fields[1]}_slack_func_{name}_ns"] = float(fields[2]) / 1000
        outputs = {}
        for line in open(f"{folder}/logs/sdc_func_1g_{corner}.tsv"):
            fields = line.rstrip("\n").split("\t")
            if fields[0] == "port" and fields[1] == "out":
                outputs[fields[2]] = min(outputs.get(fields[2], 1e9), float(fields[4]))
        items += [{"name": f"output_{check}/func/{name}", "text": f"{slack / 1000:.6f} ns (at least 0)"}
                  for check, slack in outputs.items()]
    worst["setup_slack_func_SS_ns"] += 0.010
    json.dump({"figures": worst, "checks": {"slack": {"items": items}}}, open(f"{folder}/report_1g.json", "w"))
