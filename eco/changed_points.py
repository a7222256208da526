#!/usr/bin/env python3
"""Endpoints whose logic differs between two synthesized netlists of the block.

Both netlists are simulated bit-parallel on the same random values of every register, latch, clock gate and macro
output and every input port, which pair by name. An input pin of a register, clock gate or macro, or an output port,
whose value differs in any of the patterns is a changed endpoint. Registers that only the new netlist has are listed
as new, and everything that they reach differs. Synthesis restructures logic well away from an RTL change, so the
netlists are compared by function and not by structure.

Random patterns rarely reach a change that shows only at one address or at one register value. Directed patterns
reach them: --sweep gives input ports every combination of their bits, and --all-ones sets every bit of a register
group (registers whose names match the expression, grouped by its first group) to 1 in half of the patterns.
"""

import argparse
import gzip
import random
import re
import sys

PATTERNS = 2048
MASK = (1 << PATTERNS) - 1


def set_patterns(count):
    global PATTERNS, MASK
    PATTERNS = count
    MASK = (1 << count) - 1


def index_bit(bit):
    """Value whose pattern p holds bit `bit` of p."""
    if bit < 3:
        byte = (0xAA, 0xCC, 0xF0)[bit]
        return int.from_bytes(bytes([byte]) * (PATTERNS // 8), "little")
    half = 1 << (bit - 3)
    return int.from_bytes((b"\x00" * half + b"\xff" * half) * (PATTERNS // (16 * half)), "little")
BOUNDARY = re.compile(r"^(DFF|SDF|DLL|DHL|ICG|ASYNC)")


def read_liberty(paths):
    """Cell -> (input pins, {output pin: function}) for combinational cells; names of all cells with pins."""
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as file:
            text = file.read()
        for match in re.finditer(r"\n\s*cell\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", text):
            name = match.group(1)
            body_start = match.end()
            depth = 1
            index = body_start
            while depth:
                brace = text.find("{", index)
                close = text.find("}", index)
                if brace != -1 and brace < close:
                    depth += 1
                    index = brace + 1
                else:
                    depth -= 1
                    index = close + 1
            body = text[body_start:index]
            inputs = []
            outputs = {}
            for pin in re.finditer(r"\b(?:pin|bus)\s*\(\s*\"?(\w+)\"?\s*\)\s*\{(.*?)\n\s*\}", body, re.S):
                pin_name, pin_body = pin.groups()
                direction = re.search(r"direction\s*:\s*\"?(\w+)", pin_body)
                if not direction:
                    continue
                if direction.group(1) == "input":
                    inputs.append(pin_name)
                elif direction.group(1) == "output":
                    function = re.search(r"\bfunction\s*:\s*\"([^\"]*)\"", pin_body)
                    outputs[pin_name] = function.group(1) if function else None
            cells.setdefault(name, (inputs, outputs))
    return cells


def python_expression(function):
    """Liberty boolean function as a Python expression on integers."""
    text = function.replace("'", " ' ")
    tokens = re.findall(r"\w+|[!*&+|^()']", text)
    out = []
    for position, token in enumerate(tokens):
        if token == "'":
            continue
        if token in ("*", "&"):
            out.append("&")
        elif token in ("+", "|"):
            out.append("|")
        elif token == "^":
            out.append("^")
        elif token == "!":
            out.append("~")
        elif token in ("(", ")"):
            out.append(token)
        elif token == "1":
            out.append("MASK")
        elif token == "0":
            out.append("0")
        else:
            out.append(f"v['{token}']")
        # a postfix complement applies to the operand just written
        if position + 1 < len(tokens) and tokens[position + 1] == "'":
            if token == ")":
                depth = 0
                for back in range(len(out) - 1, -1, -1):
                    depth += out[back] == ")"
                    depth -= out[back] == "("
                    if depth == 0:
                        out.insert(back, "~")
                        break
            else:
                out[-1] = "~" + out[-1]
        # operands side by side mean AND
        if position + 1 < len(tokens) and token not in ("!", "(", "*", "&", "+", "|", "^"):
            following = tokens[position + 1]
            if following not in (")", "*", "&", "+", "|", "^", "'"):
                out.append("&")
    return "".join(out)


def read_netlist(path):
    """Instance -> (master, [(pin, net)]), with bus pins split into bits."""
    with open(path) as file:
        text = file.read()
    instances = {}
    header_end = text.find(");")
    for match in re.finditer(r"\n\s*([A-Za-z]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(([^;]*)\);", text[header_end:]):
        master, name, body = match.groups()
        if master in ("module", "input", "output", "wire", "assign", "inout"):
            continue
        name = name.lstrip("\\")
        pins = []
        for pin in re.finditer(r"\.(\w+)\(\s*(\{[^}]*\}|[^()]*?)\s*\)", body):
            port, value = pin.groups()
            if value.startswith("{"):
                bits = [bit.strip() for bit in value.strip("{} ").split(",")]
                for offset, bit in enumerate(bits):
                    pins.append((f"{port}[{len(bits) - 1 - offset}]", bit.lstrip("\\")))
            elif value:
                pins.append((port, value.lstrip("\\")))
        instances[name] = (master, pins)
    aliases = dict(re.findall(r"\n\s*assign\s+(\S+)\s*=\s*(\S+)\s*;", text))
    return instances, aliases


class Simulation:
    def __init__(self, instances, aliases, cells, values):
        self.instances = instances
        self.aliases = aliases
        self.cells = cells
        self.values = values
        self.drivers = {}
        for name, (master, pins) in instances.items():
            outputs = cells[master][1] if master in cells else {}
            for pin, net in pins:
                if pin in outputs or (is_boundary(master, cells) and not is_input(master, pin, cells)):
                    self.drivers[net] = (name, pin)
        self.nets = {}

    def boundary_value(self, key):
        if key not in self.values:
            self.values[key] = directed_value(key)
        return self.values[key]

    def net(self, net):
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.nets:
                stack.pop()
                continue
            if current in self.aliases:
                source = self.aliases[current]
                if source in self.nets:
                    self.nets[current] = self.nets[source]
                    stack.pop()
                else:
                    stack.append(source)
                continue
            if current in ("1'b0", "1'h0"):
                self.nets[current] = 0
            elif current in ("1'b1", "1'h1"):
                self.nets[current] = MASK
            elif current not in self.drivers:
                self.nets[current] = self.boundary_value("port:" + current)
            else:
                name, pin = self.drivers[current]
                master, pins = self.instances[name]
                if is_boundary(master, self.cells):
                    self.nets[current] = self.boundary_value(f"cell:{name}/{pin}")
                else:
                    missing = [net for input_pin, net in pins if input_pin != pin and net not in self.nets
                               and input_pin in self.cells[master][0]]
                    if missing:
                        stack.extend(missing)
                        continue
                    v = {input_pin: self.nets[net] for input_pin, net in pins if input_pin in self.cells[master][0]}
                    function = self.cells[master][1][pin]
                    if function is None:
                        sys.exit(f"no function for {master}/{pin}")
                    self.nets[current] = eval(python_expression(function), {"MASK": MASK}, {"v": v}) & MASK
            stack.pop()
        return self.nets[net]


SWEPT = {}
ALL_ONES = None
GROUP_MASKS = {}


def directed_value(key):
    """Random value of a boundary net, with the swept ports and the all-ones register groups set."""
    kind, name = key.split(":", 1)
    if kind == "port" and name in SWEPT:
        return SWEPT[name]
    value = random.getrandbits(PATTERNS)
    match = ALL_ONES.match(name) if (ALL_ONES and kind == "cell") else None
    if match:
        group = GROUP_MASKS.setdefault(match.group(1), random.getrandbits(PATTERNS))
        value = value & ~group & MASK if name.endswith("/QN") else value | group
    return value


def is_boundary(master, cells):
    return bool(BOUNDARY.match(master)) or master not in cells or not cells[master][1] or \
        any(function is None for function in cells[master][1].values())


def input_pins(master, cells):
    return cells[master][0] if master in cells else []


def is_input(master, pin, cells):
    return pin.split("[")[0] in input_pins(master, cells)


def endpoints(instances, cells):
    found = {}
    for name, (master, pins) in instances.items():
        if not is_boundary(master, cells):
            continue
        for pin, net in pins:
            if is_input(master, pin, cells):
                found[f"{name}/{pin}"] = net
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--frozen", required=True)
    parser.add_argument("--new", required=True)
    parser.add_argument("--lib", nargs="+", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--sweep", nargs="*", default=[], help="input ports (bus or bit) whose bits are swept")
    parser.add_argument("--all-ones", help="expression of register names; its first group names the register group")
    parser.add_argument("--expect", help="file of the endpoints that must change, one a line: stop if others do")
    args = parser.parse_args()
    random.seed(args.seed)
    global ALL_ONES

    header = open(args.new).read()
    swept_bits = []
    for port in args.sweep:
        declared = re.search(r"input\s+(?:\[(\d+):(\d+)\]\s+)?" + re.escape(port) + r"\s*;", header)
        if not declared:
            sys.exit(f"--sweep: no input port {port}")
        high, low = declared.groups()
        swept_bits += [port] if high is None else [f"{port}[{bit}]" for bit in range(int(low), int(high) + 1)]
    if swept_bits:
        set_patterns(max(PATTERNS, 1 << len(swept_bits)))
        for position, bit in enumerate(swept_bits):
            SWEPT[bit] = index_bit(position)
    if args.all_ones:
        ALL_ONES = re.compile(args.all_ones)

    cells = read_liberty(args.lib)
    frozen, frozen_aliases = read_netlist(args.frozen)
    new, new_aliases = read_netlist(args.new)
    for netlist, label in ((frozen, "frozen"), (new, "new")):
        unknown = sorted({master for master, pins in netlist.values() if master not in cells})
        if unknown:
            sys.exit(f"{label} netlist: no Liberty for {unknown}")

    values = {}
    frozen_run = Simulation(frozen, frozen_aliases, cells, values)
    new_run = Simulation(new, new_aliases, cells, values)

    new_cells = sorted(name for name, (master, pins) in new.items()
                       if is_boundary(master, cells) and name not in frozen)
    dropped = sorted(name for name, (master, pins) in frozen.items()
                     if is_boundary(master, cells) and name not in new)
    frozen_endpoints = endpoints(frozen, cells)
    changed = []
    for endpoint, net in sorted(endpoints(new, cells).items()):
        name = endpoint.split("/")[0]
        if name in new_cells:
            changed.append(endpoint)
        elif endpoint not in frozen_endpoints:
            sys.exit(f"endpoint {endpoint} is new on a cell that the frozen netlist has")
        elif new_run.net(net) != frozen_run.net(frozen_endpoints[endpoint]):
            changed.append(endpoint)
    outputs = re.findall(r"output\s+(?:\[(\d+):(\d+)\]\s+)?(\w+);", open(args.new).read())
    changed_outputs = []
    for high, low, port in outputs:
        bits = [port] if not high else [f"{port}[{bit}]" for bit in range(int(low), int(high) + 1)]
        for bit in bits:
            if port.startswith("scan_out"):
                continue
            if new_run.net(bit) != frozen_run.net(bit):
                changed_outputs.append(bit)

    with open(args.out, "w") as file:
        directed = f", sweeping {' '.join(args.sweep)}" if args.sweep else ""
        directed += f", all ones in {args.all_ones}" if args.all_ones else ""
        file.write(f"# generated by eco/changed_points.py from {args.frozen} and {args.new}, {PATTERNS} patterns"
                   f"{directed}\n")
        for name in new_cells:
            file.write(f"new {name}\n")
        for name in dropped:
            file.write(f"dropped {name}\n")
        for endpoint in changed:
            file.write(f"changed {endpoint}\n")
        for port in changed_outputs:
            file.write(f"output {port}\n")
    print(f"{len(new_cells)} new cells, {len(dropped)} dropped, {len(changed)} changed endpoints, "
          f"{len(changed_outputs)} changed outputs, of {len(frozen_endpoints)} endpoints")
    for endpoint in changed:
        print(f"  changed {endpoint}")
    if args.expect:
        expected = {line.split("#")[0].strip() for line in open(args.expect)} - {""}
        found = {f"changed {endpoint}" for endpoint in changed} | {f"new {name}" for name in new_cells} | \
            {f"dropped {name}" for name in dropped} | {f"output {port}" for port in changed_outputs}
        for line in sorted(expected - found):
            print(f"FAIL expected, but unchanged: {line}")
        for line in sorted(found - expected):
            print(f"FAIL changed, but not expected: {line}")
        if expected != found:
            sys.exit(1)
        print(f"PASS the {len(found)} changed endpoints are the {len(expected)} expected in {args.expect}")


if __name__ == "__main__":
    main()
