#!/usr/bin/env python3
"""Draw a routed design from its DEF and LEFs: the layout by unit, and the clock trees over the floorplan."""
import argparse
import os
import re
import sys
from collections import Counter, defaultdict

import klayout.db as db
import klayout.lay as lay

UNITS = ("u_correlator", "u_ring_node", "u_first_path", "u_peer_context", "u_kalman_unwrap", "u_descrambler",
         "u_result_queue", "u_re_fifo", "u_est_buffer", "u_reset_ctrl", "u_delay_profile")
UNIT_COLORS = {
    "u_correlator": 0xb71c1c, "u_ring_node": 0x43a047, "u_first_path": 0x7e57c2, "u_peer_context": 0x26c6da,
    "u_kalman_unwrap": 0xc0ca33, "u_descrambler": 0xf06292, "u_result_queue": 0x827717, "u_re_fifo": 0x1e88e5,
    "u_est_buffer": 0x283593, "u_reset_ctrl": 0x000000, "u_delay_profile": 0x00838f,
}
# Neighbouring lanes differ in lightness
LANE_COLORS = (0xf16913, 0xfdbe85, 0x8c2d04, 0xfdd835, 0xc75a0a, 0xd4b483, 0x5d4037, 0xff8a65)
CLOCK_COLORS = ((0x1f4e9c, 0x6f9be0, 0xb7cdef), (0xb0123f, 0xe0607f, 0xf2b3c3), (0x2d7a2d, 0x7fbf7f, 0xc3e3c3),
                (0x6a3d9a, 0xa88bc9, 0xd6c8e6))

LANE = re.compile(r"^u_correlator\.g_lane\[(\d+)\]\.")
UNNAMED = re.compile(r"^_\d+_$")
REPAIR = re.compile(r"^(hold|rebuffer|load_slew|wire|split|max_cap|max_length|input|output|scan_)")
PHYSICAL = re.compile(r"^(FILLER|DECAP|TAPCELL)")
CLOCK_BUFFER = re.compile(r"(_clock_buffer|clk_fab_delay\d*|_root_buffer)$")
TREE_MASTER = re.compile(r"^(BUF|INV|ICG)")
CLOCK_GATE = re.compile(r"^ICG")
# The gate over a unit's registers, found by name
UPPER_GATE = re.compile(r"u_upper_gate[./]u_icg$")
UPPER_GATE_COLOR = 0xd500f9
INFERENCE_FANOUT_MAX = 32

PICTURE_WIDTH = 2400
SMALL_WIDTH = 900


def fail(message):
    sys.exit(f"FAIL {message}")


class Master:
    def __init__(self, name):
        self.name = name
        self.width = self.height = None
        self.block = False
        self.pins = set()
        self.outputs = set()
        self.clock_pins = set()


class Component:
    __slots__ = ("name", "master", "box", "unit", "kind")

    def __init__(self, name, master, box):
        self.name = name
        self.master = master
        self.box = box
        self.unit = None
        self.kind = None

    def center(self):
        return self.box.center()


class Design:
    def __init__(self):
        self.name = None
        self.dbu = None
        self.die = None
        self.core = None
        self.components = {}
        self.pins = {}
        self.nets = {}
        self.instance_nets = defaultdict(dict)


# LEF

def read_lefs(paths):
    masters, sites = {}, {}
    for path in paths:
        master = pin = site = None
        properties = False
        with open(path) as handle:
            for line in handle:
                words = line.replace(";", " ").split()
                if not words:
                    continue
                if words[0] in ("PROPERTYDEFINITIONS", "END") and words[-1] == "PROPERTYDEFINITIONS":
                    properties = words[0] == "PROPERTYDEFINITIONS"
                elif properties:
                    continue
                elif words[0] == "MACRO":
                    master = Master(words[1])
                    masters[master.name] = master
                elif words[0] == "SITE" and master is None:
                    site = words[1]
                elif site is not None and words[0] == "SIZE":
                    sites[site] = float(words[3])
                    site = None
                elif master is None:
                    continue
                elif words[0] == "END" and len(words) > 1 and words[1] == master.name:
                    master = None
                elif words[0] == "SIZE" and pin is None:
                    master.width, master.height = float(words[1]), float(words[3])
                elif words[0] == "CLASS" and pin is None:
                    master.block = words[1] == "BLOCK"
                elif words[0] == "PIN":
                    pin = words[1]
                    master.pins.add(pin)
                elif pin is not None and words[0] == "END" and len(words) > 1 and words[1] == pin:
                    pin = None
                elif pin is not None and words[:2] == ["DIRECTION", "OUTPUT"]:
                    master.outputs.add(pin)
                elif pin is not None and words[:2] == ["USE", "CLOCK"]:
                    master.clock_pins.add(pin)
    for master in masters.values():
        if master.width is None:
            fail(f"LEF macro {master.name} has no SIZE")
        if master.block:
            # The SRAMs declare their clocks as signals
            master.clock_pins |= {"clk", "wclk", "rclk"} & master.pins
    if not masters:
        fail("no LEF macro read")
    return masters, sites


