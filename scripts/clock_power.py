#!/usr/bin/env python3
"""Power of the clock networks by class and unit, from sign-off's per-instance table and activity file."""
import argparse
import json
import os
import re
import sys
import tomllib

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
NETWORK_COLUMNS = ["instance", "master", "clock", "class", "unit", "inner_gate", "outer_gate", "depth"]
TABLE_COLUMNS = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
TREE_CLASSES = ["tree_above", "tree_sram", "gate", "tree_below"]
REGISTER_CLASSES = ["register_free", "register_gated"]
CLASSES = TREE_CLASSES + REGISTER_CLASSES + ["sram"]
FIGURES = ["power_mw", "clock_power_mw", "sequential_power_mw", "combinational_power_mw", "macro_power_mw",
           "leakage_power_mw"]
TOLERANCE = 0.005
MACRO = re.compile(r"^(fakeram|fakeregfile)")
PHYSICAL = re.compile(r"^(FILLER|DECAP|TAPCELL)")
# Sign-off's activity script: one line a pin or port, then its fixed setter
ACTIVITY = re.compile(r'^set "::so::activity\((\S+)\)" \{(\S+) (\S+)\}$')
SETTER = [
    "foreach {objects setter} [list [get_pins -hierarchical *] sta::set_power_pin_activity [get_ports *] "
    "sta::set_power_input_port_activity] {",
    "    foreach object $objects {",
    "        set name [string map {\\\\ {} / .} [get_full_name $object]]",
    "        if {[info exists ::so::activity($name)]} { $setter $object {*}$::so::activity($name) }",
    "    }",
    "}",
]


def fail(message):
    print(f"FAIL clock power: {message}")
    sys.exit(1)


def lines_of(path):
    if not os.path.isfile(path):
        fail(f"no file {path}")
    with open(path) as file:
        return file.read().splitlines()


def number(text, path, index):
    try:
        return float(text)
    except ValueError:
        fail(f"{path} line {index}: {text!r} is no number")


def read_network(path):
    lines = lines_of(path)
    if not lines or lines[0].split("\t") != NETWORK_COLUMNS:
        fail(f"{path}: header is not {' '.join(NETWORK_COLUMNS)}")
    network = {}
    for index, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        if len(fields) != len(NETWORK_COLUMNS) or fields[3] not in CLASSES or not fields[7].isdigit():
            fail(f"{path} line {index}: cannot parse {line!r}")
        entry = dict(zip(NETWORK_COLUMNS, fields))
        entry["depth"] = int(entry["depth"])
        network[entry["instance"]] = entry
    if not network:
        fail(f"{path}: no instance")
    return network


def read_table(path):
    lines = lines_of(path)
    if not lines or lines[0].split("\t") != TABLE_COLUMNS:
        fail(f"{path}: header is not {' '.join(TABLE_COLUMNS)}")
    table = {}
    for index, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        if len(fields) != len(TABLE_COLUMNS):
            fail(f"{path} line {index}: cannot parse {line!r}")
        watts = [number(field, path, index) for field in fields[2:]]
        if abs(watts[0] + watts[1] + watts[2] - watts[3]) > 1e-9 + 1e-6 * abs(watts[3]):
            fail(f"{path} line {index}: internal, switching and leakage do not add up to the total")
        table[fields[0]] = {"cell": fields[1], "internal": watts[0], "switching": watts[1], "leakage": watts[2],
                            "total": watts[3]}
    if not table:
        fail(f"{path}: no instance")
    return table


def read_activity(path):
    lines = lines_of(path)
    activity = {}
    rest = []
    for index, line in enumerate(lines, 1):
        if line.startswith('set "::so::activity('):
            found = ACTIVITY.match(line)
            if not found:
                fail(f"{path} line {index}: cannot parse {line!r}")
            # Tcl quoting of brackets and dollars
            pin = re.sub(r"\\(.)", r"\1", found[1])
            activity[pin] = (number(found[2], path, index), number(found[3], path, index))
        else:
            rest.append((index, line))
    for position, (index, line) in enumerate(rest):
        if position >= len(SETTER) or line != SETTER[position]:
            fail(f"{path} line {index}: cannot parse {line!r}")
    if len(rest) != len(SETTER):
        fail(f"{path}: no activity setter at the end")
    if not activity:
        fail(f"{path}: no activity")
    return activity


