#!/usr/bin/env python3
# Which GDS layers differ between two GDS files of one block: per layer, the XOR of the flattened, merged shapes
import argparse
import multiprocessing
import os
import re
import sys
import time
import xml.etree.ElementTree as ElementTree

import klayout.db as db

PURPOSES = {"drawing": "", "pin": ".pin", "label": ".label", "net": ".net", "blockage": ".blockage"}


class Failure(Exception):
    pass


def platform_dir():
    if os.environ.get("PLATFORM_DIR"):
        return os.environ["PLATFORM_DIR"]
    return os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7")


def layer_names(folder):
    """(layer, datatype): name, from the platform's KLayout layer properties, then its technology's LEF/DEF layer map"""
    names = {}
    lyp = os.path.join(folder, "KLayout", "asap7.lyp")
    if os.path.isfile(lyp):
        for node in ElementTree.parse(lyp).getroot().iter("properties"):
            source = re.match(r"\s*(\d+)/(\d+)", node.findtext("source") or "")
            # names read "19 / 0 M1 drawing"
            words = re.sub(r"^\s*\d+\s*/\s*\d+", "", node.findtext("name") or "").split()
            if not source or not words:
                continue
            if len(words) > 1 and words[-1].lower() in PURPOSES:
                name = " ".join(words[:-1]) + PURPOSES[words[-1].lower()]
            else:
                name = " ".join(words)
            names.setdefault((int(source[1]), int(source[2])), name.replace(" ", "_"))
    lyt = os.path.join(folder, "KLayout", "asap7.lyt")
    if os.path.isfile(lyt):
        for name, layer, datatype in re.findall(r"'\s*([\w.]+)\s*:\s*(\d+)/(\d+)\s*'", open(lyt).read()):
            names.setdefault((int(layer), int(datatype)), name)
    return names


def read(path, top_name):
    if not os.path.isfile(path):
        raise Failure(f"no such file: {path}")
    layout = db.Layout()
    try:
        layout.read(path)
    except Exception as error:  # KLayout raises RuntimeError with the reader's message
        raise Failure(f"cannot read {path}: {str(error).splitlines()[0]}")
    if top_name:
        top = layout.cell(top_name)
        if top is None:
            raise Failure(f"{path} has no cell {top_name}")
    else:
        tops = layout.top_cells()
        if len(tops) != 1:
            raise Failure(f"{path} has {len(tops)} top cells ({' '.join(c.name for c in tops[:5])}); name one with --top")
        top = tops[0]
    if top.bbox().empty():
        raise Failure(f"top cell {top.name} of {path} is empty")
    return layout, top


# Each worker process reads both files once and compares the layers it is handed.
WORKER = {}


def start_worker(before, after, top_names):
    # an initializer that raises makes the pool start workers forever: the failure waits for the first layer
    try:
        WORKER["before"] = read(before, top_names[0])
        WORKER["after"] = read(after, top_names[1])
    except Failure as failure:
        WORKER["failure"] = str(failure)
    WORKER["store"] = db.DeepShapeStore()
    WORKER["store"].threads = 1


def labels(layout, top, index):
    shapes = top.begin_shapes_rec(index)
    shapes.shape_flags = db.Shapes.STexts
    found = set()
    while not shapes.at_end():
        text = shapes.shape().text.transformed(shapes.trans())
        found.add((text.string, text.x, text.y))
        shapes.next()
    return found


def compare(key):
    if "failure" in WORKER:
        raise Failure(WORKER["failure"])
    info = db.LayerInfo(*key)
    store = WORKER["store"]
    regions, texts = [], []
    for layout, top in (WORKER["before"], WORKER["after"]):
        index = layout.layer(info)  # an empty layer where the file has none
        regions.append(db.Region(top.begin_shapes_rec(index), store))
        texts.append(labels(layout, top, index))
    xor = regions[0] ^ regions[1]
    count, area = 0, 0
    if not xor.is_empty():
        # the deep XOR's pieces lie in many cells: the flat, merged result counts whole polygons
        xor.flatten()
        xor.merge()
        count, area = xor.count(), xor.area()
    return key, count, area, len(texts[0] ^ texts[1])


