#!/usr/bin/env python3
"""Summary of a hand-off: the read-backs' figures in tables, the netlist's worst slack against sign-off's, the
stand-alone SDC's port slack against the project's SDC and sign-off's, the models' clock-to-output from corner to
corner, and the manifest: each view with the tool that wrote it, the tools that read it back and their verdicts, the
views left unchecked with the reason, and the files' checksums."""
import argparse
import glob
import hashlib
import json
import os
import re
import sys

# view (a glob under the hand-off folder): writer, read-back steps with what they check
SDC_VIEW = ("flow/handoff_sdc.tcl in OpenSTA: the project's SDC evaluated on the netlist with the SPEF of every "
            "corner, plain SDC with the helper's reference registers written out")
SDC_READERS = [("sdc", "OpenSTA without the helper: plain SDC, every object found, worst slack per clock and per port "
                       "group at each corner against the project's SDC with the helper"),
               ("budgets", "openroad, at the top")]
VIEWS = [
    ("{design}.gds", "the flow's KLayout (copied)",
     [("gds", "own GDSII reader (python): top cell, outline, pins and labels, obstructions against the LEF and DEF")]),
    ("{design}.lef", "the layout tool's write_abstract_lef",
     [("views", "openroad: size, pins, supplies and obstructions against the DEF"),
      ("gds", "python: size, pins and obstructions against the GDS")]),
    ("{design}_*_*.lib", "the layout tool's write_timing_model, a session a mode and corner with that corner's "
                         "Liberty only, from the project's SDC without set_driving_cell (func_1g: the functional SDC "
                         "with clk_core at 1.0 ns)",
     [("views", "openroad: pins and arcs against the DEF's ports"),
      ("budgets", "openroad: the stand-alone SDC's port budgets in a one-instance top, slack against the netlist's")]),
    ("{design}_*.spef", "openroad extract_parasitics, as sign-off extracts (the rules' one RC model at every corner)",
     [("netlist", "OpenSTA: annotation, worst setup and hold, against sign-off's"),
      ("sdc", "OpenSTA: timed with the stand-alone SDC")]),
    ("{design}.v", "the layout tool's write_verilog",
     [("netlist", "OpenSTA: every cell with Liberty, timed with the SPEF"),
      ("chains", "python: scan chains traced against the chain file")]),
    ("{design}.scan_chains.txt", "the layout tool, traced in the final database",
     [("chains", "python: against the netlist and the flow's chain file"),
      ("hold", "the layout tool: shift hold per chain")]),
    ("{design}.pin_order.txt", "scripts/pin_order.py from the DEF",
     [("gds", "python: each pin's centre on its GDS pin shape")]),
    ("{design}_func.sdc", SDC_VIEW, SDC_READERS),
    ("{design}_func_1g.sdc", SDC_VIEW + ", at the requirements' clocks (clk_core 1.0 ns, clk_fab 2.0 ns)", SDC_READERS),
    ("{design}_shift.sdc", SDC_VIEW, SDC_READERS),
    ("{design}.hold.rpt", "scripts/hold_report.py from the read-backs", [("hold", "its own verdicts")]),
]

# Parts of views that no read-back judges, with the reason
UNCHECKED = [
    ("SDC", "a plain SDC names one reference register a clock for every corner, where sign-off's helper picks one at "
            "each corner: port slacks are held within the stated tolerance of the helper's, not to equality"),
    ("SDC", "exceptions are judged by the objects they name and by worst slacks, not path by path"),
    ("SDC against sign-off", "sign-off's report gives the worst slack over all outputs only: the input port groups "
                             "are compared with the project's SDC in the same OpenSTA session set-up, not with "
                             "sign-off"),
    ("Liberty, func and func_1g", "the reset inputs and scan_out are bounded by set_max_delay "
                                  "-ignore_clock_latency, which a timing model cannot hold: their arcs are not "
                                  "compared with the netlist"),
    ("Liberty", "pulse-width and period arcs of the clock pins are read but not compared with the netlist"),
    ("GDS", "shapes inside the outline (DRC, LVS, antennas) are sign-off's; the hand-off checks extents, pins and "
            "labels only"),
]