# DEF

SKIPPED_SECTIONS = {"VIAS", "NONDEFAULTRULES", "SPECIALNETS", "PROPERTYDEFINITIONS", "BLOCKAGES", "REGIONS",
                    "GROUPS", "FILLS", "STYLES", "SCANCHAINS", "PINPROPERTIES"}
HEADER_WORDS = {"VERSION", "DIVIDERCHAR", "BUSBITCHARS", "DESIGN", "TECHNOLOGY", "UNITS", "DIEAREA", "ROW", "TRACKS",
                "GCELLGRID", "HISTORY", "END"}


def place_box(master, x, y, orientation, dbu):
    width, height = master.width, master.height
    if orientation in ("E", "W", "FE", "FW"):
        width, height = height, width
    return db.DBox(x / dbu, y / dbu, x / dbu + width, y / dbu + height)


def skip(handle, section):
    for line in handle:
        if line.strip() == f"END {section}":
            return
    fail(f"DEF {section}: no END {section}")


def statements(handle, section):
    """The statements of a section, each as its words, up to END section."""
    words = []
    for line in handle:
        stripped = line.strip()
        if stripped == f"END {section}":
            if words:
                fail(f"DEF {section}: unfinished statement before END: {' '.join(words[:6])}")
            return
        words.extend(stripped.split())
        if words and words[-1] == ";":
            yield words
            words = []
    fail(f"DEF {section}: no END {section}")


def read_def(path, masters, sites):
    design = Design()
    rows = []
    sections = {}
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            keyword = words[0]
            if keyword == "DESIGN":
                design.name = words[1]
            elif keyword == "UNITS":
                design.dbu = int(words[3])
            elif keyword == "DIEAREA":
                numbers = [int(word) for word in re.findall(r"-?\d+", line)]
                if len(numbers) != 4:
                    fail(f"DEF die is not a rectangle: {line.strip()}")
                design.die = db.DBox(*(number / design.dbu for number in numbers))
            elif keyword == "ROW":
                rows.append(words)
            elif keyword in ("COMPONENTS", "PINS", "NETS"):
                expected = int(words[1])
                if keyword == "COMPONENTS":
                    count = read_components(handle, design, masters)
                else:
                    count = {"PINS": read_pins, "NETS": read_nets}[keyword](handle, design)
                if count != expected:
                    fail(f"DEF {keyword}: {count} read, {expected} declared")
                sections[keyword] = count
            elif keyword in SKIPPED_SECTIONS:
                skip(handle, keyword)
            elif keyword not in HEADER_WORDS:
                fail(f"DEF: unknown statement or section {keyword}")
    for section in ("COMPONENTS", "PINS", "NETS"):
        if section not in sections:
            fail(f"DEF has no {section} section")
    if design.die is None or design.dbu is None:
        fail("DEF has no UNITS or DIEAREA")

    # Core: the rows' extent
    core = db.DBox()
    for row in rows:
        if row[2] not in sites:
            fail(f"DEF row {row[1]}: site {row[2]} not in the LEFs")
        x, y = int(row[3]) / design.dbu, int(row[4]) / design.dbu
        count_x, step_x = int(row[7]), int(row[11]) / design.dbu
        core += db.DBox(x, y, x + count_x * step_x, y + sites[row[2]])
    design.core = core if not core.empty() else design.die
    return design


def read_components(handle, design, masters):
    count = 0
    for words in statements(handle, "COMPONENTS"):
        count += 1
        name, master_name = words[1].replace("\\", ""), words[2]
        if master_name not in masters:
            fail(f"DEF component {name}: master {master_name} not in the LEFs")
        for status in ("PLACED", "FIXED", "COVER"):
            if status in words:
                at = words.index(status)
                x, y, orientation = int(words[at + 2]), int(words[at + 3]), words[at + 5]
                break
        else:
            fail(f"DEF component {name} is not placed")
        master = masters[master_name]
        design.components[name] = Component(name, master, place_box(master, x, y, orientation, design.dbu))
    return count


def read_pins(handle, design):
    count = 0
    for words in statements(handle, "PINS"):
        count += 1
        name, net = words[1], words[words.index("NET") + 1].replace("\\", "")
        point = None
        for status in ("PLACED", "FIXED", "COVER"):
            if status in words:
                at = words.index(status)
                point = db.DPoint(int(words[at + 2]) / design.dbu, int(words[at + 3]) / design.dbu)
        design.pins[name] = (net, point)
    return count


