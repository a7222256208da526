#!/usr/bin/env python3
"""Failing setup paths grouped by family, and endpoint slack by unit, from the layout tool's path reports."""
import argparse
import collections
import re
import sys

LINE = re.compile(r"^\s*(?:(\d+)\s+([\d.]+)\s+)?(-?[\d.]+)\s+(-?[\d.]+)\s+([\^v])\s+(\S+)\s+\((\S+)\)")
BINS = [-250, -200, -150, -100, -50, 0, 50, 100, 1e9]


def family_name(name):
    name = name.split("/")[0]
    name = re.sub(r"\$_DFF_[PN]_$", "", name)
    name = re.sub(r"\[\d+\]$", "", name)
    name = re.sub(r"\[\d+\]", "[*]", name)
    return name


def unit_of(name):
    name = family_name(name)
    if name.startswith("u_correlator.g_lane"):
        return "u_correlator lanes"
    return name.split(".")[0] if "." in name else "ports"


def parse_paths(text):
    paths = []
    for block in text.split("Startpoint: ")[1:]:
        start = block.split()[0]
        end = re.search(r"Endpoint: (\S+)", block).group(1)
        clocks = re.findall(r"clocked by (\w+)", block)
        slack = re.search(r"(-?[\d.]+)\s+slack", block)
        if not slack:
            sys.exit(f"FAIL unparsed path {start} -> {end}")
        launch, capture = block.split("data arrival time", 1)
        cells = wires = 0.0
        depth = 0
        srams = set()
        launch_latency = None
        data = False
        for line in launch.splitlines():
            match = LINE.match(line)
            if not match:
                continue
            fanout, _, delay, time, _, pin, cell = match.groups()
            delay = float(delay)
            if not data:
                if pin.split("/")[0] == start.split("/")[0] or pin == start:
                    data = True
                    launch_latency = float(time) - delay if fanout else float(time)
                    if fanout:
                        cells += delay
                        depth += 1
                continue
            if cell.startswith("fake"):
                srams.add(cell)
            if fanout:
                cells += delay
                depth += 1
            else:
                wires += delay
        edge = re.search(r"^\s*(-?[\d.]+)\s+(-?[\d.]+)\s+clock \w+ \(rise edge\)", capture, re.M)
        capture_pin = re.search(r"^\s+(-?[\d.]+)\s+[\^v]\s+\S+/(?:CLK|clk|CK)\b", capture, re.M)
        network = re.search(r"^\s*(-?[\d.]+)\s+(-?[\d.]+)\s+clock network delay", capture, re.M)
        skew = 0.0
        if edge and launch_latency is not None:
            edge_time = float(edge.group(2))
            launch_edge = re.search(r"^\s*(-?[\d.]+)\s+(-?[\d.]+)\s+clock \w+ \(rise edge\)", launch, re.M)
            launch_edge = float(launch_edge.group(2)) if launch_edge else 0.0
            if network:
                capture_latency = float(network.group(1))
            else:
                times = [float(m.group(4)) for m in map(LINE.match, capture.splitlines()) if m]
                uncertainty = re.search(r"^\s*(-?[\d.]+)\s+(-?[\d.]+)\s+clock uncertainty", capture, re.M)
                before = float(uncertainty.group(2)) - float(uncertainty.group(1)) if uncertainty else (times[-1] if times else edge_time)
                capture_latency = before - edge_time
            crpr = re.search(r"^\s*(-?[\d.]+)\s+(-?[\d.]+)\s+clock reconvergence pessimism", capture, re.M)
            # capture minus launch arrival, with the derates and the pessimism credit: what the clocks cost the path
            skew = capture_latency - (launch_latency - launch_edge) + (float(crpr.group(1)) if crpr else 0.0)
        paths.append(dict(start=start, end=end, clocks=clocks, slack=float(slack.group(1)), cells=cells, wires=wires,
                          depth=depth, srams=srams, skew=skew))
    return paths


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--paths", required=True)
    parser.add_argument("--ends", required=True)
    parser.add_argument("--top", type=int, default=25)
    args = parser.parse_args()
    paths = parse_paths(open(args.paths).read())

    families = collections.defaultdict(list)
    for path in paths:
        families[(family_name(path["start"]), family_name(path["end"]))].append(path)
    rows = sorted(families.items(), key=lambda item: min(p["slack"] for p in item[1]))
    print(f"Endpoints at SS in the path report: {len(paths)} in {len(families)} families")
    print()
    print(f"{'unit':<20} {'start':<44} {'end':<44} {'n':>4} {'worst':>7} {'depth':>5} {'cell':>6} {'wire':>5} {'skew':>6}  sram")
    for (start, end), group in rows[:args.top]:
        worst = min(group, key=lambda p: p["slack"])
        print(f"{unit_of(end):<20} {start[-44:]:<44} {end[-44:]:<44} {len(group):>4} {worst['slack']:>7.1f} {worst['depth']:>5} "
              f"{worst['cells']:>6.1f} {worst['wires']:>5.1f} {worst['skew']:>6.1f}  {','.join(sorted(worst['srams'])) or '-'}")
    print()

    ends = collections.defaultdict(lambda: [0] * len(BINS))
    parsed = 0
    for line in open(args.ends):
        match = re.match(r"^(\S+)\s+\(\S+\)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+\((MET|VIOLATED)\)", line)
        if not match:
            match = re.match(r"^(\S+)\s+\(\S+\)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+\((MET|VIOLATED)\)", line)
            if not match:
                continue
        parsed += 1
        slack = float(match.groups()[-2])
        unit = unit_of(match.group(1))
        for index, edge in enumerate(BINS):
            if slack < edge:
                ends[unit][index] += 1
                break
    if not parsed:
        sys.exit("FAIL no endpoint parsed in " + args.ends)
    labels = ["<-250"] + [f"<{edge}" for edge in BINS[1:-1]] + [">=100"]
    print(f"Endpoint slack by unit (ps, {parsed} endpoints)")
    print(f"{'unit':<20} " + " ".join(f"{label:>7}" for label in labels))
    for unit in sorted(ends):
        print(f"{unit:<20} " + " ".join(f"{count:>7}" for count in ends[unit]))


if __name__ == "__main__":
    main()