def read_report(path):
    if not os.path.isfile(path):
        fail(f"no report {path}")
    try:
        with open(path) as file:
            report = json.load(file)
    except json.JSONDecodeError as error:
        fail(f"{path}: cannot parse ({error})")
    power = report.get("checks", {}).get("power") if isinstance(report.get("checks"), dict) else None
    if not power or power.get("status") != "pass":
        fail(f"{path}: no passing power check")
    figures = report.get("figures", {})
    missing = [name for name in FIGURES if not isinstance(figures.get(name), (int, float))]
    if missing:
        fail(f"{path}: no figure {', '.join(missing)}")
    return figures


def read_groups(path):
    groups = {}
    for index, line in enumerate(lines_of(path), 1):
        if line.startswith("GROUP "):
            found = re.match(r"^GROUP (\w+) (\S+)$", line)
            if not found:
                fail(f"{path} line {index}: cannot parse {line!r}")
            groups[found[2]] = found[1]
    if not groups:
        fail(f"{path}: no GROUP lines")
    return groups


def stated_macro_power(path):
    if not os.path.isfile(path):
        fail(f"no limits {path}")
    with open(path, "rb") as file:
        try:
            limits = tomllib.load(file)
        except tomllib.TOMLDecodeError as error:
            fail(f"{path}: cannot parse ({error})")
    stated = limits.get("power", {}).get("macro_mw")
    if not isinstance(stated, dict) or not stated:
        fail(f"{path}: no [power.macro_mw]")
    return stated


def power_sum():
    return {"count": 0, "internal": 0.0, "switching": 0.0, "leakage": 0.0, "total": 0.0}


def add(sums, key, row):
    entry = sums.setdefault(key, power_sum())
    entry["count"] += 1
    for part in ("internal", "switching", "leakage", "total"):
        entry[part] += row[part]


def milliwatts(sums, key, part="total"):
    return sums[key][part] * 1e3 if key in sums else 0.0


def top_unit(unit):
    return unit.split(".")[0]


def unit_order(unit):
    return ({"shared": 0}.get(unit, 1 if unit not in ("spare", "scan_lockup", "none", "top") else 2), unit)


