#!/usr/bin/env python3
"""Writes the footprint of the corner outline: die area, core rows and signal pins, from the top module's ports.

Pins on the north and south edges are M5, on the west and east edges M4, each on a track of its layer and in bit
order along its edge (west to east, south to north). The supply pins are left out, since the power grid makes them.
"""

import argparse
import re
import sys

UNITS = 1000
SITE = "asap7sc7p5t"
SITE_WIDTH = 54
ROW_HEIGHT = 270
TRACK_PITCH = 48
TRACK_OFFSET = 12
PIN_HALF_WIDTH = 12
PIN_DEPTH = 84

# Die and core
DIE_WIDTH = 266760
DIE_HEIGHT = 133380
CORE_X0 = 1026
CORE_Y0 = 2160
CORE_X1 = DIE_WIDTH - 1026
CORE_Y1 = DIE_HEIGHT - 2160

PORT = re.compile(r"^\s*(input|output)\s+logic\s+(?:\[(\d+):0\]\s+)?(\w+)\s*,?\s*$")


def read_ports(path):
    ports = {}
    inside = False
    for line in open(path):
        if re.match(r"^module\s+moonbow_slr\b", line):
            inside = True
        elif inside and line.strip().startswith(");"):
            break
        elif inside:
            match = PORT.match(line)
            if match:
                direction, msb, name = match.groups()
                ports[name] = (direction.upper(), int(msb) + 1 if msb else 1)
    if not ports:
        sys.exit("corner_footprint: no ports of moonbow_slr in %s" % path)
    return ports


def bits(ports, names):
    """Pin names of the ports in the order given, each bus from bit 0 up."""
    result = []
    for name in names:
        direction, width = ports.pop(name)
        if width == 1:
            result.append((name, direction))
        else:
            result.extend(("%s[%d]" % (name, bit), direction) for bit in range(width))
    return result


