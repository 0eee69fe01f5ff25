#!/usr/bin/env python3
# =============================================================================
# power_sources.py  Power feed points of the block and the partition
# =============================================================================
"""Power feed points for the sign-off's static drop, at both levels.

The top is fed at both ends of its TopMetal2 straps, where they meet the
west and east edges of the core; the chip's grid continues there. A
partition is fed where a top TopMetal2 strap of the same net crosses one of
its TopMetal1 supply pins and the top has a TopMetal1-TopMetal2 via in that
crossing. The points are taken in the partition's own frame and must be the
same for every copy. Any missing file, unread line, net without a point or
disagreement between copies stops the script before anything is written.
"""

import argparse
import os
import re
import sys

from file_hash import sha256

TOP_LAYER = "TopMetal2"
PART_LAYER = "TopMetal1"


def fail(message):
    print(f"power_sources: FAIL {message}", file=sys.stderr)
    sys.exit(1)


def read_text(path):
    if not os.path.isfile(path):
        fail(f"no such file {path}")
    with open(path) as handle:
        return handle.read()



# ------------------------------------------------------------------------------
# DEF
# ------------------------------------------------------------------------------
def def_section(text, name, path):
    found = re.search(rf"^{name}\s+\d+\s*;(.*?)^END {name}\b", text, re.S | re.M)
    if not found:
        fail(f"{path}: no {name} section")
    return found.group(1)


def def_statements(section):
    """Statements of a DEF section, each starting at '-' and ending at ';'."""
    return [s.strip() for s in section.split(";") if s.strip()]


POINT = r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+-?\d+)?\s*\)"


def read_def(path, nets, cell):
    text = read_text(path)
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+)\s*;", text, re.M)
    if not units:
        fail(f"{path}: no UNITS DISTANCE MICRONS line")
    dbu = int(units.group(1))

    # Core: the extent of the rows
    west = east = None
    for line in re.findall(r"^ROW .*$", text, re.M):
        row = re.match(r"ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)\s*;", line)
        if not row:
            fail(f"{path}: unparsed row: {line}")
        x, _, count, _, step, _ = map(int, row.groups())
        west = x if west is None else min(west, x)
        east = x + count * step if east is None else max(east, x + count * step)
    if west is None:
        fail(f"{path}: no ROW lines")

    # Vias that join the partition's layer to the top's
    joining = set()
    for statement in def_statements(def_section(text, "VIAS", path)):
        layers = re.search(r"\+\s*LAYERS\s+(\S+)\s+\S+\s+(\S+)", statement)
        name = re.match(r"-\s+(\S+)", statement)
        if not name:
            fail(f"{path}: unparsed via: {statement[:80]}")
        if layers and {layers.group(1), layers.group(2)} == {PART_LAYER, TOP_LAYER}:
            joining.add(name.group(1))

    # Partition copies
    copies = []
    for statement in def_statements(def_section(text, "COMPONENTS", path)):
        if not re.match(rf"-\s+\S+\s+{re.escape(cell)}\s", statement):
            continue
        placed = re.match(rf"-\s+(\S+)\s+{re.escape(cell)}\s+\+\s+(?:FIXED|PLACED)\s+{POINT}\s+(\S+)$", statement)
        if not placed or "*" in placed.group(2, 3):
            fail(f"{path}: unparsed placement: {statement}")
        copies.append((placed.group(1), int(placed.group(2)), int(placed.group(3)), placed.group(4)))

    # Straps and joining vias of each supply net
    wires = {net: [] for net in nets}
    vias = {net: [] for net in nets}
    for statement in def_statements(def_section(text, "SPECIALNETS", path)):
        name = re.match(r"-\s+(\S+)", statement)
        if not name or name.group(1) not in nets:
            continue
        net = name.group(1)
        for segment in re.split(r"\+\s*(?:ROUTED|FIXED|COVER|SHIELD\s+\S+)\s|\bNEW\b", statement)[1:]:
            segment = " ".join(segment.split())
            layer = segment.split(" ", 1)[0]
            points = re.findall(POINT, segment)
            via_name = re.search(rf"{POINT}\s+([A-Za-z_]\w*)\s*$", segment)
            if via_name:
                if len(points) != 1 or "*" in points[0]:
                    fail(f"{path}: unparsed via of {net}: {segment}")
                if via_name.group(3) in joining:
                    vias[net].append((int(points[0][0]), int(points[0][1])))
                continue
            if layer != TOP_LAYER:
                if TOP_LAYER in segment:
                    fail(f"{path}: unparsed wire of {net}: {segment}")
                continue
            wire = re.match(rf"{TOP_LAYER} (\d+) (?:\+ SHAPE \w+ )?{POINT} {POINT}$", segment)
            if not wire:
                fail(f"{path}: unparsed {TOP_LAYER} wire of {net}: {segment}")
            width = int(wire.group(1))
            x0, y0, x1, y1 = wire.group(2, 3, 4, 5)
            x1 = x0 if x1 == "*" else x1
            y1 = y0 if y1 == "*" else y1
            if "*" in (x0, y0):
                fail(f"{path}: unparsed {TOP_LAYER} wire of {net}: {segment}")
            wires[net].append((width, int(x0), int(y0), int(x1), int(y1)))
    return dbu, (west, east), copies, wires, vias


