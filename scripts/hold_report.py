#!/usr/bin/env python3
"""Write the hand-off's hold report from the checks' logs: hold-buffer area per clock against its budget (SRAM
inputs apart), hold WNS per clock for each mode and corner, and shift hold at the fast corner per scan chain with
each chain's length and the spread of the lengths."""
import argparse
import re
import sys

BUDGET_SHARE = 0.10
SPREAD_MAX = 0.10


def fail(message):
    print(f"FAIL hold report: {message}")
    sys.exit(1)


def read(path):
    try:
        with open(path) as handle:
            return handle.read().splitlines()
    except OSError as error:
        fail(f"cannot read {path}: {error}")


def hold_buffers(path):
    """Rows of the own check's table (group, buffers, area) and the standard-cell area without the spare cells, which
    the budget uses; a fifth column, the share with the spares, is read past"""
    lines = read(path)
    if not any(line.startswith("HOLD BUFFER CHECK PASSED") for line in lines):
        fail(f"{path}: the hold-buffer check did not pass")
    start = next((number for number, line in enumerate(lines) if line.startswith("Hold buffers by the clock")), None)
    if start is None or not lines[start + 1].split()[:1] == ["group"]:
        fail(f"{path}: no hold-buffer table")
    rows = []
    for line in lines[start + 2:]:
        match = re.match(r"^  (\S.*?)\s+(\d+)\s+([\d.]+)\s+([\d.]+)(?:\s+([\d.]+))?$", line)
        if not match:
            break
        rows.append((match.group(1), int(match.group(2)), float(match.group(3))))
    if not rows or rows[-1][0] != "total":
        fail(f"{path}: the hold-buffer table has no total row")
    area = next((float(match.group(1)) for line in lines
                 for match in [re.search(r"hold-buffer area\s+[\d.]+ um2 of ([\d.]+) um2 standard-cell area", line)]
                 if match), None)
    if area is None:
        fail(f"{path}: no standard-cell area")
    return rows[:-1], rows[-1], area


def netlist_facts(path):
    """Worst hold and hold by capturing clock (ps)"""
    worst, clocks = None, {}
    for number, line in enumerate(read(path), 1):
        fields = line.split("\t")
        if fields[0] == "worst" and fields[1] == "hold":
            worst = float(fields[2])
        elif fields[0] == "clock" and fields[1] == "hold":
            clocks[fields[2]] = float(fields[3])
        elif fields[0] not in ("worst", "clock", "reference", "port"):
            fail(f"unparsed line {number} of {path}: {line}")
    if worst is None or not clocks:
        fail(f"{path}: no hold figures")
    return worst, clocks


def shift_hold(path):
    lines = read(path)
    if not any(line.startswith("SHIFT HOLD CHECK PASSED") for line in lines):
        fail(f"{path}: the shift hold check did not pass")
    chains = {}
    for line in lines:
        match = re.match(r"^\s+(\d+)\s+(\d+)\s+(-?[\d.]+)\s+(\d+)\s+(\S+) \((\d+|out)\)$", line)
        if match:
            chains[int(match.group(1))] = (float(match.group(3)), int(match.group(4)), match.group(5), match.group(6))
    return chains


