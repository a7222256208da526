#!/usr/bin/env python3
"""Check a block's GDS against its DEF and its abstract LEF: one top cell of the design's name, the die's outline,
the LEF's size, pins and obstructions, the pin order file's pin centres, and no empty cell other than those allowed
(the SRAM models, which have no layout).

KLayout wrote the GDS, so this reads the stream with a reader of its own rather than KLayout's."""
import argparse
import re
import struct
import sys
from collections import defaultdict

# GDSII record types
HEADER, BGNLIB, LIBNAME, UNITS, ENDLIB, BGNSTR, STRNAME, ENDSTR = 0x00, 0x01, 0x02, 0x03, 0x04, 0x05, 0x06, 0x07
BOUNDARY, PATH, SREF, AREF, TEXT, LAYER, DATATYPE, WIDTH, XY, ENDEL = range(0x08, 0x12)
SNAME, COLROW, NODE, TEXTTYPE, PRESENTATION, STRING, STRANS, MAG, ANGLE = 0x12, 0x13, 0x15, 0x16, 0x17, 0x19, 0x1A, 0x1B, 0x1C
REFLIBS, FONTS, PATHTYPE, GENERATIONS, ATTRTABLE, ELFLAGS, NODETYPE = 0x1F, 0x20, 0x21, 0x22, 0x23, 0x26, 0x2A
PROPATTR, PROPVALUE, BOX, BOXTYPE, PLEX, BGNEXTN, ENDEXTN, FORMAT, MASK, ENDMASKS = range(0x2B, 0x35)
IGNORED = {HEADER, LIBNAME, REFLIBS, FONTS, GENERATIONS, ATTRTABLE, ELFLAGS, PROPATTR, PROPVALUE, PLEX, FORMAT, MASK,
           ENDMASKS, PRESENTATION, NODETYPE, BOXTYPE, BGNLIB}
ELEMENTS = {BOUNDARY, PATH, SREF, AREF, TEXT, NODE, BOX}

EMPTY = (float("inf"), float("inf"), float("-inf"), float("-inf"))


def fail(message):
    print(f"FAIL {message}")
    sys.exit(1)


def real8(data, offset):
    """GDSII's excess-64 base-16 real"""
    (word,) = struct.unpack_from(">Q", data, offset)
    sign = -1 if word >> 63 else 1
    exponent = (word >> 56) & 0x7F
    mantissa = word & ((1 << 56) - 1)
    return sign * mantissa / (1 << 56) * 16.0 ** (exponent - 64)


def merge(box, other):
    return (min(box[0], other[0]), min(box[1], other[1]), max(box[2], other[2]), max(box[3], other[3]))


def transform(box, reflect, angle, magnification, dx=0.0, dy=0.0):
    """A box under a reference's reflection about x, rotation and magnification, shifted by (dx, dy)"""
    x0, y0, x1, y1 = box
    turns = {0: lambda x, y: (x, y), 90: lambda x, y: (-y, x), 180: lambda x, y: (-x, -y), 270: lambda x, y: (y, -x)}
    turn = turns.get(round(angle) % 360)
    if turn is None or abs(angle - round(angle)) > 1e-9 or round(angle) % 90:
        fail(f"reference at an angle of {angle} degrees, which this reader does not place")
    points = [turn(x * magnification, (-y if reflect else y) * magnification) for x, y in ((x0, y0), (x0, y1), (x1, y0), (x1, y1))]
    return (min(p[0] for p in points) + dx, min(p[1] for p in points) + dy,
            max(p[0] for p in points) + dx, max(p[1] for p in points) + dy)


class Cell:
    def __init__(self, name):
        self.name = name
        self.boxes = {}  # (layer, datatype): bounding box of own shapes
        self.rectangles = defaultdict(list)  # (layer, datatype): own rectangles
        self.texts = []  # (layer, texttype, string, x, y)
        self.references = defaultdict(lambda: list(EMPTY))  # (name, reflect, angle, magnification): span of origins