def main():
    parser = argparse.ArgumentParser(description="Compare two GDS files layer by layer")
    parser.add_argument("--before", required=True, help="GDS of the earlier release")
    parser.add_argument("--after", required=True, help="GDS of the later release")
    parser.add_argument("--top", help="top cell of both (default: the single top cell of each)")
    parser.add_argument("--out", help="also write the report here")
    parser.add_argument("--expect-only", help="layers allowed to change, names or layer/datatype, comma separated")
    parser.add_argument("--threads", type=int, default=4, help="worker processes (default 4)")
    parser.add_argument("--platform", default=platform_dir(), help="ASAP7 platform folder, for the layer names")
    args = parser.parse_args()

    lines = []

    def say(line=""):
        print(line, flush=True)
        lines.append(line)

    def finish(code):
        if args.out:
            with open(args.out, "w") as out:
                out.write("\n".join(lines) + "\n")
        sys.exit(code)

    started = time.time()
    names = layer_names(args.platform)
    if not names:
        say(f"note: no layer names under {args.platform}/KLayout; layers shown by number")
    try:
        before, before_top = read(args.before, args.top)
        after, after_top = read(args.after, args.top)
        if before.dbu != after.dbu:
            raise Failure(f"database units differ: {before.dbu} um in {args.before}, {after.dbu} um in {args.after}")
        allowed = None
        if args.expect_only is not None:
            allowed = set()
            by_name = {name.lower(): key for key, name in names.items()}
            for item in filter(None, (part.strip() for part in args.expect_only.split(","))):
                number = re.fullmatch(r"(\d+)/(\d+)", item)
                if number:
                    allowed.add((int(number[1]), int(number[2])))
                elif item.lower() in by_name:
                    allowed.add(by_name[item.lower()])
                else:
                    raise Failure(f"--expect-only names an unknown layer: {item}")
    except Failure as failure:
        say(f"FAIL {failure}")
        finish(1)

    keys = sorted({(info.layer, info.datatype) for layout in (before, after) for info in layout.layer_infos()})
    top_names = (before_top.name, after_top.name)
    square_um = before.dbu ** 2
    say(f"before: {args.before} (top {top_names[0]})")
    say(f"after:  {args.after} (top {top_names[1]})")
    del before, after, before_top, after_top  # the workers read their own

    workers = max(1, min(args.threads, len(keys)))
    try:
        with multiprocessing.Pool(workers, start_worker, (args.before, args.after, top_names)) as pool:
            results = {key: rest for key, *rest in pool.imap_unordered(compare, keys)}
    except Failure as failure:
        say(f"FAIL {failure}")
        finish(1)

    def label(key):
        return names.get(key, f"{key[0]}/{key[1]}")

    say()
    say(f"{'layer':<9} {'name':<14} {'XOR area um2':>16} {'XOR polygons':>13} {'label diffs':>12}")
    changed, relabelled = [], []
    for key in keys:
        count, area, label_diffs = results[key]
        say(f"{key[0]:>3}/{key[1]:<5} {names.get(key, '-'):<14} {area * square_um:>16.6f} {count:>13} {label_diffs:>12}")
        if count or area:
            changed.append(key)
        if label_diffs:
            relabelled.append(key)
    say()
    say(f"LAYERS CHANGED: {' '.join(label(key) for key in changed) or 'none'}")
    if relabelled:
        # text labels are on no mask: reported, never counted as a change
        say(f"labels differ (text only): {' '.join(label(key) for key in relabelled)}")
    say(f"compared {len(keys)} layers in {time.time() - started:.1f} s with {workers} worker(s)")
    if allowed is None:
        finish(0)
    unexpected = [key for key in changed if key not in allowed]
    if unexpected:
        say(f"FAIL layers changed outside the expected ones: {' '.join(label(key) for key in unexpected)}")
        finish(1)
    say(f"PASS only expected layers changed ({len(changed)} of {len(allowed)} expected)")
    finish(0)


if __name__ == "__main__":
    main()