def stated_offset(folder, design, mode):
    """Largest offset (ps) of a stand-alone SDC's reference registers from the helper's picks, as its header states.

    A plain SDC names one reference register for every corner, so each port of that clock moves by this much."""
    path = os.path.join(folder, f"{design}_{mode}.sdc")
    if not os.path.exists(path):
        fail(f"no stand-alone SDC {path}")
    offsets = [float(found) for found in re.findall(r"^#.*; at most ([0-9.]+) ps apart$", open(path).read(), re.M)]
    if not offsets:
        fail(f"{path} states no reference offset")
    return max(offsets)


def fail(message):
    print(f"FAIL summary: {message}")
    sys.exit(1)


def facts(path):
    try:
        with open(path) as handle:
            return [line.rstrip("\n").split("\t") for line in handle if line.strip()]
    except OSError as error:
        fail(f"cannot read {path}: {error}")


def step_verdicts(path):
    """Verdict of each read-back step from the step runner's closing lines"""
    verdicts = {}
    with open(path) as handle:
        for line in handle:
            match = re.match(r"^(PASS|FAIL)  (\S+)$", line.rstrip())
            if match:
                verdicts[match.group(2)] = match.group(1)
    if not verdicts:
        fail(f"{path}: no step verdict")
    return verdicts