def read_gds(path):
    """Cells with their own shapes and their references; the database unit in um"""
    with open(path, "rb") as handle:
        data = handle.read()
    cells = {}
    cell = None
    element = None
    unit = None
    offset = 0
    size = len(data)
    while offset < size:
        if offset + 4 > size:
            fail(f"{path}: record cut short at byte {offset}")
        length, kind = struct.unpack_from(">HB", data, offset)
        if length < 4:
            fail(f"{path}: record of {length} bytes at byte {offset}")
        body = offset + 4
        end = offset + length
        offset = end
        if kind == ENDLIB:
            break
        if kind == UNITS:
            unit = real8(data, body + 8) * 1e6
        elif kind == BGNSTR:
            cell = None
        elif kind == STRNAME:
            name = data[body:end].rstrip(b"\0").decode()
            cell = cells.setdefault(name, Cell(name))
        elif kind == ENDSTR:
            cell = None
        elif kind in ELEMENTS:
            element = {"kind": kind, "reflect": False, "angle": 0.0, "magnification": 1.0, "width": 0, "pathtype": 0,
                       "begin": 0, "end": 0}
        elif kind == LAYER:
            element["layer"] = struct.unpack_from(">h", data, body)[0]
        elif kind in (DATATYPE, TEXTTYPE):
            element["datatype"] = struct.unpack_from(">h", data, body)[0]
        elif kind == WIDTH:
            element["width"] = abs(struct.unpack_from(">i", data, body)[0])
        elif kind == XY:
            count = (end - body) // 4
            element["xy"] = struct.unpack_from(f">{count}i", data, body)
        elif kind == PATHTYPE:
            element["pathtype"] = struct.unpack_from(">h", data, body)[0]
        elif kind in (BGNEXTN, ENDEXTN):
            element["begin" if kind == BGNEXTN else "end"] = struct.unpack_from(">i", data, body)[0]
        elif kind == SNAME:
            element["sname"] = data[body:end].rstrip(b"\0").decode()
        elif kind == STRANS:
            element["reflect"] = bool(struct.unpack_from(">H", data, body)[0] & 0x8000)
        elif kind == MAG:
            element["magnification"] = real8(data, body)
        elif kind == ANGLE:
            element["angle"] = real8(data, body)
        elif kind == COLROW:
            element["colrow"] = struct.unpack_from(">hh", data, body)
        elif kind == STRING:
            element["string"] = data[body:end].rstrip(b"\0").decode()
        elif kind == ENDEL:
            if cell is None or element is None:
                fail(f"{path}: element outside a cell at byte {end}")
            add_element(cell, element)
            element = None
        elif kind not in IGNORED:
            fail(f"{path}: unknown record type 0x{kind:02x} at byte {end - length}")
    if unit is None or not cells:
        fail(f"{path}: no UNITS record or no cell")
    return cells, unit


def add_element(cell, element):
    kind = element["kind"]
    xy = element.get("xy", ())
    xs, ys = xy[0::2], xy[1::2]
    if kind in (BOUNDARY, PATH, BOX):
        box = path_box(element) if kind == PATH else (min(xs), min(ys), max(xs), max(ys))
        key = (element["layer"], element["datatype"])
        cell.boxes[key] = merge(cell.boxes.get(key, EMPTY), box)
        if kind == BOUNDARY and len(xy) == 10 and len(set(xs[:4])) == 2 and len(set(ys[:4])) == 2:
            cell.rectangles[key].append(tuple(int(value) for value in box))
    elif kind == TEXT:
        cell.texts.append((element["layer"], element["datatype"], element.get("string", ""), xs[0], ys[0]))
    elif kind == SREF:
        span = cell.references[(element["sname"], element["reflect"], element["angle"], element["magnification"])]
        span[:] = merge(span, (xs[0], ys[0], xs[0], ys[0]))
    elif kind == AREF:
        columns, rows = element["colrow"]
        origin, column_end, row_end = (xs[0], ys[0]), (xs[1], ys[1]), (xs[2], ys[2])
        step_column = ((column_end[0] - origin[0]) / columns, (column_end[1] - origin[1]) / columns)
        step_row = ((row_end[0] - origin[0]) / rows, (row_end[1] - origin[1]) / rows)
        span = cell.references[(element["sname"], element["reflect"], element["angle"], element["magnification"])]
        for i in (0, columns - 1):
            for j in (0, rows - 1):
                x = origin[0] + i * step_column[0] + j * step_row[0]
                y = origin[1] + i * step_column[1] + j * step_row[1]
                span[:] = merge(span, (x, y, x, y))


