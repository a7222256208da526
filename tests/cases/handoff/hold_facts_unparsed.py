"""handoff-hold-report: a line that the hold report cannot read in the fast functional netlist facts"""

RUNS = [("handoff-hold-report", r"^FAIL hold report: unparsed line \d+ of .*netlist_func_fast\.tsv", {})]


def damage(folder):
    with open(f"{folder}/logs/netlist_func_fast.tsv", "a") as handle:
        handle.write("slack\thold\t-3.0\n")
