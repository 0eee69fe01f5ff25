#!/usr/bin/env python3
# =============================================================================
# edge_clearance.py  Distance from each die edge, and keep-out per layer
# =============================================================================
"""Distance from each die edge to the nearest shape, and the keep-out.

The die outline is the top cell's own prBoundary shape. Each layer's shapes
are those of its drawing purpose through the whole hierarchy, texts left out.
A band runs along each edge, from the edge inward by --band (60 um) and
outward over anything drawn outside the outline. The distance is from the
edge to the nearest shape in the band, negative for a shape outside the
outline, and "none" for an empty band. Layer numbers come from the kit's
sg13g2.lyp.

The keep-out outside an edge is the layer's largest spacing in the kit's DRC
rule deck less the distance, and 0 where that is negative or the band is
empty. TM2.bR asks its 5.00 um only across a parallel run over 50 um, so its
distance is taken to the outward-facing TopMetal2 edges longer than that run.
The spacing table below is checked against the kit's deck on every run.

The script fails on a missing GDS, top cell, die outline or kit file, a
layer that sg13g2.lyp does not name, a layer with no shape under the top
cell, filler shapes on a listed layer, a band narrower than the largest
spacing, and a spacing that differs from the kit's deck.
"""

import argparse
import json
import os
import re
import sys
import xml.etree.ElementTree as ET

import klayout.db as db

from file_hash import sha256

EDGES = ("west", "east", "south", "north")
RULE_JSON = "drc/rule_decks/sg13g2_tech_default.json"
EXTRA_DECK = "drc/rule_decks/sg13g2_maximal.drc"
MAIN_DECKS = "drc/rule_decks"

# Largest same-layer spacing of each layer. "main": the main deck reads the
# value from sg13g2_tech_default.json under the key; "extra": the value is
# written in the extra rules' deck, sg13g2_maximal.drc.
SPACINGS = (
    # layer       rule      um    deck     key       run   condition
    ("Metal1",    "M1.f",   0.60, "main",  "M1_f",   None, "line over 10 um wide, parallel run over 10 um"),
    ("Metal2",    "M2.f",   0.60, "main",  "Mn_f",   None, "line over 10 um wide, parallel run over 10 um"),
    ("Metal3",    "M3.f",   0.60, "main",  "Mn_f",   None, "line over 10 um wide, parallel run over 10 um"),
    ("Metal4",    "M4.f",   0.60, "main",  "Mn_f",   None, "line over 10 um wide, parallel run over 10 um"),
    ("Metal5",    "M5.f",   0.60, "main",  "Mn_f",   None, "line over 10 um wide, parallel run over 10 um"),
    ("TopMetal1", "TM1.b",  1.64, "main",  "TM1_b",  None, "any two lines"),
    ("TopMetal2", "TM2.b",  2.00, "main",  "TM2_b",  None, "any two lines"),
    ("TopMetal2", "TM2.bR", 5.00, "main",  "TM2_bR", 50.0, "line over 5 um wide, parallel run over 50 um"),
    ("Via1",      "V1.b1",  0.29, "extra", None,     None, "array of over 3 x 3 cuts"),
    ("Via2",      "V2.b1",  0.29, "extra", None,     None, "array of over 3 x 3 cuts"),
    ("Via3",      "V3.b1",  0.29, "extra", None,     None, "array of over 3 x 3 cuts"),
    ("Via4",      "V4.b1",  0.29, "extra", None,     None, "array of over 3 x 3 cuts"),
    ("TopVia1",   "TV1.b",  0.42, "main",  "TV1_b",  None, "any two cuts"),
    ("TopVia2",   "TV2.b",  1.06, "main",  "TV2_b",  None, "any two cuts"),
    ("NWell",     "NW.b1",  1.80, "main",  "NW_b1",  None, "regions of different nets"),
    ("Activ",     "Act.b",  0.21, "main",  "Act_b",  None, "any two regions"),
    ("GatPoly",   "Gat.b1", 0.25, "extra", None,     None, "unrelated 3.3 V gates over Activ"),
    ("pSD",       "pSD.b",  0.31, "extra", None,     None, "any two regions"),
)


def fail(message):
    print(f"edge_clearance: FAIL {message}", file=sys.stderr)
    sys.exit(1)