def read_nets(handle, design):
    """Connections only; the routing is skipped."""
    count = 0
    name = None
    connections = []
    in_routing = False
    for line in handle:
        stripped = line.strip()
        if stripped == "END NETS":
            if name is not None:
                fail(f"DEF NETS: net {name} not finished before END NETS")
            return count
        if in_routing:
            if stripped.endswith(";"):
                in_routing, name = False, None
            continue
        words = stripped.split()
        if not words:
            continue
        if words[0] == "-" and name is None:
            name = words[1].replace("\\", "")
            connections = []
            design.nets[name] = connections
            count += 1
            words = words[2:]
        elif name is None:
            fail(f"DEF NETS: statement outside a net: {stripped[:60]}")
        at = 0
        while at < len(words):
            word = words[at]
            if word == "(":
                instance, pin = words[at + 1].replace("\\", ""), words[at + 2]
                connections.append((instance, pin))
                if instance != "PIN":
                    design.instance_nets[instance][pin] = name
                at = words.index(")", at) + 1
            elif word == ";":
                name = None
                break
            elif word == "+":
                if not stripped.endswith(";"):
                    in_routing = True
                else:
                    name = None
                break
            else:
                fail(f"DEF NETS: net {name}: unexpected {word}")
    fail("DEF NETS: no END NETS")


# Units and kinds

def macro_label(name):
    bank = re.match(r"u_est_buffer\.g_bank\[(\d+)\]\.g_part\[(\d+)\]", name)
    if bank:
        return f"estimates {bank.group(1)}.{bank.group(2)}"
    state = re.match(r"u_peer_context\.u_state_ram_(\d+)", name)
    if state:
        return f"peer state {state.group(1)}"
    queue = re.match(r"u_result_queue\.u_ram_(low|high)", name)
    if queue:
        return f"result queue {queue.group(1)}"
    for prefix, label in (("u_re_fifo.", "RE FIFO"), ("u_delay_profile.", "profile"),
                          ("u_peer_context.u_param_ram", "peer parameters")):
        if name.startswith(prefix):
            return label
    print(f"warning: no label for macro {name}", file=sys.stderr)
    return name.rsplit(".u_macro", 1)[0]


def unit_of(name):
    lane = LANE.match(name)
    if lane:
        return f"u_correlator lane {lane.group(1)}"
    first = name.split(".", 1)[0]
    if "." in name and first in UNITS:
        return first
    return None


def classify(design, tree_cells):
    for component in design.components.values():
        name, master = component.name, component.master
        if master.block:
            component.kind = "macro"
            component.unit = unit_of(name)
        elif PHYSICAL.match(master.name):
            component.kind = "tap" if master.name.startswith("TAPCELL") else "fill"
        elif name in tree_cells or CLOCK_BUFFER.search(name):
            component.kind = "clock"
        elif unit_of(name):
            component.kind = "named"
            component.unit = unit_of(name)
        elif UNNAMED.match(name):
            component.kind = "logic"
        elif REPAIR.match(name):
            component.kind = "buffer"
        else:
            component.kind = "other"


def infer_units(design, clock_nets):
    """Unnamed logic takes the unit of its nearest named cells, through nets of small fanout."""
    usable = {}
    for net, connections in design.nets.items():
        instances = [instance for instance, _ in connections if instance != "PIN"]
        if net not in clock_nets and 2 <= len(instances) <= INFERENCE_FANOUT_MAX:
            usable[net] = instances
    components = design.components
    frontier = [name for name, component in components.items() if component.unit]
    passable = ("logic", "buffer")
    while frontier:
        votes = defaultdict(Counter)
        for name in frontier:
            unit = components[name].unit
            for net in design.instance_nets[name].values():
                for other in usable.get(net, ()):
                    component = components[other]
                    if component.unit is None and component.kind in passable:
                        votes[other][unit] += 1
        for name, counter in votes.items():
            components[name].unit = max(counter.items(), key=lambda item: (item[1], item[0]))[0]
        frontier = list(votes)
    for component in components.values():
        if component.kind == "buffer":
            component.unit = None


# Clock trees

class Tree:
    def __init__(self, clock, port):
        self.clock = clock
        self.port = port
        self.edges = []
        self.buffers = []
        self.gates = []
        self.sinks = []
        self.other_loads = []
        self.nets = set()
        self.upper_gates = []
        self.below_upper = defaultdict(list)

    def flyline_length(self):
        return sum(start.distance(end) for start, end, _ in self.edges)


