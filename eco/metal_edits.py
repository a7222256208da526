#!/usr/bin/env python3
"""Plans a metal-only change: the edits that make the routed netlist's changed endpoints equal to the new RTL's.

Every edit uses a spare cell of the layout or rewires a pin, and builds its function from nets that the layout
already has. Each endpoint is judged by simulating both netlists on the same directed patterns (changed_points.py):
the routed netlist with the edits must give, at every changed endpoint, the value that the new synthesized netlist
gives, and no other endpoint may change.
"""

import argparse
import math
import os
import re
import sys

import changed_points as points

SPARE = re.compile(r"^(spare_.+_\d+)_([a-z0-9]+)_(\d+)$")
COUNTER = re.compile(r"^u_ring_node\.u_counters\.g_counter\[(\d+)\]\.u_gate\.u_icg/ENA$")
READ_BIT = re.compile(r"^u_ring_node\.u_regs\.ring_out_data\[(\d+)\]\$_DFF_P_/D$")


class Netlist:
    def __init__(self, instances, aliases, cells):
        self.instances = {name: (master, list(pins)) for name, (master, pins) in instances.items()}
        self.aliases = aliases
        self.cells = cells
        self.index()

    def index(self):
        self.driver = {}
        self.loads = {}
        for name, (master, pins) in self.instances.items():
            for pin, net in pins:
                if points.is_input(master, pin, self.cells):
                    self.loads.setdefault(net, []).append((name, pin))
                else:
                    self.driver[net] = (name, pin)

    def net_of(self, name, pin):
        for candidate, net in self.instances[name][1]:
            if candidate == pin:
                return net
        return None

    def connect(self, name, pin, net):
        master, pins = self.instances[name]
        pins = [(candidate, old) for candidate, old in pins if candidate != pin]
        self.instances[name] = (master, pins + [(pin, net)])
        self.index()

    def levels(self, net):
        """Combinational instances behind a net, nearest first."""
        order = []
        seen = set()
        frontier = [net]
        while frontier:
            following = []
            for current in frontier:
                if current not in self.driver:
                    continue
                name, _pin = self.driver[current]
                master, pins = self.instances[name]
                if name in seen or points.is_boundary(master, self.cells):
                    continue
                seen.add(name)
                order.append(name)
                following += [other for pin, other in pins if points.is_input(master, pin, self.cells)]
            frontier = following
        return order

    def cone(self, net, depth=40):
        """Combinational instances behind a net, up to boundary cells."""
        found = set()
        frontier = [net]
        for _ in range(depth):
            following = []
            for current in frontier:
                if current not in self.driver:
                    continue
                name, _pin = self.driver[current]
                master, pins = self.instances[name]
                if name in found or points.is_boundary(master, self.cells):
                    continue
                found.add(name)
                following += [other for pin, other in pins if points.is_input(master, pin, self.cells)]
            frontier = following
        return found

    def reach(self, names):
        """Boundary input pins that the outputs of these instances reach."""
        endpoints = set()
        frontier = list(names)
        seen = set(frontier)
        while frontier:
            name = frontier.pop()
            master, pins = self.instances[name]
            for pin, net in pins:
                if points.is_input(master, pin, self.cells):
                    continue
                for load, load_pin in self.loads.get(net, []):
                    load_master = self.instances[load][0]
                    if points.is_boundary(load_master, self.cells):
                        endpoints.add(f"{load}/{load_pin}")
                    elif load not in seen:
                        seen.add(load)
                        frontier.append(load)
        return endpoints


def read_positions(def_path):
    """Instance -> (x, y) in DEF units, from the COMPONENTS section."""
    positions = {}
    text = open(def_path).read()
    section = text[text.index("\nCOMPONENTS"):text.index("\nEND COMPONENTS")]
    for match in re.finditer(r"\n\s*-\s+(\S+)\s+(\S+)[^;]*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", section):
        name, _master, x, y = match.groups()
        positions[name.replace("\\", "")] = (int(x), int(y))
    return positions