def kit_layers(lyp):
    """Name.purpose to (layer, datatype), from the kit's layer properties."""
    try:
        root = ET.parse(lyp).getroot()
    except (OSError, ET.ParseError) as err:
        fail(f"cannot read the kit's layer properties {lyp}: {err}")
    layers = {}
    for prop in root.iter("properties"):
        name = prop.findtext("name")
        source = prop.findtext("source") or ""
        match = re.fullmatch(r"\s*(\d+)/(\d+)\s*", source)
        if name and match:
            layers[name.strip()] = (int(match.group(1)), int(match.group(2)))
    return layers


def check_rules(kit):
    """Every row of SPACINGS against the value that the kit's deck uses."""
    json_path = os.path.join(kit, RULE_JSON)
    extra_path = os.path.join(kit, EXTRA_DECK)
    try:
        values = json.load(open(json_path))["drc_rules"]
        extra = open(extra_path).read()
    except (OSError, ValueError, KeyError) as err:
        fail(f"cannot read the kit's rule values: {err}")
    decks = []
    for folder, _, files in os.walk(os.path.join(kit, MAIN_DECKS)):
        decks += [open(os.path.join(folder, f)).read() for f in files if f.endswith(".drc")]
    for layer, rule, spacing, deck, key, run, _ in SPACINGS:
        if deck == "main":
            keys = [(key, spacing)] + ([(key + "_cr", run)] if run else [])
            for name, want in keys:
                if name not in values:
                    fail(f"{layer} {rule}: no value {name} in {json_path}")
                if not isinstance(values[name], (int, float)) or abs(values[name] - want) > 1e-9:
                    fail(f"{layer} {rule}: the table holds {want}, the kit's {name} is {values[name]}")
                if not any(f"drc_rules['{name}']" in text for text in decks):
                    fail(f"{layer} {rule}: no deck under {MAIN_DECKS} reads {name}")
        else:
            match = re.search(r'output\("' + re.escape(rule) + r'", "[^"]*= ([0-9.]+)"\)', extra)
            if not match:
                fail(f"{layer} {rule}: no such rule in {extra_path}")
            if abs(float(match.group(1)) - spacing) > 1e-9:
                fail(f"{layer} {rule}: the table holds {spacing}, the kit's deck {match.group(1)}")
    return json_path, extra_path


def shape_iterator(layout, cell, index, box=None):
    if box is None:
        shapes = db.RecursiveShapeIterator(layout, cell, index)
    else:
        shapes = db.RecursiveShapeIterator(layout, cell, index, box, True)
    shapes.shape_flags = db.Shapes.SBoxes | db.Shapes.SPolygons | db.Shapes.SPaths
    return shapes


def bands(die, whole, width):
    return {
        "west": db.Box(whole.left, whole.bottom, die.left + width, whole.top),
        "east": db.Box(die.right - width, whole.bottom, whole.right, whole.top),
        "south": db.Box(whole.left, whole.bottom, whole.right, die.bottom + width),
        "north": db.Box(whole.left, die.top - width, whole.right, whole.top),
    }


def gap(edge, die, box):
    """Distance from die edge to a box, in database units, negative outside."""
    return {"west": box.left - die.left, "east": die.right - box.right,
            "south": box.bottom - die.bottom, "north": die.top - box.top}[edge]


def facing(edge, e):
    """True where edge e of a merged polygon faces the die edge outward."""
    # merged hulls run clockwise, the inside to the right of each edge
    return {"west": e.p1.x == e.p2.x and e.p2.y > e.p1.y,
            "east": e.p1.x == e.p2.x and e.p2.y < e.p1.y,
            "south": e.p1.y == e.p2.y and e.p2.x < e.p1.x,
            "north": e.p1.y == e.p2.y and e.p2.x > e.p1.x}[edge]


