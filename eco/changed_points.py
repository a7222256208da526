#!/usr/bin/env python3
"""Endpoints whose logic differs between two synthesized netlists of the block.

Both netlists are simulated bit-parallel on the same random values of every register, latch, clock gate and macro
output and every input port, which pair by name. An input pin of a register, clock gate or macro, or an output port,
whose value differs in any of the patterns is a changed endpoint. Registers that only the new netlist has are listed
as new, and everything that they reach differs. Synthesis restructures logic well away from an RTL change, so the
netlists are compared by function and not by structure.
"""

import argparse
import gzip
import random
import re
import sys

PATTERNS = 2048
MASK = (1 << PATTERNS) - 1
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
            self.values[key] = random.getrandbits(PATTERNS)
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
    args = parser.parse_args()
    random.seed(args.seed)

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
        file.write(f"# generated by eco/changed_points.py from {args.frozen} and {args.new}, {PATTERNS} patterns\n")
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


if __name__ == "__main__":
    main()