def chain_lengths(path):
    lengths = {}
    for number, line in enumerate(read(path), 1):
        match = re.match(r"^chain (\d+) \S+ \S+ flops (\d+)$", line)
        if match:
            lengths[int(match.group(1))] = int(match.group(2))
        elif not re.match(r"^(#|\d+ \S+ (flop|lockup) \S+ [01]$|\s*$)", line):
            fail(f"unparsed line {number} of {path}: {line}")
    if not lengths:
        fail(f"{path}: no chain")
    return lengths


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--design", required=True)
    parser.add_argument("--hold-buffers", required=True, help="log of the own check hold-buffers")
    parser.add_argument("--shift-hold", required=True, help="log of the own check shift-hold at the fast corner")
    parser.add_argument("--chains", required=True, help="the hand-off's scan chain file")
    parser.add_argument("--netlist", nargs="+", required=True, metavar="MODE:CORNER:FACTS",
                        help="facts of the netlist's read-back per mode and corner")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    groups, total, cell_area = hold_buffers(arguments.hold_buffers)
    runs = []
    for entry in arguments.netlist:
        parts = entry.split(":", 2)
        if len(parts) != 3:
            fail(f"--netlist wants MODE:CORNER:FACTS, not {entry}")
        runs.append((parts[0], parts[1], *netlist_facts(parts[2])))
    chains = shift_hold(arguments.shift_hold)
    lengths = chain_lengths(arguments.chains)
    failures = []
    out = [f"# {arguments.design} hold report: hold buffers, hold slack by clock, shift hold by scan chain", ""]

    # Hold buffers by the clock of the endpoint that each feeds, SRAM inputs on lines of their own
    out.append(f"Hold buffers on the final netlist, fast corner, functional mode (budget: under "
               f"{100 * BUDGET_SHARE:.0f}% of the {cell_area:.2f} um2 standard-cell area without the spare cells)")
    out.append(f"  {'clock':<12} {'logic':>16} {'SRAM inputs':>16} {'other':>16} {'all':>16} {'% cells':>8}")
    clocks = {}
    for group, count, area in groups:
        clock, _, kind = group.partition(", ")
        column = {"": "logic", "SRAM inputs": "sram"}.get(kind, "other")
        clocks.setdefault(clock, {"logic": (0, 0.0), "sram": (0, 0.0), "other": (0, 0.0)})
        previous = clocks[clock][column]
        clocks[clock][column] = (previous[0] + count, previous[1] + area)

    def cell(pair):
        return f"{pair[0]:>5} {pair[1]:>8.2f} um2"

    for clock, columns in sorted(clocks.items()):
        count = sum(pair[0] for pair in columns.values())
        area = sum(pair[1] for pair in columns.values())
        out.append(f"  {clock:<12} {cell(columns['logic']):>16} {cell(columns['sram']):>16} {cell(columns['other']):>16} "
                   f"{cell((count, area)):>16} {100 * area / cell_area:>7.2f}%")
    share = total[2] / cell_area
    ok = share < BUDGET_SHARE
    out.append(f"  {'total':<12} {'':>16} {'':>16} {'':>16} {cell((total[1], total[2])):>16} {100 * share:>7.2f}%")
    out.append(f"{'PASS' if ok else 'FAIL'} hold-buffer area {100 * share:.2f}% of the standard-cell area "
               f"(under {100 * BUDGET_SHARE:.0f}%)")
    if not ok:
        failures.append("hold-buffer area")
    out.append("")

    # Hold WNS per clock, each mode and corner
    names = sorted({clock for *_, by_clock in runs for clock in by_clock})
    out.append("Hold WNS by capturing clock on the final netlist and its SPEF (ps)")
    out.append(f"  {'mode':<6} {'corner':<7} " + " ".join(f"{name:>10}" for name in names) + f" {'worst':>10}")
    for mode, corner, worst, by_clock in runs:
        values = " ".join(f"{by_clock[name]:>10.2f}" if name in by_clock else f"{'-':>10}" for name in names)
        out.append(f"  {mode:<6} {corner:<7} {values} {worst:>10.2f}")
        if worst < 0:
            failures.append(f"hold in {mode} at {corner}")
    worst_hold = min(worst for _, _, worst, _ in runs)
    out.append(f"{'PASS' if worst_hold >= 0 else 'FAIL'} hold WNS {worst_hold:.2f} ps over "
               f"{len(runs)} mode and corner runs")
    out.append("")

    # Shift hold per chain at the fast corner, with the chain's length
    missing = sorted(set(lengths) ^ set(chains))
    if missing:
        fail(f"chains {missing[:5]} are not in both {arguments.chains} and {arguments.shift_hold}")
    shortest, longest = min(lengths.values()), max(lengths.values())
    spread = (longest - shortest) / shortest
    out.append("Shift-mode hold at the fast corner by scan chain (ps)")
    out.append(f"  {'chain':>5} {'flops':>6} {'worst':>8} {'failing':>8}  worst endpoint (position)")
    for chain in sorted(chains):
        worst, failing, endpoint, position = chains[chain]
        out.append(f"  {chain:>5} {lengths[chain]:>6} {worst:>8.2f} {failing:>8}  {endpoint} ({position})")
    worst_chain = min(chains.values())[0]
    ok = worst_chain >= 0
    out.append(f"{'PASS' if ok else 'FAIL'} shift hold {worst_chain:.2f} ps over {len(chains)} chains")
    if not ok:
        failures.append("shift hold")
    ok = spread <= SPREAD_MAX
    out.append(f"{'PASS' if ok else 'FAIL'} chain lengths {shortest} to {longest} flops, spread {longest - shortest} "
               f"flops ({100 * spread:.1f}% of the shortest, at most {100 * SPREAD_MAX:.0f}%)")
    if not ok:
        failures.append("chain lengths")

    out.append("")
    out.append(f"HOLD REPORT {'FAILED: ' + ', '.join(failures) if failures else 'PASSED'}")
    with open(arguments.out, "w") as handle:
        handle.write("\n".join(out) + "\n")
    print("\n".join(out))
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