def measure(layout, top, die, band_boxes, index, pin_index, run):
    """Per edge: distance in dbu or None, shapes at it, pin shapes, first box."""
    result = {}
    for edge, band in band_boxes.items():
        region = (db.Region(shape_iterator(layout, top, index, band)) & db.Region(band)).merged()
        if run is not None:
            # outward edges over the run length, as TM2.bR's projection limit
            edges = [e for e in region.edges().each() if facing(edge, e) and e.length() > run]
            if not edges:
                result[edge] = None
                continue
            distance = min(gap(edge, die, e.bbox()) for e in edges)
            nearest = [e.bbox() for e in edges if gap(edge, die, e.bbox()) == distance]
            result[edge] = (distance, len(nearest), None, nearest)
            continue
        if region.is_empty():
            result[edge] = None
            continue
        distance = gap(edge, die, region.bbox())
        near = db.Region([p for p in region.each() if gap(edge, die, p.bbox()) == distance])
        pins = None
        if pin_index is not None:
            pin_region = db.Region(shape_iterator(layout, top, pin_index, band))
            pins = near.interacting(pin_region).count()
        result[edge] = (distance, near.count(), pins, [p.bbox() for p in near.each()])
    return result


def um(value, dbu):
    return f"{value * dbu:.3f}"


def first_box(edge, boxes):
    # lowest along a west or east edge, leftmost along a south or north edge
    return min(boxes, key=lambda b: (b.bottom, b.left) if edge in ("west", "east") else (b.left, b.bottom))