def track(position):
    """The nearest track at or above a position (database units)."""
    return TRACK_OFFSET + -(-(position - TRACK_OFFSET) // TRACK_PITCH) * TRACK_PITCH


def row_of(pins, start, pitch_tracks):
    """Positions for a group of pins from start, pitch_tracks tracks apart."""
    first = track(start)
    return [(pin, first + index * pitch_tracks * TRACK_PITCH) for index, pin in enumerate(pins)]


def spread(pins, low, high, taken, clearance):
    """Each pin at the track nearest to its share of low..high that stays clearance away from the taken ones."""
    placed = []
    count = len(pins)
    for index, pin in enumerate(pins):
        aim = low + (high - low) * (2 * index + 1) // (2 * count)
        for step in range(0, 400):
            for candidate in (track(aim) + step * TRACK_PITCH, track(aim) - step * TRACK_PITCH):
                if low <= candidate <= high and all(abs(candidate - other) >= clearance for other in taken):
                    break
            else:
                continue
            break
        else:
            sys.exit("corner_footprint: no free track for %s" % pin[0])
        taken.append(candidate)
        placed.append((pin, candidate))
    return placed


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--rtl", required=True, help="the top module's source")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    ports = read_ports(args.rtl)

    # West edge: RE input beside the FIFO's register file at the south-west corner, and the scan inputs at the
    # heights of the chains' bands, south to north
    west = row_of(bits(ports, ["rst_smp_n", "clk_smp", "re_valid", "re_ready", "re_index", "re_data"]), 4000, 12)
    taken = [position for _, position in west]
    west += spread(bits(ports, ["scan_in"]), CORE_Y0 + 2000, CORE_Y1 - 2000, taken, 4 * TRACK_PITCH)

    # East edge: ring output on the south half, scan outputs at the bands' heights
    east = row_of(bits(ports, ["ring_out_valid", "ring_out_write", "ring_out_ack", "ring_out_addr", "ring_out_data"]),
                  6000, 16)
    taken = [position for _, position in east]
    east += spread(bits(ports, ["scan_out"]), CORE_Y0 + 2000, CORE_Y1 - 2000, taken, 4 * TRACK_PITCH)
    if max(position for _, position in east[:51]) > DIE_HEIGHT // 2:
        sys.exit("corner_footprint: ring output beyond the east edge's south half")

    # South edge, west half: ring input with its clock and reset
    south = row_of(bits(ports, ["rst_ring_n", "clk_ring", "ring_in_valid", "ring_in_write", "ring_in_ack",
                                "ring_in_addr", "ring_in_data"]), 30000, 12)
    if max(position for _, position in south) > DIE_WIDTH // 2:
        sys.exit("corner_footprint: ring input beyond the south edge's west half")

    # North edge: clocks, resets and scan controls west of the fabric port, the context channel over the peer-state
    # and parameter SRAMs, the result stream over the result-queue SRAMs at the east corner
    north = row_of(bits(ports, ["scan_mode", "scan_en", "rst_fab_n", "rst_core_n", "clk_fab", "clk_core"]), 96000, 24)
    north += row_of(bits(ports, ["fab_ctx_req_valid", "fab_ctx_req_ready", "fab_ctx_req_write", "fab_ctx_req_peer",
                                 "fab_ctx_req_word", "fab_ctx_req_data", "fab_ctx_rsp_valid", "fab_ctx_rsp_ready",
                                 "fab_ctx_rsp_data"]), 110000, 8)
    north += row_of(bits(ports, ["fab_res_tvalid", "fab_res_tready", "fab_res_tlast", "fab_res_tdata"]), 221000, 7)
    if max(position for _, position in north) > DIE_WIDTH - 1000:
        sys.exit("corner_footprint: fabric pins beyond the north edge")
    if ports:
        sys.exit("corner_footprint: ports without an edge: %s" % " ".join(sorted(ports)))

    pins = []
    for (name, direction), x in north:
        pins.append((name, direction, "M5", x, DIE_HEIGHT - PIN_DEPTH // 2, True))
    for (name, direction), x in south:
        pins.append((name, direction, "M5", x, PIN_DEPTH // 2, True))
    for (name, direction), y in west:
        pins.append((name, direction, "M4", PIN_DEPTH // 2, y, False))
    for (name, direction), y in east:
        pins.append((name, direction, "M4", DIE_WIDTH - PIN_DEPTH // 2, y, False))

    lines = [
        "# Footprint of moonbow_slr in the corner outline: die area, core rows and signal pins.",
        "# Generated by scripts/corner_footprint.py (make corner-footprint); a floorplan input, not a layout. Do not edit.",
        "VERSION 5.8 ;",
        'DIVIDERCHAR "/" ;',
        'BUSBITCHARS "[]" ;',
        "DESIGN moonbow_slr ;",
        "UNITS DISTANCE MICRONS %d ;" % UNITS,
        "DIEAREA ( 0 0 ) ( %d %d ) ;" % (DIE_WIDTH, DIE_HEIGHT),
    ]
    sites = (CORE_X1 - CORE_X0) // SITE_WIDTH
    for index in range((CORE_Y1 - CORE_Y0) // ROW_HEIGHT):
        lines.append("ROW ROW_%d %s %d %d %s DO %d BY 1 STEP %d 0 ;" % (
            index, SITE, CORE_X0, CORE_Y0 + index * ROW_HEIGHT, "N" if index % 2 == 0 else "FS", sites, SITE_WIDTH))
    lines.append("PINS %d ;" % len(pins))
    for name, direction, layer, x, y, upright in sorted(pins):
        if upright:
            shape = "( %d %d ) ( %d %d )" % (-PIN_HALF_WIDTH, -PIN_DEPTH // 2, PIN_HALF_WIDTH, PIN_DEPTH // 2)
        else:
            shape = "( %d %d ) ( %d %d )" % (-PIN_DEPTH // 2, -PIN_HALF_WIDTH, PIN_DEPTH // 2, PIN_HALF_WIDTH)
        lines.append("    - %s + NET %s + DIRECTION %s + USE SIGNAL" % (name, name, direction))
        lines.append("      + PORT")
        lines.append("        + LAYER %s %s" % (layer, shape))
        lines.append("        + FIXED ( %d %d ) N ;" % (x, y))
    lines += ["END PINS", "END DESIGN"]
    with open(args.out, "w") as file:
        file.write("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