def trace_tree(design, clock):
    if clock not in design.pins:
        fail(f"DEF has no PIN {clock}")
    net, point = design.pins[clock]
    if point is None:
        fail(f"PIN {clock} is not placed")
    tree = Tree(clock, point)
    pending = [(net, point, 0, None)]
    while pending:
        net, start, level, upper = pending.pop()
        if net in tree.nets:
            fail(f"{clock}: net {net} reached twice")
        tree.nets.add(net)
        for instance, pin in design.nets.get(net, ()):
            if instance == "PIN":
                continue
            component = design.components.get(instance)
            if component is None:
                fail(f"{clock}: net {net} reaches {instance}, which is not a component")
            master = component.master
            if pin in master.outputs:
                continue
            end = component.center()
            tree.edges.append((start, end, level))
            is_tree_cell = TREE_MASTER.match(master.name) or CLOCK_BUFFER.search(instance)
            passes = pin in master.clock_pins if CLOCK_GATE.match(master.name) else True
            if is_tree_cell and passes and not master.block:
                (tree.gates if CLOCK_GATE.match(master.name) else tree.buffers).append((instance, level + 1))
                below = upper
                if UPPER_GATE.search(instance):
                    tree.upper_gates.append((instance, level + 1))
                    below = instance
                for output in master.outputs:
                    out_net = design.instance_nets[instance].get(output)
                    if out_net:
                        pending.append((out_net, end, level + 1, below))
            elif pin in master.clock_pins:
                tree.sinks.append((instance, level, master.block))
                if upper:
                    tree.below_upper[upper].append(master.block)
            else:
                tree.other_loads.append((instance, pin))
    if not tree.sinks:
        fail(f"{clock}: the tree reaches no sink")
    if not tree.buffers:
        fail(f"{clock}: the tree has no buffer")
    return tree


def tree_summary(tree):
    lines = [f"{tree.clock}:"]
    by_level = Counter(level for _, level in tree.buffers)
    lines.append("  buffers by level: " + ", ".join(f"L{level} {count}" for level, count in sorted(by_level.items()))
                 + f" ({len(tree.buffers)} in all)")
    gate_levels = Counter(level for _, level in tree.gates)
    lines.append(f"  clock gates: {len(tree.gates)}"
                 + (" (" + ", ".join(f"L{level} {count}" for level, count in sorted(gate_levels.items())) + ")"
                    if tree.gates else ""))
    for instance, level in tree.upper_gates:
        below = tree.below_upper[instance]
        lines.append(f"  upper gate {instance} on {tree.clock}, L{level}: {len(below)} sinks below it "
                     f"({len(below) - sum(below)} registers, {sum(below)} SRAM clock pins)")
    macros = sum(1 for _, _, block in tree.sinks if block)
    sink_levels = Counter(level for _, level, _ in tree.sinks)
    lines.append(f"  sinks: {len(tree.sinks)} ({len(tree.sinks) - macros} registers, {macros} SRAM clock pins); "
                 "tree cells above them: " + ", ".join(f"{level}: {count}"
                                                       for level, count in sorted(sink_levels.items())))
    if tree.other_loads:
        lines.append(f"  other loads: {len(tree.other_loads)} (" + ", ".join(
            f"{instance}/{pin}" for instance, pin in tree.other_loads[:4]) + ")")
    lines.append(f"  flylines: {len(tree.edges)}, total length {tree.flyline_length():.0f} um")
    return "\n".join(lines)


def percentile(values, fraction):
    values = sorted(values)
    return values[round(fraction * (len(values) - 1))]


def print_units(design):
    kinds = Counter(component.kind for component in design.components.values())
    logic = [component for component in design.components.values() if component.kind == "logic"]
    print(f"cells: {kinds['named']} named in units, {sum(1 for c in logic if c.unit)} of {len(logic)} unnamed logic "
          f"given a unit, {kinds['clock']} clock tree, {kinds['buffer']} repair/port/scan buffers, "
          f"{kinds['other']} other, {kinds['tap']} taps and end caps, {kinds['fill']} fill and decap")
    centers = defaultdict(list)
    for component in design.components.values():
        if component.unit and component.kind in ("named", "logic"):
            centers[component.unit].append(component.center())
    print("units: cells, x and y from 5 % to 95 % of the cells (um)")
    for unit in sorted(centers, key=lambda unit: (UNITS.index(unit.split()[0]), unit)):
        xs, ys = [point.x for point in centers[unit]], [point.y for point in centers[unit]]
        print(f"  {unit_name(unit):18s} {len(xs):6d}  x {percentile(xs, 0.05):5.0f} to {percentile(xs, 0.95):5.0f}"
              f"  y {percentile(ys, 0.05):3.0f} to {percentile(ys, 0.95):3.0f}")


# Drawing

def mix(color, weight, base=0xffffff):
    """The color blended toward base by weight (0 keeps the color)."""
    channels = []
    for shift in (16, 8, 0):
        a, b = (color >> shift) & 0xff, (base >> shift) & 0xff
        channels.append(round(a * (1 - weight) + b * weight))
    return (channels[0] << 16) | (channels[1] << 8) | channels[2]


def text_width(string, height):
    # std_font: 0.6 advance for 0.7 cap height
    return len(string) * 0.6 / 0.7 * height