# ------------------------------------------------------------------------------
# LEF
# ------------------------------------------------------------------------------
def read_lef(path, cell, nets):
    text = read_text(path)
    units = re.search(r"DATABASE MICRONS (\d+)\s*;", text)
    dbu = int(units.group(1)) if units else None
    macro = re.search(rf"^MACRO {re.escape(cell)}\s*$(.*?)^END {re.escape(cell)}\s*$", text, re.S | re.M)
    if not macro:
        fail(f"{path}: no MACRO {cell}")
    size = re.search(r"^\s*SIZE\s+([0-9.]+)\s+BY\s+([0-9.]+)\s*;", macro.group(1), re.M)
    if not size:
        fail(f"{path}: no SIZE of {cell}")
    pins = {}
    for net in nets:
        pin = re.search(rf"^\s*PIN {net}\s*$(.*?)^\s*END {net}\s*$", macro.group(1), re.S | re.M)
        if not pin:
            fail(f"{path}: no PIN {net} in {cell}")
        rects = []
        layer = None
        inside = False
        for line in pin.group(1).splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] == "PORT":
                inside = True
            elif words[0] == "END":
                inside = False
            elif not inside:
                continue
            elif words[0] == "LAYER" and len(words) >= 2:
                layer = words[1]
            elif words[0] == "RECT":
                rect = re.match(r"\s*RECT\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s*;\s*$", line)
                if not rect:
                    fail(f"{path}: unparsed line of PIN {net}: {line.strip()}")
                if layer == PART_LAYER:
                    rects.append(tuple(float(v) for v in rect.groups()))
            else:
                fail(f"{path}: unparsed line of PIN {net}: {line.strip()}")
        if not rects:
            fail(f"{path}: PIN {net} has no {PART_LAYER} shape")
        pins[net] = rects
    return dbu, float(size.group(1)), float(size.group(2)), pins


# ------------------------------------------------------------------------------
# Points
# ------------------------------------------------------------------------------
def top_points(wires, core, nets):
    """Both ends of each strap that lie on the core's west or east edge."""
    points = {}
    unfed = []
    for net in nets:
        points[net] = []
        for width, x0, y0, x1, y1 in wires[net]:
            ends = [(x, y) for x, y in ((x0, y0), (x1, y1)) if y0 == y1 and x in core]
            if not ends:
                unfed.append((net, width, x0, y0, x1, y1))
            points[net].extend(ends)
        points[net].sort(key=lambda p: (p[1], p[0]))
    return points, unfed


def to_local(x, y, copy, width, height, dbu):
    """A top point (dbu) in a copy's frame (dbu), for the four orientations without rotation."""
    _, px, py, orient = copy
    dx, dy = x - px, y - py
    w, h = round(width * dbu), round(height * dbu)
    if orient == "N":
        return dx, dy
    if orient == "S":
        return w - dx, h - dy
    if orient == "FN":
        return w - dx, dy
    if orient == "FS":
        return dx, h - dy
    fail(f"{copy[0]}: orientation {orient} is not handled")