def measure(label, network, folder, stated):
    table = read_table(os.path.join(folder, "power", "instances.tsv"))
    activity = read_activity(os.path.join(folder, "activity", "activity.tcl"))
    figures = read_report(os.path.join(folder, "report.json"))
    groups = read_groups(os.path.join(folder, "power", "clocks.log"))
    missing = [name for name in network if name not in table]
    if missing:
        fail(f"{label}: {len(missing)} clock-network instances not in the power table, e.g. {', '.join(missing[:5])}")
    swapped = [name for name, entry in network.items() if table[name]["cell"] != entry["master"]]
    if swapped:
        fail(f"{label}: {len(swapped)} clock-network instances of another master in the power table, e.g. "
             f"{', '.join(swapped[:5])}")

    # Classes to sign-off's groups: tree cells and gates clock, registers sequential, macros macro, the rest
    # combinational
    sums = {}
    for name, row in table.items():
        entry = network.get(name)
        macro = bool(MACRO.match(row["cell"]))
        if entry:
            kind = entry["class"]
            add(sums, ("class", entry["clock"], kind, entry["unit"]), row)
            add(sums, ("class", kind), row)
            class_group = "clock" if kind in TREE_CLASSES else "sequential" if kind in REGISTER_CLASSES else "macro"
            # A spare gate's enables are both low in functional mode, so the timer sees no clock at its output and
            # sign-off counts it as combinational
            if kind == "gate" and name.startswith("spare_"):
                class_group = "combinational"
        elif macro:
            class_group = "macro"
        elif PHYSICAL.match(row["cell"]):
            add(sums, ("physical",), row)
            class_group = "combinational"
        else:
            add(sums, ("combinational",), row)
            class_group = "combinational"
        if macro and (not entry or entry["class"] != "sram"):
            fail(f"{label}: macro {name} is on no clock network")
        add(sums, ("signoff", class_group), row)
        add(sums, ("all",), row)
        add(sums, ("macro",) if macro else ("cells",), row)
        if name.startswith("spare_"):
            add(sums, ("spare", "register" if entry and entry["class"] in REGISTER_CLASSES else "other"), row)
        # Sign-off's own grouping, from its clocks.log, macros apart
        group = "macro" if MACRO.match(row["cell"]) else groups.get(name, "combinational")
        add(sums, ("mapping", entry["class"] if entry else "off network", group), row)

    # Stated SRAM power, per copy, as sign-off adds it
    copies = {}
    for row in table.values():
        if MACRO.match(row["cell"]):
            copies[row["cell"]] = copies.get(row["cell"], 0) + 1
    unstated = sorted(cell for cell in copies if cell not in stated)
    if unstated:
        fail(f"{label}: no stated power for {', '.join(unstated)}")
    stated_mw = sum(stated[cell] * count for cell, count in copies.items())

    ours = {
        "power_mw": milliwatts(sums, ("all",)) + stated_mw,
        "clock_power_mw": milliwatts(sums, ("signoff", "clock")),
        "sequential_power_mw": milliwatts(sums, ("signoff", "sequential")),
        "combinational_power_mw": milliwatts(sums, ("signoff", "combinational")),
        "macro_power_mw": milliwatts(sums, ("signoff", "macro")) + stated_mw,
        "leakage_power_mw": milliwatts(sums, ("all",), "leakage"),
    }
    checks = []
    for name in FIGURES:
        difference = ours[name] - figures[name]
        relative = abs(difference) / abs(figures[name]) if figures[name] else (0.0 if abs(difference) < 1e-9 else 1.0)
        checks.append({"figure": name, "ours_mw": ours[name], "signoff_mw": figures[name], "relative": relative,
                       "pass": relative <= TOLERANCE})

    # Gates: open-cycle share from the activity of CLK and GCLK
    gates = []
    behind = {}
    for name, entry in network.items():
        if entry["inner_gate"] and entry["class"] in ("tree_below", "register_gated", "tree_sram", "sram"):
            count, watts = behind.get(entry["inner_gate"], (0, 0.0))
            row = table[name]
            behind[entry["inner_gate"]] = (count + (entry["class"] == "register_gated"),
                                           watts + row["internal"] + row["switching"])
    for name, entry in network.items():
        if entry["class"] != "gate":
            continue
        pins = [f"{name}.CLK", f"{name}.GCLK"]
        lost = [pin for pin in pins if pin not in activity]
        if lost:
            fail(f"{label}: no activity for {', '.join(lost)}")
        clock_rate, gated_rate = activity[pins[0]][0], activity[pins[1]][0]
        registers, below_watts = behind.get(name, (0, 0.0))
        gates.append({"gate": name, "unit": entry["unit"], "clock": entry["clock"], "master": entry["master"],
                      "clk_rate": clock_rate, "gclk_rate": gated_rate,
                      "open_share": gated_rate / clock_rate if clock_rate else None,
                      "power_mw": table[name]["total"] * 1e3, "registers": registers, "behind_mw": below_watts * 1e3})
    gates.sort(key=lambda gate: (unit_order(gate["unit"]), gate["gate"]))
    return {"label": label, "folder": folder, "figures": figures, "ours": ours, "checks": checks, "sums": sums,
            "stated": stated, "stated_mw": stated_mw, "copies": copies, "gates": gates, "table": table}