class Canvas:
    """The die with margins for the axes and a legend below; layers drawn in order of creation, the last on top."""
    MARGIN = (70, 40, 16, 40)

    def __init__(self, die, width, legend_height):
        left, right, top, bottom = self.MARGIN
        self.um_per_pixel = die.width() / (width - left - right)
        self.view_box = db.DBox(die.left - left * self.um_per_pixel,
                                die.bottom - (bottom + legend_height) * self.um_per_pixel,
                                die.right + right * self.um_per_pixel, die.top + top * self.um_per_pixel)
        self.width = width
        self.height = round(width * self.view_box.height() / self.view_box.width())
        self.layout = db.Layout()
        self.layout.dbu = 0.001
        self.top = self.layout.create_cell("PICTURE")
        self.styles = []
        self.font = db.TextGenerator.default_generator()

    def layer(self, fill, frame=None, line=1):
        index = self.layout.layer(len(self.styles) + 1, 0)
        self.styles.append((index, fill, fill if frame is None else frame, line))
        return self.top.shapes(index)

    def pixels(self, count):
        return count * self.um_per_pixel

    def text(self, shapes, string, x, y, height, align="left", vertical=False):
        """A string of cap height `height` um, centered on y; a vertical one reads upward."""
        region = self.font.text(string.upper(), self.layout.dbu, height / 0.7)
        box = region.bbox()
        dx = {"left": -box.left, "center": -box.center().x, "right": -box.right}[align]
        region = region.moved(dx, -box.center().y)
        place = db.ICplxTrans(1, 90 if vertical else 0, False, round(x / self.layout.dbu), round(y / self.layout.dbu))
        shapes.insert(region.transformed(place))

    def outline(self, shapes, box):
        for edge in db.DPolygon(box).each_edge():
            shapes.insert(edge)

    def save(self, path):
        view = lay.LayoutView()
        view.set_config("background-color", "#ffffff")
        view.set_config("grid-visible", "false")
        view.set_config("drawing-workers", "4")
        view.show_layout(self.layout, False)
        for index, fill, frame, line in self.styles:
            properties = lay.LayerProperties()
            properties.source_layer_index = index
            properties.fill_color = fill
            properties.frame_color = frame
            properties.dither_pattern = 0
            properties.width = line
            view.insert_layer(view.end_layers(), properties)
        view.max_hier()
        view.save_image_with_options(path, self.width, self.height, 0, 3, 0, self.view_box, False)
        print(f"wrote {path} ({self.width} x {self.height} px)")


class Legend:
    """Swatches and texts flowed in lines, laid out in pixels before the canvas is made."""

    def __init__(self, width, text_px):
        self.width = width
        self.text_px = text_px
        self.items = []
        self.x = 0
        self.y = 0

    def newline(self, space=1.0):
        if self.x > 0:
            self.x = 0
            self.y += self.text_px * 1.8 * space

    def entry(self, colors, label):
        swatch = self.text_px * 1.5
        width = swatch + self.text_px * 0.6 + text_width(label, self.text_px) + self.text_px * 1.0
        if self.x > 0 and self.x + width > self.width:
            self.newline()
        self.items.append((self.x, self.y, colors, label, 1.0))
        self.x += width

    def text(self, label, scale=1.0, indent=0):
        self.newline()
        self.items.append((indent * self.text_px, self.y, None, label, scale))
        self.x = 1
        self.newline(0.85 * scale)

    def height(self):
        return self.y + (self.text_px * 1.8 if self.x > 0 else 0)

    def draw(self, canvas, left, top):
        texts = canvas.layer(0x222222)
        swatches = {}
        height = canvas.pixels(self.text_px)
        for x, y, colors, label, scale in self.items:
            x, y = left + canvas.pixels(x), top - canvas.pixels(y) - height * 0.9
            if colors is None:
                canvas.text(texts, label, x, y, height * scale)
                continue
            size = height * 1.5
            for number, color in enumerate(colors):
                if color not in swatches:
                    swatches[color] = canvas.layer(color)
                part = size / len(colors)
                swatches[color].insert(db.DBox(x + number * part, y - size / 2, x + (number + 1) * part, y + size / 2))
            canvas.text(texts, label, x + size + height * 0.6, y, height)


def draw_axes(canvas, die, text_height):
    lines = canvas.layer(0x444444)
    labels = canvas.layer(0x333333)
    tick = canvas.pixels(6)
    below = die.bottom - canvas.pixels(4)
    lines.insert(db.DEdge(die.left, below, die.right, below))
    step = 50 if die.width() > 150 else 10
    position = 0
    while position <= die.width() + 1e-6:
        x = die.left + position
        lines.insert(db.DEdge(x, below, x, below - tick))
        canvas.text(labels, f"{position:g}", x, below - tick - text_height, text_height, "center")
        position += step
    canvas.text(labels, "um", die.right + canvas.pixels(8), below - tick - text_height, text_height)
    left = die.left - canvas.pixels(4)
    lines.insert(db.DEdge(left, die.bottom, left, die.top))
    for position in (0, round(die.height() / 2), die.height()):
        y = die.bottom + position
        lines.insert(db.DEdge(left, y, left - tick, y))
        canvas.text(labels, f"{position:g}", left - tick - canvas.pixels(3), y, text_height, "right")