def part_points(copies, wires, vias, pins, width, height, dbu, nets):
    """Crossings of the top's straps with a copy's pins, each holding a joining via."""
    frames = {}
    for copy in copies:
        name = copy[0]
        frames[name] = {}
        for net in nets:
            found = set()
            for strap_width, x0, y0, x1, y1 in wires[net]:
                if y0 != y1:
                    continue
                a = to_local(min(x0, x1), y0 - strap_width // 2, copy, width, height, dbu)
                b = to_local(max(x0, x1), y0 + strap_width // 2, copy, width, height, dbu)
                sx0, sx1 = sorted((a[0], b[0]))
                sy0, sy1 = sorted((a[1], b[1]))
                for rect in pins[net]:
                    rx0, ry0, rx1, ry1 = (round(v * dbu) for v in rect)
                    cx0, cx1 = max(sx0, rx0), min(sx1, rx1)
                    cy0, cy1 = max(sy0, ry0), min(sy1, ry1)
                    if cx0 >= cx1 or cy0 >= cy1:
                        continue
                    joined = any(cx0 <= lx <= cx1 and cy0 <= ly <= cy1
                                 for lx, ly in (to_local(vx, vy, copy, width, height, dbu) for vx, vy in vias[net]))
                    if not joined:
                        fail(f"{name}: {net} strap at y {y0 / dbu:.3f} um crosses the pin at x {(rx0 + rx1) / 2 / dbu:.3f} um "
                             f"without a {PART_LAYER}-{TOP_LAYER} via; the layout and the partition's LEF disagree")
                    found.add(((cx0 + cx1) // 2, (cy0 + cy1) // 2))
            frames[name][net] = sorted(found, key=lambda p: (p[1], p[0]))
    names = sorted(frames)
    first = names[0]
    for name in names[1:]:
        for net in nets:
            if frames[name][net] != frames[first][net]:
                only = sorted(set(frames[name][net]) ^ set(frames[first][net]))[:3]
                fail(f"{net} feed points of {name} differ from those of {first} in the partition's frame "
                     f"(first differing points, dbu: {only})")
    return frames[first], names


# ------------------------------------------------------------------------------
# Output
# ------------------------------------------------------------------------------
def toml_text(title, header, layer, points, dbu, nets):
    rule = "# " + "=" * 77
    lines = [rule, f"# {title}", rule]
    lines += [f"# {line}" if line else "#" for line in header]
    lines += ["", "[power]"]
    for net in nets:
        lines.append(f"sources.{net} = [")
        lines += [f'  ["{layer}", {x / dbu:.3f}, {y / dbu:.3f}],' for x, y in points[net]]
        lines.append("]")
    return "\n".join(lines) + "\n"


def write_atomic(pairs):
    for path, text in pairs:
        with open(path + ".tmp", "w") as handle:
            handle.write(text)
    for path, _ in pairs:
        os.replace(path + ".tmp", path)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top-def", default="build/tpe_top/final.def")
    parser.add_argument("--part-lef", default="build/tpe_part/tpe_part.lef")
    parser.add_argument("--cell", default="tpe_part", help="the partition's cell name in the top")
    parser.add_argument("--top-out", default="signoff/tpe_top.sources.toml")
    parser.add_argument("--part-out", default="signoff/tpe_part.sources.toml")
    parser.add_argument("--nets", default="VDD,VSS")
    args = parser.parse_args()
    nets = args.nets.split(",")

    dbu, core, copies, wires, vias = read_def(args.top_def, nets, args.cell)
    lef_dbu, width, height, pins = read_lef(args.part_lef, args.cell, nets)
    if lef_dbu is not None and lef_dbu != dbu:
        fail(f"{args.part_lef}: {lef_dbu} units a micron, the DEF {dbu}")
    if not copies:
        fail(f"{args.top_def}: no instance of {args.cell}")

    top, unfed = top_points(wires, core, nets)
    part, names = part_points(copies, wires, vias, pins, width, height, dbu, nets)
    for net in nets:
        if not top[net]:
            fail(f"{args.top_def}: {net} has no {TOP_LAYER} strap end on the core's west or east edge")
        if not part[net]:
            fail(f"{args.top_def}, {args.part_lef}: {net} has no crossing of a top strap with a partition pin")

    command = "make power-sources (python3 scripts/power_sources.py)"
    sources = [f"{args.top_def} (sha256 {sha256(args.top_def)})",
               f"{args.part_lef} (sha256 {sha256(args.part_lef)})"]
    counts_top = ", ".join(f"{net} {len(top[net])}" for net in nets)
    counts_part = ", ".join(f"{net} {len(part[net])}" for net in nets)

    top_header = [f"Generated by {command}; do not edit. Inputs:", *[f"  {s}" for s in sources], "",
                  f"The block is fed at both ends of each {TOP_LAYER} strap of its supply nets, on the",
                  f"west and east edges of the core (x {core[0] / dbu:.3f} and {core[1] / dbu:.3f} um), where the chip's",
                  f"{TOP_LAYER} straps continue. Points: {counts_top}."]
    for net, strap_width, x0, y0, x1, y1 in unfed:
        top_header.append(f"Not fed: {net} {TOP_LAYER} wire {strap_width / dbu:.1f} um wide at y {y0 / dbu:.3f} um, "
                          f"x {x0 / dbu:.3f} to {x1 / dbu:.3f} um, ends on neither edge.")
    part_header = [f"Generated by {command}; do not edit. Inputs:", *[f"  {s}" for s in sources], "",
                   f"A partition is fed where a top {TOP_LAYER} strap of the same net crosses one of its",
                   f"{PART_LAYER} supply pins through a {PART_LAYER}-{TOP_LAYER} via, at the crossing's centre in",
                   f"the partition's frame. The points agree for {', '.join(names)}. Points: {counts_part}."]

    write_atomic([(args.top_out, toml_text(f"{os.path.basename(args.top_out)}  Power feed points of the block",
                                           top_header, TOP_LAYER, top, dbu, nets)),
                  (args.part_out, toml_text(f"{os.path.basename(args.part_out)}  Power feed points of the partition",
                                            part_header, PART_LAYER, part, dbu, nets))])
    print(f"power_sources: {args.top_out}: {counts_top}; {len(unfed)} {TOP_LAYER} wire(s) end on neither edge")
    print(f"power_sources: {args.part_out}: {counts_part}, the same for {len(names)} copies")


if __name__ == "__main__":
    main()