class Spares:
    """Free spare gates by island: a spare is free while every input is on its island's tie net and its output
    drives nothing, since a used spare keeps its name."""

    def __init__(self, netlist, positions):
        self.free = {}
        self.islands = {}
        self.flops = 0
        self.taken_before = []
        for name, (master, pins) in netlist.instances.items():
            match = SPARE.match(name)
            if not match or name not in positions:
                continue
            island, kind, _number = match.groups()
            if kind.startswith("sdfh"):
                self.flops += 1
                continue
            tie = f"{island}_tie_lo"
            free = all(net == tie for pin, net in pins if points.is_input(master, pin, netlist.cells)) and \
                not any(netlist.loads.get(net) for pin, net in pins if not points.is_input(master, pin, netlist.cells))
            if not free:
                self.taken_before.append(name)
                continue
            self.free.setdefault(island, {}).setdefault(kind, []).append(name)
            self.islands.setdefault(island, []).append(positions[name])
        for island in self.free:
            for kind in self.free[island]:
                self.free[island][kind].sort()
        self.centre = {island: (sum(x for x, _ in spots) / len(spots), sum(y for _, y in spots) / len(spots))
                       for island, spots in self.islands.items()}
        self.used = []

    def nearest(self, point, kinds_list):
        """Nearest island that has every kind of one of the recipes, and that recipe."""
        best = None
        for island, (x, y) in self.centre.items():
            distance = math.hypot(x - point[0], y - point[1])
            for kinds in kinds_list:
                stock = dict((kind, len(names)) for kind, names in self.free[island].items())
                if all(stock.get(kind, 0) >= kinds.count(kind) for kind in set(kinds)):
                    if best is None or distance < best[0]:
                        best = (distance, island, kinds)
                    break
        if best is None:
            sys.exit(f"FAIL no island has a free spare for any of {kinds_list}")
        return best

    def take(self, island, kind):
        name = self.free[island][kind].pop(0)
        self.used.append(name)
        return name


def shown(path):
    """A path as the repository names it."""
    root = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
    relative = os.path.relpath(os.path.abspath(path), root)
    return path if relative.startswith("..") else relative


class Plan:
    def __init__(self, netlist, spares, positions, prefix):
        self.netlist = netlist
        self.spares = spares
        self.positions = positions
        self.prefix = prefix
        self.rows = []
        self.connects = []
        self.new_nets = []

    def point(self, nets_and_pins):
        xs, ys = [], []
        for item in nets_and_pins:
            name = item if item in self.netlist.instances else self.netlist.driver.get(item, (None,))[0]
            if name in self.positions:
                xs.append(self.positions[name][0])
                ys.append(self.positions[name][1])
        return (sum(xs) / len(xs), sum(ys) / len(ys))

    def new_net(self, label):
        net = f"{self.prefix}{label}"
        self.new_nets.append(net)
        return net

    def connect(self, name, pin, net, edit, island, replaces):
        old = self.netlist.net_of(name, pin)
        self.netlist.connect(name, pin, net)
        self.connects.append((name, pin, net))
        self.rows.append((edit, name, island, self.netlist.instances[name][0], pin, net,
                          old if old is not None else "unconnected"))


