#!/usr/bin/env python3
# =============================================================================
# pin_table.py  Pin table of a routed layout, by edge
# =============================================================================
"""Write the pins of a DEF as reStructuredText tables.

Each signal pin shape must touch exactly one edge of the die area. A supply
shape is placed against the core, which the rows span: a strap whose ends
reach the core's west and east edges is on both, and a shape whose ends reach
no core edge is listed as inside. A supply pin needs at least one shape on a
core edge. A pin without a layer, direction or placement, a shape that the
script cannot read, or an empty PINS section stops the script before
anything is written.
"""

import argparse
import os
import re
import sys
import textwrap

from file_hash import sha256

EDGE_ORDER = ("south", "north", "west", "east")
SUPPLY_USES = ("POWER", "GROUND")


def fail(message):
    print(f"pin_table: FAIL {message}", file=sys.stderr)
    sys.exit(1)



# ------------------------------------------------------------------------------
# DEF
# ------------------------------------------------------------------------------
def read_def(path):
    if not os.path.isfile(path):
        fail(f"no such file {path}")
    with open(path) as handle:
        text = handle.read()

    design = re.search(r"^\s*DESIGN\s+(\S+)\s*;", text, re.M)
    units = re.search(r"^\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", text, re.M)
    die = re.search(r"^\s*DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*;", text, re.M)
    if not design:
        fail(f"{path}: no DESIGN statement")
    if not units:
        fail(f"{path}: no UNITS DISTANCE MICRONS statement")
    if not die:
        fail(f"{path}: no rectangular DIEAREA")
    die_box = tuple(int(value) for value in die.groups())

    pins = re.search(r"^\s*PINS\s+(\d+)\s*;(.*?)^\s*END\s+PINS\b", text, re.S | re.M)
    if not pins:
        fail(f"{path}: no PINS section")
    statements = [s.strip() for s in pins.group(2).split(";") if s.strip()]
    if not statements:
        fail(f"{path}: empty PINS section")
    if len(statements) != int(pins.group(1)):
        fail(f"{path}: PINS {pins.group(1)} announced, {len(statements)} read")

    return design.group(1), int(units.group(1)), die_box, core_box(text, path), statements


def core_box(text, path):
    """Bounding box of the rows, or None where the DEF has none. A row's height
    is the smallest distance between the origins of two rows."""
    pattern = r"^\s*ROW\s+\S+\s+\S+\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+(\d+)\s+STEP\s+(\d+)\s+(\d+)"
    rows = [tuple(int(value) for value in row.groups()) for row in re.finditer(pattern, text, re.M)]
    if not rows:
        return None
    heights = sorted({y for _, y, _, _, _, _ in rows})
    pitch = min((b - a for a, b in zip(heights, heights[1:])), default=0)
    if pitch <= 0:
        fail(f"{path}: fewer than two row heights, so the core's height is unknown")
    x_low = min(x for x, _, _, _, _, _ in rows)
    x_high = max(x + across * step_x for x, _, across, _, step_x, _ in rows)
    y_low = heights[0]
    y_high = max(y + (up - 1) * step_y for _, y, _, up, _, step_y in rows) + pitch
    if x_high <= x_low:
        fail(f"{path}: rows without a horizontal step")
    return (x_low, y_low, x_high, y_high)


def transform(rect, origin, orient):
    """A port rectangle, relative to the pin's origin, in die coordinates."""
    x0, y0, x1, y1 = rect
    ox, oy = origin
    corners = [(x0, y0), (x1, y1)]
    turns = {
        "N": lambda x, y: (x, y), "S": lambda x, y: (-x, -y),
        "W": lambda x, y: (-y, x), "E": lambda x, y: (y, -x),
        "FN": lambda x, y: (-x, y), "FS": lambda x, y: (x, -y),
        "FW": lambda x, y: (y, x), "FE": lambda x, y: (-y, -x),
    }
    if orient not in turns:
        return None
    moved = [turns[orient](x, y) for x, y in corners]
    xs = [ox + x for x, _ in moved]
    ys = [oy + y for _, y in moved]
    return (min(xs), min(ys), max(xs), max(ys))


def parse_pin(statement, path):
    """(name, direction, use, [(layer, box)]) of one PINS statement."""
    head = re.match(r"-\s+(\S+)", statement)
    if not head:
        fail(f"{path}: unparsed pin statement '{statement[:60]}'")
    name = head.group(1)
    direction = re.search(r"\+\s*DIRECTION\s+(\w+)", statement)
    use = re.search(r"\+\s*USE\s+(\w+)", statement)
    if not direction:
        fail(f"{path}: pin {name} has no direction")
    if re.search(r"\+\s*(POLYGON|VIA)\b", statement):
        fail(f"{path}: pin {name} has a polygon or via shape, which this script does not read")

    # a PORT keyword starts each port; a pin without one has a single port
    ports = re.split(r"\+\s*PORT\b", statement)
    if len(ports) > 1:
        ports = ports[1:]
    shapes = []
    for port in ports:
        rects = re.findall(r"\+\s*LAYER\s+(\S+)(?:\s+MASK\s+\d+)?(?:\s+(?:SPACING|DESIGNRULEWIDTH)\s+\d+)?"
                           r"\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", port)
        layers = re.findall(r"\+\s*LAYER\b", port)
        if len(rects) != len(layers):
            fail(f"{path}: pin {name} has a LAYER statement that this script cannot read")
        if not rects:
            fail(f"{path}: pin {name} has no layer")
        place = re.search(r"\+\s*(?:FIXED|PLACED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)", port)
        if not place:
            fail(f"{path}: pin {name} is not placed")
        origin = (int(place.group(1)), int(place.group(2)))
        for layer, *coords in rects:
            box = transform(tuple(int(c) for c in coords), origin, place.group(3))
            if box is None:
                fail(f"{path}: pin {name} has an unknown orientation {place.group(3)}")
            shapes.append((layer, box))
    return name, direction.group(1), use.group(1) if use else "SIGNAL", shapes


