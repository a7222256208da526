"""handoff-summary: sign-off's report with the fast functional output hold 5 ps below the stand-alone SDC's"""
import json

RUNS = [("handoff-summary", r"func +fast +hold .* FAIL 5\.00 ps apart", {"HANDOFF_SIGNOFF_REPORT": "{folder}/report.json"})]


def damage(folder):
    figures = {}
    items = []
    for mode in ("func", "shift"):
        for corner, name in (("slow", "SS"), ("typical", "TT"), ("fast", "FF")):
            for line in open(f"{folder}/logs/netlist_{mode}_{corner}.tsv"):
                fields = line.rstrip("\n").split("\t")
                if fields[0] == "worst":
                    figures[f"{fields[1]}_slack_{mode}_{name}_ns"] = float(fields[2]) / 1000
            worst = {}
            for line in open(f"{folder}/logs/sdc_{mode}_{corner}.tsv"):
                fields = line.rstrip("\n").split("\t")
                if fields[0] == "port" and fields[1] == "out":
                    worst[fields[2]] = min(worst.get(fields[2], 1e9), float(fields[4]))
            for check, slack in worst.items():
                if (mode, corner, check) == ("func", "fast", "hold"):
                    slack -= 5
                items.append({"name": f"output_{check}/{mode}/{name}", "status": "pass",
                              "text": f"{slack / 1000:.6f} ns (at least 0)"})
    json.dump({"figures": figures, "checks": {"slack": {"items": items}}}, open(f"{folder}/report.json", "w"))