def print_check(run):
    print(f"Check of {run['label']} against sign-off's report.json (tolerance {100 * TOLERANCE:.1f}%); "
          f"the stated SRAM power, {run['stated_mw']:.3f} mW, added as sign-off adds it:")
    print(f"{'figure':24} {'ours (mW)':>12} {'sign-off (mW)':>14} {'ours - sign-off':>16} {'off':>9}")
    for check in run["checks"]:
        print(f"{check['figure']:24} {check['ours_mw']:12.4f} {check['signoff_mw']:14.4f} "
              f"{check['ours_mw'] - check['signoff_mw']:+16.2e} {100 * check['relative']:8.4f}% "
              f"{'ok' if check['pass'] else 'FAIL'}")
    sums = run["sums"]
    print("Sign-off's groups (clocks.log GROUP lines, macros apart) against the classes, cells and mW:")
    groups = ["clock", "sequential", "combinational", "macro"]
    print(f"{'class':16}" + "".join(f" {group:>22}" for group in groups))
    kinds = [kind for kind in CLASSES + ["off network"] if any(("mapping", kind, group) in sums for group in groups)]
    for kind in kinds:
        cells = []
        for group in groups:
            key = ("mapping", kind, group)
            cells.append(f"{sums[key]['count']:7d} {milliwatts(sums, key):14.4f}" if key in sums else f"{'-':>22}")
        print(f"{kind:16}" + "".join(f" {cell:>22}" for cell in cells))


def print_clock(run, clock, units):
    sums = run["sums"]
    columns = ["tree_above", "tree_sram", "gate", "tree_below", "register_free", "register_gated"]
    heads = ["tree_above", "tree_sram", "gates", "tree_below", "free regs", "gated regs", "total"]
    print(f"{run['label']}, {clock} (mW)")
    print(f"{'unit':24}" + "".join(f" {head:>10}" for head in heads))
    totals = [0.0] * len(columns)
    counts = [0] * len(columns)
    for unit in units:
        values = [milliwatts(sums, ("class", clock, kind, unit)) for kind in columns]
        if not any(("class", clock, kind, unit) in sums for kind in columns):
            continue
        for index, kind in enumerate(columns):
            totals[index] += values[index]
            counts[index] += sums.get(("class", clock, kind, unit), {"count": 0})["count"]
        print(f"{unit:24}" + "".join(f" {value:10.4f}" for value in values) + f" {sum(values):10.4f}")
    print(f"{'total':24}" + "".join(f" {value:10.4f}" for value in totals) + f" {sum(totals):10.4f}")
    print(f"{'cells':24}" + "".join(f" {count:10d}" for count in counts) + f" {sum(counts):10d}")


