"""handoff-scan-chains: two neighbouring flops of chain 3 swapped in the hand-off's chain file"""

RUNS = [("handoff-scan-chains", r"netlist order departs from the chain file at position 10", {})]


def damage(folder):
    path = f"{folder}/moonbow_slr.scan_chains.txt"
    lines = open(path).read().split("\n")
    start = lines.index(next(line for line in lines if line.startswith("chain 3 ")))
    first, second = lines[start + 10].split(), lines[start + 11].split()
    first[1], second[1] = second[1], first[1]
    lines[start + 10], lines[start + 11] = " ".join(first), " ".join(second)
    open(path, "w").write("\n".join(lines))