def path_box(element):
    """Bounding box of a Manhattan path, its ends flush, extended by half its width or by their own extensions"""
    points = list(zip(element["xy"][0::2], element["xy"][1::2]))
    half = element["width"] / 2
    ends = {0: (0, 0), 1: (half, half), 2: (half, half), 4: (element["begin"], element["end"])}.get(element["pathtype"])
    if ends is None:
        fail(f"path of type {element['pathtype']}")
    if len(points) == 1:
        x, y = points[0]
        return (x - half, y - half, x + half, y + half)
    box = EMPTY
    last = len(points) - 2
    for index, ((x0, y0), (x1, y1)) in enumerate(zip(points, points[1:])):
        before = ends[0] if index == 0 else half
        after = ends[1] if index == last else half
        if y0 == y1:
            sign = 1 if x1 >= x0 else -1
            xa, xb = x0 - sign * before, x1 + sign * after
            box = merge(box, (min(xa, xb), y0 - half, max(xa, xb), y0 + half))
        elif x0 == x1:
            sign = 1 if y1 >= y0 else -1
            ya, yb = y0 - sign * before, y1 + sign * after
            box = merge(box, (x0 - half, min(ya, yb), x0 + half, max(ya, yb)))
        else:
            fail(f"path with a diagonal segment from ({x0}, {y0}) to ({x1}, {y1})")
    return box


def flat_boxes(cells, name, memo):
    """Bounding box of each (layer, datatype) of a cell with everything it places"""
    if name in memo:
        return memo[name]
    if name not in cells:
        memo[name] = {}
        return memo[name]
    memo[name] = None
    boxes = dict(cells[name].boxes)
    for (child, reflect, angle, magnification), span in cells[name].references.items():
        inner = flat_boxes(cells, child, memo)
        if inner is None:
            fail(f"cell {child} places itself")
        for key, box in inner.items():
            placed = transform(box, reflect, angle, magnification)
            placed = (placed[0] + span[0], placed[1] + span[1], placed[2] + span[2], placed[3] + span[3])
            boxes[key] = merge(boxes.get(key, EMPTY), placed)
    memo[name] = boxes
    return boxes


def read_def(path):
    design, units, die = None, None, None
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if words[:1] == ["DESIGN"]:
                design = words[1]
            elif words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                units = int(words[3])
            elif words[:1] == ["DIEAREA"]:
                die = [int(number) / units for number in re.findall(r"-?\d+", line)]
                break
    if design is None or units is None or die is None or len(die) != 4:
        fail(f"{path}: DESIGN, UNITS or a rectangular DIEAREA missing")
    return design, die


def read_lef(path, design):
    """Size, pins (use, direction, then layer and rectangle of each shape) and obstructions (layer and rectangle) of
    the macro. The abstract has one statement a line."""
    macro, size, origin = None, None, (0.0, 0.0)
    pins, obstructions = {}, []
    pin, layer, section = None, None, None
    with open(path) as handle:
        lines = handle.readlines()
    for number, line in enumerate(lines, 1):
        words = line.split("#")[0].replace(";", " ").split()
        if not words:
            continue
        head = words[0]
        if head == "MACRO":
            macro = words[1]
        elif macro != design:
            continue
        elif head == "SIZE" and len(words) == 4:
            size = (float(words[1]), float(words[3]))
        elif head == "ORIGIN":
            origin = (float(words[1]), float(words[2]))
        elif head == "PIN":
            pin, section = words[1], "pin"
            pins[pin] = {"use": "SIGNAL", "direction": None, "shapes": []}
        elif head == "OBS":
            section, layer = "obs", None
        elif head == "LAYER":
            layer = words[1]
        elif head == "RECT":
            numbers = [float(word) for word in words[1:] if word != "MASK"][-4:]
            if len(numbers) != 4:
                fail(f"unparsed line {number} of {path}: {line.strip()}")
            rectangle = (min(numbers[0], numbers[2]), min(numbers[1], numbers[3]),
                         max(numbers[0], numbers[2]), max(numbers[1], numbers[3]))
            if section == "pin":
                pins[pin]["shapes"].append((layer, rectangle))
            elif section == "obs":
                obstructions.append((layer, rectangle))
            else:
                fail(f"line {number} of {path}: RECT outside a pin or OBS")
        elif head == "USE" and section == "pin":
            pins[pin]["use"] = words[1]
        elif head == "DIRECTION" and section == "pin":
            pins[pin]["direction"] = words[1]
        elif head == "END" and len(words) == 2 and words[1] == pin:
            section, pin = None, None
        elif head == "END" and len(words) == 2 and words[1] == design:
            macro = None
        elif head == "END" and len(words) == 1:
            section = "pin" if section == "pin" else None
        elif head in ("PORT", "CLASS", "FOREIGN", "SYMMETRY", "SITE", "SHAPE", "PROPERTY"):
            continue
        else:
            fail(f"unparsed line {number} of {path}: {line.strip()}")
    if size is None:
        fail(f"{path}: no macro {design} with a SIZE")
    if origin != (0.0, 0.0):
        fail(f"{path}: macro {design} has ORIGIN {origin}; the check expects 0 0")
    return size, pins, obstructions