def print_run(run, network, shares):
    sums = run["sums"]
    label = run["label"]
    print(f"== {label}: {run['folder']}")
    print_check(run)
    print()
    clocks = []
    for entry in network.values():
        if entry["clock"] not in clocks and entry["class"] != "sram":
            clocks.append(entry["clock"])
    units = sorted({entry["unit"] for entry in network.values()}, key=unit_order)
    for clock in clocks:
        print_clock(run, clock, units)
        print()

    # Block-wide by class, then macros
    logic = milliwatts(sums, ("cells",))
    print(f"{label}, by class over all clocks (mW): standard cells {logic:.4f} mW, the total less the SRAM macros' power")
    print(f"{'class':16} {'cells':>6} {'internal':>10} {'switching':>10} {'leakage':>10} {'total':>10} {'of cells':>9}")
    rows = [(kind, ("class", kind)) for kind in TREE_CLASSES + REGISTER_CLASSES]
    rows += [("combinational", ("combinational",)), ("filler/tap", ("physical",))]
    for name, key in rows:
        entry = sums.get(key, power_sum())
        print(f"{name:16} {entry['count']:6d} {entry['internal'] * 1e3:10.4f} {entry['switching'] * 1e3:10.4f} "
              f"{entry['leakage'] * 1e3:10.4f} {entry['total'] * 1e3:10.4f} {100 * entry['total'] * 1e3 / logic:8.2f}%")
    entry = sums[("cells",)]
    print(f"{'standard cells':16} {entry['count']:6d} {entry['internal'] * 1e3:10.4f} {entry['switching'] * 1e3:10.4f} "
          f"{entry['leakage'] * 1e3:10.4f} {entry['total'] * 1e3:10.4f} {100.0:8.2f}%")
    print()

    print(f"{label}, SRAM macros (mW; the stated power is what sign-off adds per copy)")
    print(f"{'macro':48} {'clock':16} {'internal':>9} {'switching':>9} {'leakage':>9} {'stated':>7} {'total':>8}")
    for name in sorted(name for name, entry in network.items() if entry["class"] == "sram"):
        row = run["table"][name]
        stated = run["stated"][row["cell"]]
        print(f"{name:48} {network[name]['clock']:16} {row['internal'] * 1e3:9.4f} {row['switching'] * 1e3:9.4f} "
              f"{row['leakage'] * 1e3:9.4f} {stated:7.3f} {row['total'] * 1e3 + stated:8.4f}")
    macro = sums[("macro",)]
    print(f"{'all macros':48} {'':16} {macro['internal'] * 1e3:9.4f} {macro['switching'] * 1e3:9.4f} "
          f"{macro['leakage'] * 1e3:9.4f} {run['stated_mw']:7.3f} {macro['total'] * 1e3 + run['stated_mw']:8.4f}")
    print(f"{label}, totals: standard cells {logic:.4f} mW + SRAM macros {macro['total'] * 1e3:.4f} mW (table) + "
          f"{run['stated_mw']:.3f} mW (stated) = {run['ours']['power_mw']:.4f} mW; sign-off's power_mw "
          f"{run['figures']['power_mw']:.4f} mW")
    print()

    # Leakage
    cell_leakage = sums[("cells",)]["leakage"] * 1e3
    macro_leakage = macro["leakage"] * 1e3
    print(f"{label}, leakage: standard cells {cell_leakage:.4f} mW, SRAM macros {macro_leakage:.4f} mW "
          f"({100 * macro_leakage / (cell_leakage + macro_leakage):.1f}% of {cell_leakage + macro_leakage:.4f} mW); "
          f"standard-cell leakage is {100 * cell_leakage / logic:.1f}% of the standard cells' power")

    # Spares
    spare_registers = sums.get(("spare", "register"), power_sum())
    spare_other = sums.get(("spare", "other"), power_sum())
    spare_tree = [entry for key, entry in sums.items()
                  if key[0] == "class" and len(key) == 4 and key[2] == "tree_above" and key[3] == "spare"]
    spare_tree_count = sum(entry["count"] for entry in spare_tree)
    spare_tree_mw = sum(entry["total"] for entry in spare_tree) * 1e3
    registers = sum(milliwatts(sums, ("class", kind)) for kind in REGISTER_CLASSES)
    print(f"{label}, spares: {spare_registers['count']} spare flops {spare_registers['total'] * 1e3:.4f} mW "
          f"({100 * spare_registers['total'] * 1e3 / registers:.1f}% of the registers' {registers:.4f} mW, "
          f"{100 * spare_registers['total'] * 1e3 / logic:.1f}% of the standard cells), dynamic "
          f"{(spare_registers['internal'] + spare_registers['switching']) * 1e3:.4f} mW; "
          f"{spare_tree_count} tree buffers serving spare flops alone {spare_tree_mw:.4f} mW; "
          f"all {spare_registers['count'] + spare_other['count']} spare cells "
          f"{(spare_registers['total'] + spare_other['total']) * 1e3:.4f} mW "
          f"({100 * (spare_registers['total'] + spare_other['total']) * 1e3 / logic:.1f}% of the standard cells)")
    spare_dynamic = sum(entry["internal"] + entry["switching"] for entry in spare_tree + [spare_registers]) * 1e3
    print(f"{label}, a gate on the spare flops would stop {spare_dynamic:.4f} mW dynamic: the spare flops' and the "
          "buffers serving them alone")
    print()

    # Upper gate per unit: the dynamic power below it, leakage stays
    print(f"{label}, upper clock gate per top unit, dynamic power (internal + switching, mW) that it would stop while "
          "closed: the tree_above buffers serving the unit alone, its gates' clock pins, and what toggles behind them; "
          "its free registers apart. Shared buffers' switching into the unit's pins is not split out (a lower bound).")
    print(f"{'unit':18} {'buffers':>7} {'tree':>8} {'gates':>8} {'behind':>8} {'saving':>8} {'free regs':>9} "
          f"{'with free':>9} {'sram tree':>9}")
    tops = sorted({top_unit(entry["unit"]) for entry in network.values()}, key=unit_order)
    upper = {}
    for top in tops:
        values = {kind: 0.0 for kind in CLASSES}
        buffers = 0
        for key, entry in sums.items():
            if key[0] != "class" or len(key) != 4 or top_unit(key[3]) != top:
                continue
            values[key[2]] += (entry["internal"] + entry["switching"]) * 1e3
            buffers += entry["count"] if key[2] == "tree_above" else 0
        if top in ("shared", "none"):
            continue
        behind = values["tree_below"] + values["register_gated"]
        saving = values["tree_above"] + values["gate"] + behind
        upper[top] = {"buffers": buffers, "tree_mw": values["tree_above"], "gates_mw": values["gate"],
                      "behind_mw": behind, "saving_mw": saving, "free_mw": values["register_free"],
                      "sram_tree_mw": values["tree_sram"]}
        print(f"{top:18} {buffers:7d} {values['tree_above']:8.4f} {values['gate']:8.4f} {behind:8.4f} {saving:8.4f} "
              f"{values['register_free']:9.4f} {saving + values['register_free']:9.4f} {values['tree_sram']:9.4f}")
    shared = sum((entry["internal"] + entry["switching"]) * 1e3 for key, entry in sums.items()
                 if key[0] == "class" and len(key) == 4 and key[2] == "tree_above" and key[3] == "shared")
    closed = [gate for gate in run["gates"] if gate["open_share"] == 0]
    closed_mw = sum(run["table"][gate["gate"]]["internal"] + run["table"][gate["gate"]]["switching"]
                    for gate in closed) * 1e3 / len(closed) if closed else None
    print(f"shared tree_above buffers, dynamic: {shared:.4f} mW; "
          + (f"a gate closed all through the run draws {closed_mw:.5f} mW dynamic on average ({len(closed)} such "
             "gates), about what each upper gate would add" if closed else "no gate is closed all through this run"))
    print()

    # Gates
    gates = run["gates"]
    opened = [gate for gate in gates if gate["gclk_rate"] > 0]
    print(f"{label}, clock gates: {len(opened)} of {len(gates)} with a toggling GCLK")
    if label in shares:
        print(f"{'gate':56} {'unit':24} {'CLK (MHz)':>10} {'GCLK (MHz)':>10} {'open':>7} {'power':>9} {'regs':>5} "
              f"{'behind':>8}")
        for gate in gates:
            share = "-" if gate["open_share"] is None else f"{100 * gate['open_share']:6.2f}%"
            print(f"{gate['gate']:56} {gate['unit']:24} {gate['clk_rate'] / 2e6:10.1f} {gate['gclk_rate'] / 2e6:10.1f} "
                  f"{share:>7} {gate['power_mw']:9.5f} {gate['registers']:5d} {gate['behind_mw']:8.4f}")
        print("(CLK and GCLK: toggle rate / 2, in MHz; open: GCLK toggle rate / CLK toggle rate; power: the gate's; "
              "regs: its gated registers; behind: the dynamic power of those, the tree and the SRAM behind the gate; mW)")
    elif opened:
        for gate in opened:
            print(f"  open {gate['gate']} {100 * gate['open_share']:.2f}% ({gate['unit']})")
    print()
    run["upper"] = upper
    run["spare"] = {"flops": spare_registers["count"], "flops_mw": spare_registers["total"] * 1e3,
                    "flops_dynamic_mw": (spare_registers["internal"] + spare_registers["switching"]) * 1e3,
                    "tree_buffers": spare_tree_count, "tree_mw": spare_tree_mw,
                    "cells": spare_registers["count"] + spare_other["count"],
                    "cells_mw": (spare_registers["total"] + spare_other["total"]) * 1e3}
    run["leakage"] = {"cells_mw": cell_leakage, "macros_mw": macro_leakage}