def main():
    parser = argparse.ArgumentParser(description="Distance from each die edge to the nearest shape, and the keep-out")
    parser.add_argument("gds")
    parser.add_argument("top")
    parser.add_argument("--band", type=float, default=60.0, help="band width inside each edge, um")
    parser.add_argument("--kit", default=None, help="the kit's KLayout tech folder")
    parser.add_argument("--out", default=None, help="report file; stdout without it")
    args = parser.parse_args()

    # kit files
    kit = args.kit
    if kit is None:
        if not os.environ.get("PDK_ROOT"):
            fail("PDK_ROOT is not set and no --kit is given")
        kit = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.tech", "klayout", "tech")
    lyp = os.path.join(kit, "sg13g2.lyp")
    names = kit_layers(lyp)
    json_path, extra_path = check_rules(kit)
    largest = max(row[2] for row in SPACINGS)
    if args.band < largest:
        fail(f"band {args.band} um is narrower than the largest spacing, {largest} um")

    # layout and die outline
    if not os.path.isfile(args.gds):
        fail(f"no GDS at {args.gds}")
    layout = db.Layout()
    try:
        layout.read(args.gds)
    except RuntimeError as err:
        fail(f"cannot read {args.gds}: {err}")
    top = layout.cell(args.top)
    if top is None:
        fail(f"no cell {args.top} in {args.gds}")
    if "prBoundary.boundary" not in names:
        fail(f"{lyp} names no prBoundary.boundary")
    outline_index = layout.find_layer(*names["prBoundary.boundary"])
    outlines = [] if outline_index is None else list(top.shapes(outline_index).each())
    if len(outlines) != 1 or not outlines[0].polygon.is_box():
        fail(f"{args.top} holds {len(outlines)} prBoundary shapes, one rectangle wanted as the die outline")
    die = outlines[0].bbox()
    whole = die + top.bbox()
    band_boxes = bands(die, whole, int(round(args.band / layout.dbu)))
    dbu = layout.dbu

    # measure each layer, the wide-line rule of TopMetal2 on long edges only
    rows = []
    for layer, rule, spacing, deck, key, run, condition in SPACINGS:
        drawing = f"{layer}.drawing"
        if drawing not in names:
            fail(f"{layer}: the kit's {os.path.basename(lyp)} names no {drawing}")
        number = names[drawing]
        index = layout.find_layer(*number)
        if index is None or shape_iterator(layout, top, index).at_end():
            fail(f"{layer} ({number[0]}/{number[1]}): no shape under {args.top}")
        filler = names.get(f"{layer}.filler")
        filler_index = None if filler is None else layout.find_layer(*filler)
        if filler_index is not None and not shape_iterator(layout, top, filler_index).at_end():
            fail(f"{layer}: filler shapes on {filler[0]}/{filler[1]}, which the keep-out does not cover")
        pin = names.get(f"{layer}.pin")
        pin_index = None if pin is None else layout.layer(*pin)
        run_dbu = None if run is None else int(round(run / dbu))
        found = measure(layout, top, die, band_boxes, index, pin_index, run_dbu)
        rows.append({"layer": layer, "rule": rule, "spacing": spacing, "deck": deck, "key": key,
                     "run": run, "condition": condition, "number": number, "found": found})

    # report
    out = []
    outline = names["prBoundary.boundary"]
    out.append(f"edge_clearance: {args.top} in {args.gds}")
    out.append(f"GDS sha256:     {sha256(args.gds)}")
    out.append(f"Die outline:    prBoundary.boundary ({outline[0]}/{outline[1]}) of {args.top}, "
               f"({um(die.left, dbu)}, {um(die.bottom, dbu)}) to ({um(die.right, dbu)}, {um(die.top, dbu)}) um")
    out.append(f"Layer numbers:  {lyp}, drawing purpose")
    out.append(f"Rule values:    {json_path} (main deck)")
    out.append(f"                {extra_path} (extra rules)")
    out.append(f"                each equal to the table below")
    out.append(f"Band:           {args.band:.3f} um inside each die edge, and all outside it")
    out.append("")
    out.append("Distance from each die edge to the nearest shape (um); none: no shape in the band")
    out.append("")
    head = f"{'layer':<31}{'gds':<8}" + "".join(f"{e:>10}" for e in EDGES)
    out.append(head)
    out.append("-" * len(head))
    for row in rows:
        label = row["layer"] if row["run"] is None else f"{row['layer']}, edges over {row['run']:g} um"
        number = f"{row['number'][0]}/{row['number'][1]}"
        cells = "".join(f"{'none' if row['found'][e] is None else um(row['found'][e][0], dbu):>10}" for e in EDGES)
        out.append(f"{label:<31}{number:<8}{cells}")
    out.append("")
    out.append("Nearest shapes: count at the distance, those touching a pin shape of the layer, and the")
    out.append("first one, clipped to the band (um); for the edges over a run, the first such edge")
    out.append("")
    for row in rows:
        label = row["layer"] if row["run"] is None else f"{row['layer']} ({row['rule']})"
        for edge in EDGES:
            found = row["found"][edge]
            if found is None:
                out.append(f"{label:<20}{edge:<7}{'none':>10}")
                continue
            distance, count, pins, boxes = found
            box = first_box(edge, boxes)
            what = "edges" if row["run"] is not None else "shapes"
            pin_text = "" if row["run"] is not None else (", no pin purpose" if pins is None else f", at a pin {pins}")
            out.append(f"{label:<20}{edge:<7}{um(distance, dbu):>10}  {what} {count}{pin_text}, "
                       f"first ({um(box.left, dbu)}, {um(box.bottom, dbu)}) to ({um(box.right, dbu)}, {um(box.top, dbu)})")
    out.append("")
    out.append("Largest spacing on each layer in the kit's DRC rule deck (um)")
    out.append("")
    head = f"{'layer':<12}{'rule':<9}{'spacing':>8}  {'condition':<48}source"
    out.append(head)
    out.append("-" * (len(head) + 24))
    for row in rows:
        source = f"sg13g2_tech_default.json {row['key']}" if row["deck"] == "main" else "sg13g2_maximal.drc"
        out.append(f"{row['layer']:<12}{row['rule']:<9}{row['spacing']:>8.3f}  {row['condition']:<48}{source}")
    out.append("")
    out.append("Keep-out outside each die edge: spacing less distance, floored at 0 (um)")
    out.append("")
    head = f"{'layer':<12}{'rule':<9}" + "".join(f"{e:>10}" for e in EDGES)
    out.append(head)
    out.append("-" * len(head))
    worst = (0.0, "", "")
    for row in rows:
        cells = ""
        for edge in EDGES:
            found = row["found"][edge]
            keep = 0.0 if found is None else max(0.0, row["spacing"] - found[0] * dbu)
            keep = round(keep, 6)
            if keep > worst[0]:
                worst = (keep, row["layer"], edge)
            cells += f"{keep:>10.3f}"
        out.append(f"{row['layer']:<12}{row['rule']:<9}{cells}")
    out.append("")
    layers = len({row["layer"] for row in rows})
    if worst[0] > 0:
        out.append(f"edge_clearance: {layers} layers of {args.top} measured; largest keep-out {worst[0]:.3f} um, "
                   f"{worst[1]} {worst[2]}")
    else:
        out.append(f"edge_clearance: {layers} layers of {args.top} measured; no keep-out on any layer")

    text = "\n".join(out) + "\n"
    if args.out:
        os.makedirs(os.path.dirname(os.path.abspath(args.out)), exist_ok=True)
        with open(args.out, "w") as handle:
            handle.write(text)
    else:
        sys.stdout.write(text)


if __name__ == "__main__":
    main()