def slack_report(path):
    """Figures of a sign-off report, and the texts of its slack items by name"""
    with open(path) as handle:
        content = json.load(handle)
    items = {item.get("name"): item.get("text", "")
             for item in content.get("checks", {}).get("slack", {}).get("items", [])}
    return content.get("figures", {}), items


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--design", required=True)
    parser.add_argument("--dir", required=True)
    parser.add_argument("--source", required=True)
    parser.add_argument("--revision", required=True)
    parser.add_argument("--modes", nargs="+", required=True)
    parser.add_argument("--corners", nargs="+", required=True)
    parser.add_argument("--signoff-corners", nargs="+", required=True, metavar="CORNER=SIGNOFF_CORNER")
    parser.add_argument("--signoff-report", help="sign-off's report.json of the same layout")
    parser.add_argument("--signoff-1g-report",
                        help="sign-off's report.json of the same layout at the requirements' clocks")
    parser.add_argument("--signoff-1g-modes", nargs="*", default=[], metavar="MODE=SIGNOFF_MODE",
                        help="modes at the requirements' clocks, each with the mode of that report it stands for")
    parser.add_argument("--signoff-optional", nargs="*", default=[], metavar="CORNER",
                        help="corners whose figures the report may lack: then unchecked")
    parser.add_argument("--signoff-tolerance", type=float, required=True, help="ps")
    parser.add_argument("--sdc-tolerance", type=float, required=True, help="ps")
    parser.add_argument("--checks", required=True, help="log of the read-back steps")
    arguments = parser.parse_args()

    logs = os.path.join(arguments.dir, "logs")
    names = dict(entry.split("=", 1) for entry in arguments.signoff_corners)
    verdicts = step_verdicts(arguments.checks)
    failures = []
    lines = []

    def say(text=""):
        lines.append(text)

    # Sign-off's report for each mode, with the name of its mode there: the grade's, or the one at the requirements'
    # clocks for a mode that stands for one of its modes
    stands_for = dict(entry.split("=", 1) for entry in arguments.signoff_1g_modes)
    reports = {}
    sources = {}
    for mode in arguments.modes:
        path = arguments.signoff_1g_report if mode in stands_for else arguments.signoff_report
        if path:
            if path not in reports:
                reports[path] = slack_report(path)
            sources[mode] = (path, stands_for.get(mode, mode))
    missing_report = {mode: "no sign-off report at the requirements' clocks given" if mode in stands_for
                      else "no sign-off report given" for mode in arguments.modes if mode not in sources}

    # Netlist and SPEF in OpenSTA against sign-off
    unchecked = []
    compared = []
    for path in reports:
        modes = [mode if there == mode else f"{mode} as {there}" for mode, (source, there) in sources.items() if source == path]
        compared.append(f"{path} for {', '.join(modes)}")
    say("Netlist and SPEF read back in OpenSTA: worst slack, ps" +
        (f" (sign-off: {'; '.join(compared)}; within {arguments.signoff_tolerance:g} ps)" if sources else ""))
    say(f"  {'mode':<7} {'corner':<7} {'setup':>9} {'sign-off':>9} {'hold':>9} {'sign-off':>9}  verdict")
    for mode in arguments.modes:
        report_path, there = sources.get(mode, (None, None))
        report = reports[report_path][0] if report_path else None
        for corner in arguments.corners:
            path = os.path.join(logs, f"netlist_{mode}_{corner}.tsv")
            worst = {fields[1]: float(fields[2]) for fields in facts(path) if fields[0] == "worst"}
            if set(worst) != {"setup", "hold"}:
                fail(f"{path}: no worst setup and hold")
            row = f"  {mode:<7} {corner:<7} {worst['setup']:>9.2f}"
            verdict = "-"
            keys = {check: f"{check}_slack_{there}_{names[corner]}_ns" for check in ("setup", "hold")}
            if report is not None and corner in arguments.signoff_optional and not all(key in report for key in keys.values()):
                row += f" {'-':>9} {worst['hold']:>9.2f} {'-':>9}  unchecked: the report has no {names[corner]} figures"
                unchecked.append(f"netlist {mode} at {corner}: {report_path} has no {names[corner]} figures")
            elif report is not None:
                theirs = {}
                for check, key in keys.items():
                    if key not in report:
                        fail(f"{report_path} has no figure {key}")
                    theirs[check] = 1000 * report[key]
                off = max(abs(worst[check] - theirs[check]) for check in theirs)
                verdict = f"{'PASS' if off <= arguments.signoff_tolerance else 'FAIL'} {off:.2f} ps apart"
                if off > arguments.signoff_tolerance:
                    failures.append(f"netlist {mode} {corner} against sign-off")
                row += f" {theirs['setup']:>9.2f} {worst['hold']:>9.2f} {theirs['hold']:>9.2f}  {verdict}"
            else:
                row += f" {'-':>9} {worst['hold']:>9.2f} {'-':>9}  unchecked: {missing_report[mode]}"
            say(row)
    say()

    # Stand-alone SDC: port groups against the project's SDC with the helper, outputs against sign-off
    say(f"Stand-alone SDC read back in OpenSTA without the helper: worst slack per port group, ps (project: its SDC "
        f"with the helper, within {arguments.sdc_tolerance:g} ps)")
    say(f"  {'mode':<7} {'corner':<7} {'group':<7} {'ports':<4} {'check':<6} {'count':>5} {'hand-off':>9} "
        f"{'project':>9} {'apart':>6}  worst port")
    outputs_seen = {}
    for mode in arguments.modes:
        for corner in arguments.corners:
            path = os.path.join(logs, f"sdc_{mode}_{corner}.tsv")
            for fields in facts(path):
                if fields[0] == "group":
                    group, kind, check, count, ours, port, project = fields[1:8]
                    ours_text = f"{float(ours):.2f}" if ours else "-"
                    project_text = f"{float(project):.2f}" if project else "-"
                    apart = f"{float(ours) - float(project):.2f}" if ours and project else "-"
                    say(f"  {mode:<7} {corner:<7} {group:<7} {kind:<4} {check:<6} {count:>5} {ours_text:>9} "
                        f"{project_text:>9} {apart:>6}  {port}")
                elif fields[0] == "port" and fields[1] == "out":
                    check, slack = fields[2], float(fields[4])
                    key = (mode, corner, check)
                    if key not in outputs_seen or slack < outputs_seen[key][0]:
                        outputs_seen[key] = (slack, fields[3])
    say()
    if sources:
        say(f"Stand-alone SDC against sign-off: worst slack over all outputs, ps (within {arguments.signoff_tolerance:g} ps, "
            f"or the SDC's stated reference offset and 0.1 ps where that is more)")
        say(f"  {'mode':<7} {'corner':<7} {'check':<6} {'hand-off':>9} {'sign-off':>9}  verdict")
        for mode in arguments.modes:
            if mode not in sources:
                say(f"  {mode:<7} unchecked: {missing_report[mode]}")
                continue
            report_path, there = sources[mode]
            items = reports[report_path][1]
            for corner in arguments.corners:
                for check in ("setup", "hold"):
                    name = f"output_{check}/{there}/{names[corner]}"
                    text = items.get(name)
                    ours = outputs_seen.get((mode, corner, check))
                    label = f"  {mode:<7} {corner:<7} {check:<6}"
                    if text is None and corner in arguments.signoff_optional:
                        say(f"{label} {'-':>9} {'-':>9}  unchecked: the report has no {name}")
                        unchecked.append(f"stand-alone SDC {mode} at {corner}: the report has no {name}")
                        continue
                    match = re.match(r"\s*(-?[\d.]+) ns", text or "")
                    if not match or ours is None:
                        say(f"{label} {'-':>9} {'-':>9}  FAIL: no {name} in the report, or no output timed")
                        failures.append(f"stand-alone SDC {mode} {corner} {check} outputs against sign-off")
                        continue
                    theirs = 1000 * float(match.group(1))
                    off = abs(ours[0] - theirs)
                    allowed = max(arguments.signoff_tolerance, stated_offset(arguments.dir, arguments.design, mode) + 0.1)
                    verdict = "PASS" if off <= allowed else "FAIL"
                    say(f"{label} {ours[0]:>9.2f} {theirs:>9.2f}  {verdict} {off:.2f} ps apart at {ours[1]}")
                    if verdict == "FAIL":
                        failures.append(f"stand-alone SDC {mode} {corner} {check} outputs against sign-off")
        say()

    # Port budgets from the models, and the clock-to-output from each corner to the next faster one
    say("Port budgets from the Liberty models in a one-instance top: worst slack, ps (block: the netlist's)")
    say(f"  {'mode':<7} {'corner':<7} {'clock':<10} {'ports':<4} {'check':<6} {'count':>5} {'slack':>9} {'block':>9} "
        f"{'optimism':>9}  worst port")
    outputs = {}
    for mode in arguments.modes:
        for corner in arguments.corners:
            path = os.path.join(logs, f"timing_{mode}_{corner}.tsv")
            for fields in facts(path):
                if fields[0] == "group":
                    clock, kind, check, count, slack, port, block, optimism = fields[1:9]
                    block = f"{float(block):.2f}" if block else "-"
                    say(f"  {mode:<7} {corner:<7} {clock:<10} {kind:<4} {check:<6} {count:>5} {float(slack):>9.2f} "
                        f"{block:>9} {float(optimism):>9.2f}  {port}")
                elif fields[0] == "port" and fields[1] == "out" and fields[2] == "setup":
                    outputs.setdefault(mode, {}).setdefault(corner, {})[fields[3]] = float(fields[5])
    say()
    for slow, fast in zip(arguments.corners, arguments.corners[1:]):
        for mode in arguments.modes:
            by_corner = outputs.get(mode, {})
            ports = sorted(set(by_corner.get(slow, {})) & set(by_corner.get(fast, {})))
            same = sorted(set(by_corner.get(slow, {})) ^ set(by_corner.get(fast, {})))
            not_slower = [port for port in ports if by_corner[slow][port] >= by_corner[fast][port]]
            ok = ports and not not_slower and not same
            say(f"{'PASS' if ok else 'FAIL'} models {mode}: setup slack at {len(ports)} budget outputs lower at {slow} "
                f"than at {fast}; not lower: {len(not_slower)} {not_slower[:3]}; timed at one corner only: {same[:3]}")
            if not ok:
                failures.append(f"models {mode} {slow} against {fast}")
    say()

    # Reference registers of the budgets, for the integration
    say("Reference registers of the port budgets (early and late clock arrival, ps): the stand-alone SDC's, and the "
        "helper's own pick at each corner")
    for mode in arguments.modes:
        for corner in arguments.corners:
            for source, label in (("sdc", "hand-off"), ("netlist", "helper")):
                for fields in facts(os.path.join(logs, f"{source}_{mode}_{corner}.tsv")):
                    if fields[0] == "reference":
                        say(f"  {mode:<7} {corner:<7} {fields[1]:<10} {label:<8} {float(fields[3]):>8.2f} "
                            f"{float(fields[4]):>8.2f}  {fields[2]}")
    say()

    # Every view of every mode and corner
    expected = [f"{arguments.design}_{corner}.spef" for corner in arguments.corners]
    expected += [f"{arguments.design}_{mode}_{corner}.lib" for mode in arguments.modes for corner in arguments.corners]
    expected += [f"{arguments.design}_{mode}.sdc" for mode in arguments.modes]
    for name in expected:
        if not os.path.isfile(os.path.join(arguments.dir, name)):
            failures.append(f"view {name} missing")

    # Manifest
    manifest = [f"# {arguments.design} hand-off views of {arguments.source}, repository at {arguments.revision}", "#",
                "# view: written by; read back by (step verdict)"]
    for pattern, writer, readers in VIEWS:
        found = sorted(glob.glob(os.path.join(arguments.dir, pattern.format(design=arguments.design))))
        if not found:
            failures.append(f"view {pattern.format(design=arguments.design)} missing")
            manifest.append(f"# {pattern.format(design=arguments.design)}: MISSING")
            continue
        for path in found:
            checks = "; ".join(f"{reader} ({verdicts.get(step, 'NOT RUN')})" for step, reader in readers)
            manifest.append(f"# {os.path.basename(path)}: {writer}; {checks}")
    manifest.append("#")
    manifest.append("# unchecked, with the reason:")
    manifest.extend(f"#   {what}: {reason}" for what, reason in UNCHECKED)
    for modes, what, variable in (([mode for mode in missing_report if mode not in stands_for], "", "HANDOFF_SIGNOFF_REPORT"),
                                  ([mode for mode in missing_report if mode in stands_for], " at the requirements' clocks",
                                   "HANDOFF_SIGNOFF_1G_REPORT")):
        if modes:
            manifest.append(f"#   netlist, SPEF and stand-alone SDC of {', '.join(modes)} against sign-off{what}: no "
                            f"sign-off report{what} was given ({variable})")
    manifest.extend(f"#   {entry}" for entry in unchecked)
    manifest.append("#")
    problems = [f"step {step}" for step, verdict in verdicts.items() if verdict != "PASS"] + failures
    manifest.append("# read-back steps: " + ", ".join(f"{step} {verdict}" for step, verdict in verdicts.items()))
    manifest.append("# verdict: " + ("HANDOFF FAILED: " + "; ".join(problems) if problems else "HANDOFF PASSED"))

    say("Unchecked:")
    say("\n".join(line[4:] for line in manifest if line.startswith("#   ")))
    say("HANDOFF " + ("FAILED: " + "; ".join(problems) if problems else "PASSED"))
    with open(os.path.join(arguments.dir, f"{arguments.design}.handoff_summary.txt"), "w") as handle:
        handle.write("\n".join(lines) + "\n")

    # Checksums of every view, the summary among them
    for path in sorted(glob.glob(os.path.join(arguments.dir, f"{arguments.design}*"))):
        manifest.append(f"{sha256(path)}  {os.path.basename(path)}")
    with open(os.path.join(arguments.dir, "MANIFEST.txt"), "w") as handle:
        handle.write("\n".join(manifest) + "\n")
    print("\n".join(lines))
    sys.exit(1 if problems else 0)


if __name__ == "__main__":
    main()