def summary(run):
    sums = run["sums"]
    classes = [{"clock": key[1], "class": key[2], "unit": key[3], "count": entry["count"],
                "internal_mw": entry["internal"] * 1e3, "switching_mw": entry["switching"] * 1e3,
                "leakage_mw": entry["leakage"] * 1e3, "total_mw": entry["total"] * 1e3}
               for key, entry in sorted(sums.items()) if key[0] == "class" and len(key) == 4]
    combinational = sums.get(("combinational",), power_sum())
    return {"label": run["label"], "folder": run["folder"], "checks": run["checks"], "classes": classes,
            "combinational_mw": combinational["total"] * 1e3, "cells_mw": sums[("cells",)]["total"] * 1e3,
            "macros_mw": sums[("macro",)]["total"] * 1e3 + run["stated_mw"], "stated_macro_mw": run["stated_mw"],
            "total_mw": run["ours"]["power_mw"], "spare": run["spare"], "leakage": run["leakage"],
            "upper_gates": run["upper"],
            "gates": [{key: gate[key] for key in ("gate", "unit", "clock", "master", "clk_rate", "gclk_rate",
                                                   "open_share", "power_mw", "registers", "behind_mw")}
                      for gate in run["gates"]]}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--run", nargs=3, action="append", required=True, metavar=("LABEL", "NETWORK", "FOLDER"),
                        help="a sign-off power run (power/, activity/ and report.json in FOLDER) and the clock "
                             "network TSV of its layout (flow/clock_network.tcl)")
    parser.add_argument("--shares", action="append", default=[], metavar="LABEL",
                        help="a run whose every clock gate's open-cycle share is listed")
    parser.add_argument("--limits", default=os.path.join(ROOT, "signoff", "moonbow_slr.limits.toml"),
                        help="sign-off limits with the stated SRAM power, [power.macro_mw]")
    parser.add_argument("--out", required=True, help="folder for clock_power.json")
    arguments = parser.parse_args()
    unknown = [label for label in arguments.shares if label not in [run[0] for run in arguments.run]]
    if unknown:
        fail(f"--shares names no run: {', '.join(unknown)}")

    stated = stated_macro_power(arguments.limits)
    networks = {}
    runs = []
    failed = []
    for label, network_path, folder in arguments.run:
        if network_path not in networks:
            networks[network_path] = read_network(network_path)
        network = networks[network_path]
        run = measure(label, network, folder, stated)
        print_run(run, network, arguments.shares)
        failed += [f"{label} {check['figure']}" for check in run["checks"] if not check["pass"]]
        runs.append(summary(run))

    os.makedirs(arguments.out, exist_ok=True)
    with open(os.path.join(arguments.out, "clock_power.json"), "w") as file:
        json.dump({"tolerance": TOLERANCE, "runs": runs}, file, indent=1)
    if failed:
        fail(f"off sign-off's figures by more than {100 * TOLERANCE:.1f}%: {', '.join(failed)}")
    print(f"CLOCK POWER MEASURED {len(runs)} runs, {os.path.join(arguments.out, 'clock_power.json')}")


if __name__ == "__main__":
    main()