# ------------------------------------------------------------------------------
# Edges
# ------------------------------------------------------------------------------
def die_edges(box, die):
    """Edges of the die area that a shape touches."""
    found = []
    if box[1] == die[1]:
        found.append("south")
    if box[3] == die[3]:
        found.append("north")
    if box[0] == die[0]:
        found.append("west")
    if box[2] == die[2]:
        found.append("east")
    return found


def core_edges(box, core):
    """Core edges that a supply shape reaches or crosses at an end of its long
    axis, where the chip's grid can join it."""
    found = []
    if box[2] - box[0] >= box[3] - box[1]:
        if box[0] <= core[0]:
            found.append("west")
        if box[2] >= core[2]:
            found.append("east")
    else:
        if box[1] <= core[1]:
            found.append("south")
        if box[3] >= core[3]:
            found.append("north")
    return found


def name_key(name):
    """Bus bits in numeric order."""
    bit = re.match(r"(.*)\[(\d+)\]$", name)
    return (bit.group(1), int(bit.group(2))) if bit else (name, -1)


# ------------------------------------------------------------------------------
# reStructuredText
# ------------------------------------------------------------------------------
def table(header, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    rule = "  ".join("=" * width for width in widths)
    line = lambda cells: "  ".join(str(cell).ljust(width) for cell, width in zip(cells, widths)).rstrip()
    return [rule, line(header), rule] + [line(row) for row in rows] + [rule]


def um(value, scale):
    return f"{value / scale:.3f}"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file", help="routed DEF of the block")
    parser.add_argument("out", help="reStructuredText file to write")
    parser.add_argument("--run", default="", help="name of the run that made the DEF, for the header")
    args = parser.parse_args()

    design, scale, die, core, statements = read_def(args.def_file)
    signal_rows = []
    supply_rows = []
    counts = {edge: 0 for edge in EDGE_ORDER}
    for statement in statements:
        name, direction, use, shapes = parse_pin(statement, args.def_file)
        supply = use in SUPPLY_USES
        if supply and core is None:
            fail(f"{args.def_file}: supply pin {name} but no rows to give the core")
        placed = False
        for layer, box in shapes:
            centre_x = (box[0] + box[2]) / 2
            centre_y = (box[1] + box[3]) / 2
            size = f"{um(box[2] - box[0], scale)} x {um(box[3] - box[1], scale)}"
            if supply:
                edges = core_edges(box, core)
                placed = placed or bool(edges)
                edge = " and ".join(edges) if edges else "inside"
                supply_rows.append(((name, centre_y, centre_x),
                                    (name, use.lower(), edge, layer, um(centre_x, scale), um(centre_y, scale), size)))
                continue
            edges = die_edges(box, die)
            if len(edges) != 1:
                where = "no edge" if not edges else " and ".join(edges)
                fail(f"{args.def_file}: pin {name} shape on {layer} at ({um(centre_x, scale)}, "
                     f"{um(centre_y, scale)}) um touches {where} of the die area")
            edge = edges[0]
            counts[edge] += 1
            along = centre_x if edge in ("south", "north") else centre_y
            signal_rows.append(((EDGE_ORDER.index(edge), along, name_key(name)),
                                (name, direction.lower(), edge, layer, um(centre_x, scale), um(centre_y, scale), size)))
        if supply and not placed:
            fail(f"{args.def_file}: supply pin {name} has no shape on an edge of the core")
    if not signal_rows:
        fail(f"{args.def_file}: no signal pin")

    signal_rows.sort(key=lambda row: row[0])
    supply_rows.sort(key=lambda row: row[0])
    header = ("pin", "direction", "edge", "layer", "x (um)", "y (um)", "width x height (um)")
    run = f", run {args.run}" if args.run else ""
    on_edges = ", ".join(f"{counts[edge]} on the {edge} edge" for edge in EDGE_ORDER if counts[edge])
    wrap = lambda text: textwrap.wrap(text, 79)
    lines = [
        f".. Generated by scripts/pin_table.py from {args.def_file}{run}",
        f"   (sha256 {sha256(args.def_file)[:16]}). Do not edit by hand.",
        "",
    ]
    lines += wrap(f"The first table lists the {len(signal_rows)} signal pins of ``{design}``, {on_edges}. "
                  f"Each edge is in order of position, south and north from west to east, west and east "
                  f"from south to north. Positions are pin centres in um from the die's lower left corner, "
                  f"on a die of {um(die[2] - die[0], scale)} x {um(die[3] - die[1], scale)} um.")
    lines += [""]
    lines += table(header, [row for _, row in signal_rows])
    if supply_rows:
        lines += [""]
        lines += wrap(f"The second table lists the shapes of the supply pins. The edge is the core edge "
                      f"that the ends of a shape reach. The core spans x = {um(core[0], scale)} to "
                      f"{um(core[2], scale)} um and y = {um(core[1], scale)} to {um(core[3], scale)} um.")
        lines += [""]
        lines += table(("pin", "use", "edge", "layer", "x (um)", "y (um)", "width x height (um)"),
                       [row for _, row in supply_rows])

    with open(args.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    supplies = len({row[0] for _, row in supply_rows})
    print(f"pin_table: PASS {design}: {len(signal_rows)} signal pins ({on_edges}), "
          f"{supplies} supply pins in {len(supply_rows)} shapes, written to {args.out}")


if __name__ == "__main__":
    main()