def counter_nets(netlist, cells, index, shared_inputs, values):
    """Event, carry and top-bit nets of one counter, found by their function on the patterns."""
    icg = f"u_ring_node.u_counters.g_counter[{index}].u_gate.u_icg"
    enable = netlist.net_of(icg, "ENA")
    gate, _pin = netlist.driver[enable]
    master, pins = netlist.instances[gate]
    probe = points.Simulation(netlist.instances, netlist.aliases, cells, values)
    event_inputs = [(pin, net) for pin, net in pins
                    if points.is_input(master, pin, cells) and probe.net(net) not in shared_inputs]
    if len(event_inputs) != 1:
        sys.exit(f"FAIL counter {index}: the enable gate {gate} ({master}) has no single event input")
    event_pin, event_n = event_inputs[0]

    flop = lambda bit: f"u_ring_node.u_counters.g_counter[{index}].value[{bit}]$_DFF_P_"
    simulation = points.Simulation(netlist.instances, netlist.aliases, cells, values)
    low_bits = [points.MASK & ~simulation.boundary_value(f"cell:{flop(bit)}/QN") for bit in range(15)]
    carry = points.MASK
    for bit in low_bits:
        carry &= bit
    top = points.MASK & ~simulation.boundary_value(f"cell:{flop(15)}/QN")
    wanted = {"carry": carry, "carry_n": points.MASK & ~carry, "top": top, "top_n": points.MASK & ~top}
    found = {}
    candidates = sorted(netlist.cone(netlist.net_of(flop(15), "D"))) + [flop(15)]
    for name in candidates:
        for pin, net in netlist.instances[name][1]:
            if points.is_input(netlist.instances[name][0], pin, cells):
                continue
            value = simulation.net(net)
            for label, function in wanted.items():
                if label not in found and value == function:
                    found[label] = net
    return gate, event_pin, event_n, found


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--base", required=True, help="routed netlist of the base layout")
    parser.add_argument("--def", dest="def_path", required=True, help="DEF of the base layout")
    parser.add_argument("--new", required=True, help="synthesized netlist of the new RTL")
    parser.add_argument("--changes", required=True, help="expected changed endpoints (changed_points.py --expect)")
    parser.add_argument("--lib", nargs="+", required=True)
    parser.add_argument("--prefix", default="eco13_")
    parser.add_argument("--sweep", nargs="*", default=[])
    parser.add_argument("--all-ones")
    parser.add_argument("--edits", required=True, help="readable list of the edits")
    parser.add_argument("--tcl", required=True, help="the edits as data for the layout tool")
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()
    points.random.seed(args.seed)

    cells = points.read_liberty(args.lib)
    base_instances, base_aliases = points.read_netlist(args.base)
    new_instances, new_aliases = points.read_netlist(args.new)
    base = Netlist(base_instances, base_aliases, cells)
    patched = Netlist(base_instances, base_aliases, cells)
    positions = read_positions(args.def_path)
    spares = Spares(base, positions)
    plan = Plan(patched, spares, positions, args.prefix)

    text = open(args.new).read()
    swept = []
    for port in args.sweep:
        declared = re.search(r"input\s+(?:\[(\d+):(\d+)\]\s+)?" + re.escape(port) + r"\s*;", text)
        high, low = declared.groups()
        swept += [port] if high is None else [f"{port}[{bit}]" for bit in range(int(low), int(high) + 1)]
    points.set_patterns(max(points.PATTERNS, 1 << len(swept)))
    for position, bit in enumerate(swept):
        points.SWEPT[bit] = points.index_bit(position)
    if args.all_ones:
        points.ALL_ONES = re.compile(args.all_ones)
    values = {}
    target = points.Simulation(new_instances, new_aliases, cells, values)

    expected = [line.split()[1] for line in open(args.changes)
                if line.strip() and not line.startswith("#") and line.split()[0] == "changed"]
    counters = sorted(int(COUNTER.match(endpoint).group(1)) for endpoint in expected if COUNTER.match(endpoint))
    read_bits = sorted(int(READ_BIT.match(endpoint).group(1)) for endpoint in expected if READ_BIT.match(endpoint))

    # Counter enables and the snapshot request
    # A full counter's event must neither open its gate nor set the snapshot flag. Both take the event flop's
    # inverted output, so each such load gets "event absent or counter full", built next to the counter.
    enable_gates = [base.driver[base.net_of(f"u_ring_node.u_counters.g_counter[{index}].u_gate.u_icg", "ENA")][0]
                    for index in range(9)]
    # The enable gates share the reset by function, through copies of its buffer tree
    probe = points.Simulation(base.instances, base.aliases, cells, values)
    input_sets = [{probe.net(net) for pin, net in base.instances[gate][1]
                   if points.is_input(base.instances[gate][0], pin, cells)} for gate in enable_gates]
    shared_inputs = set.intersection(*input_sets)
    snapshot_endpoint = next(endpoint for endpoint in expected if "status_dirty" in endpoint)
    snapshot_cone = base.cone(base.net_of(*snapshot_endpoint.split("/")))
    recipes = [["aoi21x1", "invx1"], ["aoi22x1", "invx1"], ["aoi21x1", "invx4"], ["aoi22x1", "invx4"],
               ["oai21x1", "invx1"], ["oai21x1", "invx4"]]
    for index in counters:
        gate, event_pin, event_n, found = counter_nets(base, cells, index, shared_inputs, values)
        loads = [(name, pin) for name, pin in base.loads[event_n] if name == gate or name in snapshot_cone]
        if len(loads) < 2:
            sys.exit(f"FAIL counter {index}: the event net {event_n} reaches the gate and the snapshot flag by "
                     f"{loads}, not by two loads")
        point = plan.point([gate, event_n] + [name for name, _ in loads] + list(found.values()))
        usable = [kinds for kinds in recipes
                  if ("oai21x1" in kinds and {"carry_n", "top_n"} <= set(found))
                  or ("oai21x1" not in kinds and {"carry", "top"} <= set(found))]
        distance, island, kinds = spares.nearest(point, usable)
        edit = f"counter {index} held at all ones"
        blocked = plan.new_net(f"counter{index}_event_n_or_full")
        if kinds[0] in ("aoi21x1", "aoi22x1"):
            held = spares.take(island, kinds[0])
            inverter = spares.take(island, kinds[1])
            counting = plan.new_net(f"counter{index}_counting")
            plan.connect(held, "A1", found["carry"], edit, island, "tie")
            plan.connect(held, "A2", found["top"], edit, island, "tie")
            if kinds[0] == "aoi21x1":
                plan.connect(held, "B", event_n, edit, island, "tie")
            else:
                plan.connect(held, "B1", event_n, edit, island, "tie")
                plan.connect(held, "B2", event_n, edit, island, "tie")
            plan.connect(held, "Y", counting, edit, island, "open")
            plan.connect(inverter, "A", counting, edit, island, "tie")
            plan.connect(inverter, "Y", blocked, edit, island, "open")
        else:
            inverter = spares.take(island, kinds[1])
            held = spares.take(island, kinds[0])
            event = plan.new_net(f"counter{index}_event")
            plan.connect(inverter, "A", event_n, edit, island, "tie")
            plan.connect(inverter, "Y", event, edit, island, "open")
            plan.connect(held, "A1", found["carry_n"], edit, island, "tie")
            plan.connect(held, "A2", found["top_n"], edit, island, "tie")
            plan.connect(held, "B", event, edit, island, "tie")
            plan.connect(held, "Y", blocked, edit, island, "open")
        for name, pin in loads:
            plan.connect(name, pin, blocked, edit, "", None)
        print(f"counter {index}: event {event_n}, carry {found.get('carry')}, top {found.get('top')}; "
              f"island {island} at {distance / 1000:.1f} um; loads {loads}")

    # Read data of the changed register bits
    # Each changed bit of a read-only constant gets the smallest edit that gives the new synthesized value: a pin of
    # its read cone tied to 1 by a spare whose inputs stay tied low, or a pin whose net is ANDed with the select net
    # that the first edit found.
    select = None
    for bit in read_bits:
        endpoint = f"u_ring_node.u_regs.ring_out_data[{bit}]$_DFF_P_/D"
        flop = endpoint.split("/")[0]
        wanted = target.net(new_instances[flop][1][[pin for pin, _ in new_instances[flop][1]].index("D")][1])
        cone = patched.levels(patched.net_of(flop, "D"))
        done = False
        for name in cone:
            master, pins = patched.instances[name]
            for pin, net in pins:
                if not points.is_input(master, pin, cells):
                    continue
                options = [("one", None)]
                if select is not None:
                    options.append(("and", select))
                for kind, other in options:
                    trial = Netlist(patched.instances, patched.aliases, cells)
                    trial_net = f"{args.prefix}trial"
                    if kind == "one":
                        trial.aliases = dict(trial.aliases, **{trial_net: "1'b1"})
                    trial.connect(name, pin, trial_net)
                    simulation = points.Simulation(trial.instances, trial.aliases, cells, values)
                    if kind == "and":
                        base_simulation = points.Simulation(patched.instances, patched.aliases, cells, values)
                        simulation.nets[trial_net] = base_simulation.net(net) & base_simulation.net(other)
                    if simulation.net(trial.net_of(flop, "D")) != wanted:
                        continue
                    edit = f"read data bit {bit}"
                    point = plan.point([name])
                    if kind == "one":
                        distance, island, kinds = spares.nearest(point, [["nor2x1"], ["nand2x1"], ["invx1"]])
                        constant = spares.take(island, kinds[0])
                        one = plan.new_net(f"read_bit{bit}_one")
                        plan.connect(constant, "Y", one, edit, island, "open")
                        plan.connect(name, pin, one, edit, "", None)
                        select = net
                    else:
                        distance, island, kinds = spares.nearest(point, [["nand2x1", "invx1"], ["nand2x2", "invx1"],
                                                                         ["nand2x1", "invx4"]])
                        gate = spares.take(island, kinds[0])
                        inverter = spares.take(island, kinds[1])
                        both_n = plan.new_net(f"read_bit{bit}_select_n")
                        both = plan.new_net(f"read_bit{bit}_select")
                        plan.connect(gate, "A", net, edit, island, "tie")
                        plan.connect(gate, "B", other, edit, island, "tie")
                        plan.connect(gate, "Y", both_n, edit, island, "open")
                        plan.connect(inverter, "A", both_n, edit, island, "tie")
                        plan.connect(inverter, "Y", both, edit, island, "open")
                        plan.connect(name, pin, both, edit, "", None)
                    print(f"read bit {bit}: {kind} on {name}/{pin} (net {net}); island {island} at "
                          f"{distance / 1000:.1f} um")
                    done = True
                    break
                if done:
                    break
            if done:
                break
        if not done:
            sys.exit(f"FAIL read bit {bit}: no single-pin edit gives the new value")

    # Judge the whole plan: the changed endpoints equal the new netlist's, and nothing else changes
    edited = {name for name, _pin, _net in plan.connects}
    affected = patched.reach(edited) | set(expected)
    before = points.Simulation(base.instances, base.aliases, cells, values)
    after = points.Simulation(patched.instances, patched.aliases, cells, values)
    failures = []
    for endpoint in sorted(affected):
        name, pin = endpoint.split("/")
        old = before.net(base.net_of(name, pin))
        new = after.net(patched.net_of(name, pin))
        if endpoint in expected:
            new_pins = dict(new_instances[name][1]) if name in new_instances else {}
            if pin not in new_pins:
                failures.append(f"{endpoint}: not in the new netlist")
            elif new != target.net(new_pins[pin]):
                failures.append(f"{endpoint}: differs from the new netlist")
        elif new != old:
            failures.append(f"{endpoint}: changed, but not expected")
    for name, (master, pins) in patched.instances.items():
        outputs = [net for pin, net in pins if not points.is_input(master, pin, cells)]
        if outputs and name in base.instances and not SPARE.match(name) and \
                all(not patched.loads.get(net) for net in outputs) and any(base.loads.get(net) for net in outputs):
            print(f"unused after the change: {name} ({master})")

    # Spares by type
    kinds = {}
    for island in spares.free:
        for kind, names in spares.free[island].items():
            kinds.setdefault(kind, [0, 0])[1] += len(names)
    for name in spares.used:
        kinds.setdefault(SPARE.match(name).group(2), [0, 0])[0] += 1
    summary = [f"{kind} {used} used, {free} free" for kind, (used, free) in sorted(kinds.items())]
    summary.append(f"sdfhx1 0 used, {spares.flops} free")
    if spares.taken_before:
        print(f"spares in use before this change: {len(spares.taken_before)}")
    print("spare logic cells: " + "; ".join(summary))

    for failure in failures:
        print(f"FAIL {failure}")
    if failures:
        sys.exit(1)

    with open(args.edits, "w") as file:
        file.write(f"# generated by eco/metal_edits.py from {shown(args.base)} and {shown(args.new)}\n")
        file.write("# edit\tcell\tisland\tmaster\tpin\tnew net\treplaces\n")
        for row in plan.rows:
            file.write("\t".join(row) + "\n")
        file.write(f"# spares used: {len(spares.used)}; " + "; ".join(summary) + "\n")
    with open(args.tcl, "w") as file:
        file.write(f"# generated by eco/metal_edits.py from {shown(args.base)} and {shown(args.new)}\n")
        file.write(f"set eco_new_nets {{{' '.join(plan.new_nets)}}}\n")
        file.write("set eco_connects {\n")
        for name, pin, net in plan.connects:
            file.write(f"  {{{name} {pin} {net}}}\n")
        file.write("}\n")
    print(f"PASS {len(plan.rows)} pin edits on {len(spares.used)} spares; the {len(expected)} changed endpoints equal "
          f"the new netlist's on {points.PATTERNS} patterns, and the other {len(affected) - len(expected)} endpoints "
          f"that the edits reach are unchanged")


if __name__ == "__main__":
    main()