def draw_outline(canvas, design):
    canvas.outline(canvas.layer(0xa0a0a0), design.core)
    canvas.outline(canvas.layer(0x222222, line=2), design.die)


def draw_label(canvas, shapes, label, box, height_max):
    """A label centered in box, on one or two lines, across or along, as large as fits up to height_max."""
    words = label.split()
    options = [[label]] + [[" ".join(words[:cut]), " ".join(words[cut:])] for cut in range(1, len(words))]
    best = None
    for lines in options:
        for vertical in (False, True):
            along, across = (box.height(), box.width()) if vertical else (box.width(), box.height())
            longest = max(len(line) for line in lines)
            height = min(height_max, 0.85 * along / (longest * 0.6 / 0.7), 0.8 * across / (len(lines) * 1.5))
            if best is None or height > best[0] * 1.05:
                best = (height, lines, vertical)
    height, lines, vertical = best
    center = box.center()
    for number, line in enumerate(lines):
        offset = (number - (len(lines) - 1) / 2) * height * 1.5
        if vertical:
            canvas.text(shapes, line, center.x + offset, center.y, height, "center", vertical=True)
        else:
            canvas.text(shapes, line, center.x, center.y - offset, height, "center")


def draw_macros(canvas, design, fill_of, frame_of, label_color, label_height_max):
    layers = {}
    for component in design.components.values():
        if component.kind == "macro":
            colors = (fill_of(component.unit), frame_of(component.unit))
            if colors not in layers:
                layers[colors] = canvas.layer(colors[0], colors[1], line=2)
            layers[colors].insert(component.box)
    labels = canvas.layer(label_color)
    for component in design.components.values():
        if component.kind == "macro":
            draw_label(canvas, labels, macro_label(component.name), component.box, label_height_max)


def unit_color(unit):
    if unit.startswith("u_correlator lane"):
        return LANE_COLORS[int(unit.split()[-1]) % len(LANE_COLORS)]
    return UNIT_COLORS[unit]


def unit_name(unit, short=False):
    if unit.startswith("u_correlator lane"):
        return ("" if short else "correlator ") + "lane " + unit.split()[-1]
    return unit[2:].replace("_", " ")