def read_layer_map(path):
    """LEF/DEF layer names to (layer, datatype), from the platform's KLayout technology file"""
    with open(path) as handle:
        text = handle.read()
    match = re.search(r"<lefdef>.*?<layer-map>layer_map\((.*?)\)</layer-map>", text, re.S)
    if not match:
        fail(f"{path}: no layer map in its <lefdef> section")
    entries = re.findall(r"'(\S+)\s*:\s*(\d+)/(\d+)'", match.group(1))
    if not entries:
        fail(f"{path}: unparsed layer map: {match.group(1)[:100]}")
    return {name: (int(layer), int(datatype)) for name, layer, datatype in entries}


def read_pin_order(path):
    rows = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if not words or words[0].startswith("#") or words[0] == "edge":
                continue
            if len(words) != 7 or not words[1].isdigit():
                fail(f"unparsed line {number} of {path}: {line.strip()}")
            rows.append((words[2], words[4], float(words[5]), float(words[6])))
    return rows


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--gds", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", required=True, help="the block's abstract LEF")
    parser.add_argument("--layer-map", required=True, help="KLayout technology file with the LEF/DEF layer map")
    parser.add_argument("--pin-order", help="pin order file to check against the GDS's pins")
    parser.add_argument("--allow-empty", nargs="*", default=[])
    arguments = parser.parse_args()

    design, die = read_def(arguments.def_file)
    size, lef_pins, obstructions = read_lef(arguments.lef, design)
    layer_map = read_layer_map(arguments.layer_map)
    cells, unit = read_gds(arguments.gds)
    failures = []

    def verdict(name, ok, detail):
        print(f"{'PASS' if ok else 'FAIL'} GDS {name}: {detail}")
        if not ok:
            failures.append(name)

    def grid(value):
        return round(value / unit)

    # Top cell and outline
    placed = {child for cell in cells.values() for child, *_ in cell.references}
    tops = sorted(name for name in cells if name not in placed)
    verdict("top cell", tops == [design], f"{', '.join(tops)}, {len(cells)} cells defined, unit {unit * 1000:g} nm")
    if tops != [design]:
        sys.exit(1)
    memo = {}
    boxes = flat_boxes(cells, design, memo)
    outline = EMPTY
    for box in boxes.values():
        outline = merge(outline, box)
    found = [value * unit for value in outline]
    verdict("outline", all(abs(a - b) < unit for a, b in zip(found, die)) and
            abs(size[0] - (die[2] - die[0])) < unit and abs(size[1] - (die[3] - die[1])) < unit,
            f"GDS {found[2] - found[0]:.3f} x {found[3] - found[1]:.3f} um at ({found[0]:.3f}, {found[1]:.3f}), "
            f"DEF die {die[2] - die[0]:.3f} x {die[3] - die[1]:.3f} um, LEF size {size[0]:.3f} x {size[1]:.3f} um")

    # Pins: the top cell's pin shapes and labels against the LEF's pin shapes
    pin_layers = {name[:-4]: layer_map[name] for name in layer_map if name.endswith(".PIN")}
    label_layers = {layer_map[name]: name[:-6] for name in layer_map if name.endswith(".LABEL")}
    top = cells[design]
    gds_pins = {(layer, rectangle) for layer, key in pin_layers.items() for rectangle in top.rectangles.get(key, [])}
    lef_shapes = {}
    unmapped = set()
    for pin, entry in lef_pins.items():
        for layer, rectangle in entry["shapes"]:
            if layer not in pin_layers:
                unmapped.add(layer)
                continue
            lef_shapes[(layer, tuple(grid(value) for value in rectangle))] = pin
    missing = sorted(f"{pin} {layer}" for (layer, _), pin in lef_shapes.items() if (layer, _) not in gds_pins)
    extra = sorted(f"{layer} ({', '.join(f'{value * unit:.3f}' for value in rectangle)})" for layer, rectangle in gds_pins
                   if (layer, rectangle) not in lef_shapes)
    labelled = defaultdict(int)
    stray = []
    for layer, datatype, text, x, y in top.texts:
        label_layer = label_layers.get((layer, datatype))
        if label_layer is None:
            continue
        owner = [pin for (shape_layer, (x0, y0, x1, y1)), pin in lef_shapes.items()
                 if shape_layer == label_layer and x0 <= x <= x1 and y0 <= y <= y1]
        if text in owner:
            labelled[text] += 1
        else:
            stray.append(f"{text} at ({x * unit:.3f}, {y * unit:.3f}) on {label_layer}")
    unlabelled = sorted(pin for pin in lef_pins if not labelled[pin])
    by_layer = defaultdict(int)
    for layer, _ in gds_pins:
        by_layer[layer] += 1
    ok = not missing and not extra and not stray and not unlabelled and not unmapped
    verdict("pins against LEF", ok,
            f"{len(lef_pins)} LEF pins with {len(lef_shapes)} shapes; GDS pin shapes "
            f"{', '.join(f'{layer} {count}' for layer, count in sorted(by_layer.items()))}; LEF shapes not in the GDS "
            f"{len(missing)} {missing[:3]}, GDS pin shapes not in the LEF {len(extra)} {extra[:3]}, labels on no shape "
            f"of their pin {len(stray)} {stray[:3]}, pins without a label {len(unlabelled)} {unlabelled[:3]}, "
            f"LEF layers without a GDS pin layer {sorted(unmapped)}")

    # Obstructions: every layer that has pins in the map (a routing layer) and shapes in the GDS lies within the
    # LEF's obstruction on that layer.
    obstructed = {}
    for layer, rectangle in obstructions:
        obstructed[layer] = merge(obstructed.get(layer, EMPTY), rectangle)
    uncovered = []
    used = []
    for layer, (number, _) in sorted(pin_layers.items()):
        extent = EMPTY
        for (gds_layer, datatype), box in boxes.items():
            if gds_layer == number:
                extent = merge(extent, box)
        if extent == EMPTY:
            continue
        used.append(layer)
        extent = tuple(value * unit for value in extent)
        cover = obstructed.get(layer)
        if cover is None or not (cover[0] - unit <= extent[0] and cover[1] - unit <= extent[1] and
                                 extent[2] <= cover[2] + unit and extent[3] <= cover[3] + unit):
            uncovered.append(f"{layer} {tuple(round(value, 3) for value in extent)}")
    outside = sorted({layer for layer, rectangle in obstructions if rectangle[0] < -unit or rectangle[1] < -unit or
                      rectangle[2] > size[0] + unit or rectangle[3] > size[1] + unit})
    unknown = sorted(set(obstructed) - set(pin_layers))
    verdict("obstructions against LEF", not uncovered and not outside,
            f"routing layers with shapes {', '.join(used)}; not inside the LEF's obstruction {uncovered or 'none'}; "
            f"obstructions beyond the outline {outside or 'none'}; LEF obstruction layers the map has no routing "
            f"layer for (not judged): {', '.join(unknown) or 'none'}")

    # Pin order file: each pin's centre on its layer is the centre of one of its GDS pin shapes
    if arguments.pin_order:
        rows = read_pin_order(arguments.pin_order)
        centres = defaultdict(set)
        for (layer, (x0, y0, x1, y1)), pin in lef_shapes.items():
            if (layer, (x0, y0, x1, y1)) in gds_pins:
                centres[(pin, layer)].add((round((x0 + x1) / 2 * unit, 3), round((y0 + y1) / 2 * unit, 3)))
        off = [f"{pin} {layer} ({x}, {y})" for pin, layer, x, y in rows
               if not any(abs(x - cx) < 0.0015 and abs(y - cy) < 0.0015 for cx, cy in centres[(pin, layer)])]
        signals = sorted(pin for pin, entry in lef_pins.items() if entry["use"] not in ("POWER", "GROUND"))
        listed = sorted(pin for pin, *_ in rows)
        verdict("pin order against GDS", not off and listed == signals,
                f"{len(rows)} rows for {len(signals)} LEF signal pins; centres on no GDS pin shape {len(off)} {off[:3]}; "
                f"pins listed twice or missing {sorted(set(signals) ^ set(listed))[:3] if listed != signals else 'none'}")

    # Cells without any shape, placed cells that the GDS does not define among them
    undefined = sorted(placed - set(cells))
    empty = sorted(name for name in set(cells) | placed if not flat_boxes(cells, name, memo))
    unexpected = [name for name in empty if name not in arguments.allow_empty]
    verdict("empty cells", not unexpected, f"{', '.join(empty) or 'none'} ({len(undefined)} placed but not defined); "
            f"not allowed {unexpected or 'none'}")

    print(f"GDS CHECK {'FAILED' if failures else 'PASSED'}")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