def draw_unit_names(canvas, design, units, text_height, marks=()):
    """Each unit's name on its densest spot, clear of the macros, the marks and of each other; returns their boxes."""
    step = 6.0
    bins = defaultdict(Counter)
    for component in design.components.values():
        if component.unit and component.kind in ("named", "logic"):
            center = component.center()
            bins[component.unit][(int(center.x // step), int(center.y // step))] += 1
    taken = [component.box for component in design.components.values() if component.kind == "macro"] + list(marks)
    spots = []
    for unit in sorted(units, key=lambda unit: -sum(bins[unit].values())):
        if sum(bins[unit].values()) < 100:
            continue
        label = unit_name(unit, short=True)
        half_width = text_width(label, text_height) / 2 + text_height * 0.4
        half_height = text_height * 0.9
        densest = max(bins[unit].values())
        for (column, row), count in sorted(bins[unit].items(), key=lambda item: (-item[1], item[0])):
            if count < densest / 3:
                break
            center = db.DPoint((column + 0.5) * step, (row + 0.5) * step)
            box = db.DBox(center.x - half_width, center.y - half_height, center.x + half_width, center.y + half_height)
            if design.die.contains(box.p1) and design.die.contains(box.p2) and \
                    not any(box.overlaps(other) for other in taken):
                taken.append(box)
                spots.append((unit, label, box))
                break
    backdrops = canvas.layer(0xffffff, 0x555555)
    names = canvas.layer(0x111111)
    for unit, label, box in spots:
        backdrops.insert(box)
        canvas.text(names, label, box.center().x, box.center().y, text_height, "center")
    return [box for _, _, box in spots]


def upper_gates_of(design):
    return sorted(name for name in design.components if UPPER_GATE.search(name))


def diamond(center, size):
    return db.DPolygon([db.DPoint(center.x, center.y - size), db.DPoint(center.x + size, center.y),
                        db.DPoint(center.x, center.y + size), db.DPoint(center.x - size, center.y)])


def ring_box(design, name, radius):
    center = design.components[name].center()
    return db.DBox(center, center).enlarged(radius, radius)


def draw_upper_gates(canvas, design, names, radius, text_height, avoid=()):
    """A ring and a large diamond on each upper clock gate, labelled beside the ring, clear of avoid if it can."""
    if not names:
        return
    marks = canvas.layer(UPPER_GATE_COLOR, 0x000000, line=2)
    backdrops = canvas.layer(0xffffff, UPPER_GATE_COLOR, line=2)
    labels = canvas.layer(0x111111)
    taken = [component.box for component in design.components.values() if component.kind == "macro"] + list(avoid)
    for name in names:
        component = design.components[name]
        center = component.center()
        ring = db.DPolygon.ellipse(ring_box(design, name, radius), 48)
        ring.insert_hole(list(db.DPolygon.ellipse(ring_box(design, name, radius * 0.72), 48).each_point_hull()))
        marks.insert(ring)
        marks.insert(diamond(center, radius * 0.45))

        # Label beside the ring where it is clear, shortened to "upper gate" if it must, else where it hides least
        half_height = text_height * 0.9
        gap = canvas.pixels(4)
        up = radius + gap + half_height
        options = []
        for label in ["upper gate" + (f", {unit_name(component.unit)}" if component.unit else ""), "upper gate"]:
            width = text_width(label, text_height) + text_height * 0.8
            for dx, dy in ((radius + gap, 0), (-radius - gap - width, 0), (-width / 2, up), (-width / 2, -up),
                           (-radius, up), (-radius, -up), (radius - width, up), (radius - width, -up)):
                box = db.DBox(center.x + dx, center.y + dy - half_height, center.x + dx + width,
                              center.y + dy + half_height)
                if design.die.contains(box.p1) and design.die.contains(box.p2):
                    options.append((sum((box & other).area() for other in taken if box.overlaps(other)), label, box))
        clear = [option for option in options if option[0] == 0]
        _, label, box = (clear or sorted(options, key=lambda option: option[0])
                         or [(0, "upper gate", ring_box(design, name, radius))])[0]
        taken.append(box)
        backdrops.insert(box)
        canvas.text(labels, label, box.center().x, box.center().y, text_height, "center")


def draw_layout(design, path, width, title):
    units = sorted({component.unit for component in design.components.values() if component.unit},
                   key=lambda unit: (UNITS.index(unit.split()[0]), unit))
    text_px = 13 if width > 1500 else 10
    tint = 0.4

    # Legend first, for its height
    left, right = Canvas.MARGIN[:2]
    legend = Legend(width - left - right, text_px)
    legend.text(title, 1.15)
    for group in ([unit for unit in units if unit.startswith("u_correlator")],
                  [unit for unit in units if not unit.startswith("u_correlator")]):
        for unit in group:
            legend.entry((unit_color(unit), mix(unit_color(unit), tint)),
                         unit_name(unit, short=unit.startswith("u_correlator lane")))
        legend.newline()
    legend.entry((0x7a7a7a,), "clock tree")
    legend.entry((0xc4c4c4,), "repair, port and scan buffers, other")
    legend.entry((mix(0x888888, 0.7), 0x555555), "SRAM macro, tinted by unit")
    upper_gates = upper_gates_of(design)
    if upper_gates:
        legend.entry((UPPER_GATE_COLOR,), "upper clock gate (ring)")
    legend.text("unit swatches: registers (by name) | logic (to the unit of its nearest registers, by connectivity)",
                0.9)
    canvas = Canvas(design.die, width, legend.height())
    text_height = canvas.pixels(text_px)

    # Cells by kind
    faint = canvas.layer(0xededed)
    neutral = canvas.layer(0xc4c4c4)
    clock = canvas.layer(0x7a7a7a)
    logic = {unit: canvas.layer(mix(unit_color(unit), tint)) for unit in units}
    registers = {unit: canvas.layer(unit_color(unit)) for unit in units}
    for component in design.components.values():
        kind, unit = component.kind, component.unit
        if kind == "tap":
            faint.insert(component.box)
        elif kind == "clock":
            clock.insert(component.box)
        elif kind == "logic" and unit:
            logic[unit].insert(component.box)
        elif kind == "named":
            registers[unit].insert(component.box)
        elif kind in ("buffer", "logic", "other"):
            neutral.insert(component.box)

    # Macros, names, outline, axes, legend
    draw_macros(canvas, design, lambda unit: mix(unit_color(unit) if unit else 0x888888, 0.7),
                lambda unit: mix(unit_color(unit) if unit else 0x888888, 0.2, 0x000000), 0x111111,
                canvas.pixels(text_px * 2.2))
    radius = canvas.pixels(16 if width > 1500 else 9)
    names = draw_unit_names(canvas, design, units, canvas.pixels(14 if width > 1500 else 8),
                            [ring_box(design, name, radius) for name in upper_gates])
    draw_upper_gates(canvas, design, upper_gates, radius, canvas.pixels(13 if width > 1500 else 8), names)
    draw_outline(canvas, design)
    draw_axes(canvas, design.die, text_height)
    legend.draw(canvas, design.die.left, design.die.bottom - canvas.pixels(Canvas.MARGIN[3]))
    canvas.save(path)


def draw_clock_trees(design, trees, path, width, title):
    text_px = 13

    # Legend with the summary
    left, right = Canvas.MARGIN[:2]
    legend = Legend(width - left - right, text_px)
    legend.text(title, 1.15)
    for number, tree in enumerate(trees):
        dark, middle, _ = CLOCK_COLORS[number % len(CLOCK_COLORS)]
        lines = tree_summary(tree).splitlines()
        legend.newline()
        legend.entry((dark, middle), lines[0].rstrip(":"))
        for line in lines[1:]:
            legend.text(line.strip(), indent=2.1)
    legend.newline()
    upper_gates = upper_gates_of(design)
    legend.text("square: buffer or inverter; diamond: clock gate; "
                + ("ring: upper clock gate; " if upper_gates else "")
                + "dot: register or SRAM clock pin; triangle: port. "
                "Lines from driver to load, darker and thicker nearer the port", 0.9)
    canvas = Canvas(design.die, width, legend.height())
    text_height = canvas.pixels(text_px)

    draw_macros(canvas, design, lambda unit: 0xefefef, lambda unit: 0xbdbdbd, 0xb8b8b8,
                canvas.pixels(text_px * 2.2))
    draw_outline(canvas, design)
    draw_axes(canvas, design.die, text_height)

    # Sinks under the lines, the tree cells on top
    for number, tree in enumerate(trees):
        dark, middle, _ = CLOCK_COLORS[number % len(CLOCK_COLORS)]
        depth = max(level for _, _, level in tree.edges)
        sinks = canvas.layer(middle)
        dot = canvas.pixels(1.5)
        for instance, _, _ in tree.sinks:
            center = design.components[instance].center()
            sinks.insert(db.DBox(center.x - dot, center.y - dot, center.x + dot, center.y + dot))
        edges = {}
        for start, end, level in sorted(tree.edges, key=lambda edge: -edge[2]):
            if level not in edges:
                line = 1 if level == depth else max(1, 4 - level)
                edges[level] = canvas.layer(mix(dark, 0.65 * level / max(depth, 1)), line=line)
            edges[level].insert(db.DEdge(start, end))
    for number, tree in enumerate(trees):
        dark, middle, _ = CLOCK_COLORS[number % len(CLOCK_COLORS)]
        buffers = canvas.layer(dark, 0x000000)
        size = canvas.pixels(3.5)
        for instance, _ in tree.buffers:
            center = design.components[instance].center()
            buffers.insert(db.DBox(center.x - size, center.y - size, center.x + size, center.y + size))
        gates = canvas.layer(0xffffff, dark, line=2)
        size = canvas.pixels(5.5)
        for instance, _ in tree.gates:
            gates.insert(diamond(design.components[instance].center(), size))
        size = canvas.pixels(7)
        canvas.layer(dark).insert(db.DPolygon([db.DPoint(tree.port.x - size, tree.port.y + size * 1.4),
                                               db.DPoint(tree.port.x + size, tree.port.y + size * 1.4), tree.port]))
    draw_upper_gates(canvas, design, upper_gates, canvas.pixels(16), text_height)

    legend.draw(canvas, design.die.left, design.die.bottom - canvas.pixels(Canvas.MARGIN[3]))
    canvas.save(path)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--out", required=True, help="folder and stem of the pictures, e.g. build/flow/moonbow_slr")
    parser.add_argument("--clocks", nargs="+", default=["clk_core", "clk_fab"])
    parser.add_argument("--title", default=None)
    arguments = parser.parse_args()

    # Inputs
    for path in [arguments.def_file] + arguments.lef:
        try:
            open(path).close()
        except OSError as error:
            fail(f"cannot read {path}: {error.strerror}")
    if not os.path.isdir(os.path.dirname(os.path.abspath(arguments.out))):
        fail(f"no folder for {arguments.out}")
    masters, sites = read_lefs(arguments.lef)
    design = read_def(arguments.def_file, masters, sites)
    title = arguments.title or f"{design.name}, {os.path.basename(arguments.def_file)}"

    # Trees, kinds and units
    trees = [trace_tree(design, clock) for clock in arguments.clocks]
    clock_nets = set()
    tree_cells = set()
    all_trees = {tree.clock: tree for tree in trees}
    # The other clocks' cells are grey too
    for pin in design.pins:
        if pin.startswith("clk") and pin not in all_trees:
            all_trees[pin] = trace_tree(design, pin)
    for tree in all_trees.values():
        clock_nets |= tree.nets
        tree_cells |= {instance for instance, _ in tree.buffers}
    classify(design, tree_cells)
    infer_units(design, clock_nets)

    # Summary
    for tree in trees:
        print(tree_summary(tree))
    in_trees = {instance for tree in trees for instance, _ in tree.upper_gates}
    for name in upper_gates_of(design):
        if name not in in_trees:
            print(f"upper gate {name}: in none of the trees of {', '.join(arguments.clocks)}")
    print_units(design)

    # Pictures
    draw_layout(design, f"{arguments.out}.layout.png", PICTURE_WIDTH, title)
    draw_layout(design, f"{arguments.out}.layout_small.png", SMALL_WIDTH, title)
    draw_clock_trees(design, trees, f"{arguments.out}.clock_trees.png", PICTURE_WIDTH, title)


if __name__ == "__main__":
    main()
