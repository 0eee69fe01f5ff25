#!/usr/bin/env python3
# =============================================================================
# mask_report.py  Changed masks between two GDS files, layer by layer
# =============================================================================
"""Compare the top cell of a new GDS with that of its base, one layer at a time.

A metal-only change may alter Metal1 to Metal5 and Via1 to Via4, with their
drawing, pin, label, text and filler purposes. Every other layer is frozen:
the base layers below Metal1, TopVia1, TopMetal1, TopVia2, TopMetal2 and
anything above, the other purposes of the metals, and any layer that the
kit's layer properties do not name.

Each cell gets a digest per layer that covers its own shapes and, for every
child cell with shapes on that layer, the child's digest and its placements.
Equal digests of the two top cells mean equal flattened layers. Where they
differ, an XOR of the flattened layers in deep mode and a comparison of the
texts decide whether the mask changed, so that a shape drawn otherwise but
covering the same area is not counted as a change.
"""

import argparse
import hashlib
import os
import re
import sys
import time
import xml.etree.ElementTree as ET

import klayout.db as db

from file_hash import sha256

GDS_HEADER = b"\x00\x06\x00\x02"
ROUTING = {"Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "Via1", "Via2", "Via3", "Via4"}
ROUTING_PURPOSES = {"drawing", "pin", "label", "text", "filler"}
UPPER = {"TopVia1", "TopMetal1", "TopVia2", "TopMetal2", "Passiv"}
POLYGONS = db.Shapes.SPolygons | db.Shapes.SBoxes | db.Shapes.SPaths

failures = []


def fail_now(message):
    print(f"mask_report: FAIL {message}")
    sys.exit(1)


def fail(message):
    failures.append(message)
    print(f"mask_report: FAIL {message}")


# -----------------------------------------------------------------------------
# Layer names and classes
# -----------------------------------------------------------------------------
def kit_names(lyp):
    try:
        root = ET.parse(lyp).getroot()
    except (OSError, ET.ParseError) as err:
        fail_now(f"cannot read the kit's layer properties {lyp}: {err}")
    names = {}
    for prop in root.iter("properties"):
        name = (prop.findtext("name") or "").strip()
        match = re.fullmatch(r"\s*(\d+)/(\d+)\s*", prop.findtext("source") or "")
        if name and match:
            names.setdefault((int(match.group(1)), int(match.group(2))), name)
    if not names:
        fail_now(f"{lyp} names no layer")
    return names


def layer_class(name):
    if name is None:
        return "unnamed"
    base, _, purpose = name.partition(".")
    if base in ROUTING:
        return "routing" if purpose in ROUTING_PURPOSES else "other"
    if base in UPPER:
        return "upper"
    return "base"


# -----------------------------------------------------------------------------
# Reading
# -----------------------------------------------------------------------------
def read_gds(path, top_name):
    if not os.path.isfile(path):
        fail_now(f"no GDS at {path}")
    with open(path, "rb") as stream:
        if stream.read(4) != GDS_HEADER:
            fail_now(f"{path} does not start with a GDS header record")
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as err:
        fail_now(f"cannot read {path}: {err}")
    tops = layout.top_cells()
    if top_name:
        top = layout.cell(top_name)
        if top is None:
            fail_now(f"{path} holds no cell {top_name}")
    elif len(tops) != 1:
        fail_now(f"{path} has {len(tops)} top cells ({', '.join(c.name for c in tops)}); name one with --top")
    else:
        top = tops[0]
    if top.bbox().empty():
        fail_now(f"empty layout: {path} has no shape under {top.name}")
    return layout, top


# -----------------------------------------------------------------------------
# Digests and counts by cell, through the hierarchy
# -----------------------------------------------------------------------------
class Hierarchy:
    """Per cell: its children with a digest and a count of their placements."""

    def __init__(self, layout, top):
        self.layout = layout
        self.top = top.cell_index()
        below = set(top.called_cells()) | {self.top}
        self.order = [index for index in layout.each_cell_bottom_up() if index in below]
        self.children = {}
        for index in self.order:
            placements = {}
            copies = {}
            for inst in layout.cell(index).each_inst():
                child = inst.cell_index
                if inst.is_regular_array():
                    array = inst.cell_inst
                    text = f"{inst.cplx_trans} {array.a} {array.b} {array.na} {array.nb}"
                    count = array.na * array.nb
                else:
                    text = str(inst.cplx_trans)
                    count = 1
                placements.setdefault(child, []).append(text)
                copies[child] = copies.get(child, 0) + count
            self.children[index] = [
                (child, hashlib.sha256("\n".join(sorted(texts)).encode()).digest(), copies[child])
                for child, texts in placements.items()]
        self.layers = {}
        for layer_index in layout.layer_indexes():
            info = layout.get_info(layer_index)
            self.layers[(info.layer, info.datatype)] = layer_index

    def own(self, index, layer_index):
        shapes = self.layout.cell(index).shapes(layer_index)
        if shapes.is_empty():
            return None, 0
        lines = []
        for shape in shapes.each():
            if shape.is_text():
                lines.append(f"T {shape.text}")
            elif shape.polygon is not None:
                lines.append(f"P {shape.polygon}")
            else:
                lines.append(f"S {shape}")
        return hashlib.sha256("\n".join(sorted(lines)).encode()).digest(), len(lines)

    def layer(self, number):
        """Digest and flat shape count of each cell on one layer."""
        layer_index = self.layers.get(number)
        digests = {}
        counts = {}
        if layer_index is None:
            return digests, counts
        for index in self.order:
            own_digest, own_count = self.own(index, layer_index)
            parts = []
            count = own_count
            for child, placement, copies in self.children[index]:
                if child in digests:
                    parts.append(digests[child] + placement)
                    count += copies * counts[child]
            if own_digest is None and not parts:
                continue
            digest = hashlib.sha256(own_digest or b"-")
            for part in sorted(parts):
                digest.update(part)
            digests[index] = digest.digest()
            counts[index] = count
        return digests, counts


# -----------------------------------------------------------------------------
# Flat comparison of one layer
# -----------------------------------------------------------------------------
def flat_polygons(hierarchy, number, store):
    layer_index = hierarchy.layers.get(number)
    if layer_index is None:
        return db.Region()
    shapes = hierarchy.layout.cell(hierarchy.top).begin_shapes_rec(layer_index)
    shapes.shape_flags = POLYGONS
    return db.Region(shapes, store)


def flat_texts(hierarchy, number):
    layer_index = hierarchy.layers.get(number)
    texts = []
    if layer_index is None:
        return texts
    shapes = hierarchy.layout.cell(hierarchy.top).begin_shapes_rec(layer_index)
    shapes.shape_flags = db.Shapes.STexts
    while not shapes.at_end():
        texts.append(str(shapes.shape().text.transformed(shapes.trans())))
        shapes.next()
    return sorted(texts)


# -----------------------------------------------------------------------------
# Run
# -----------------------------------------------------------------------------
def main():
    kit_default = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2/libs.tech/klayout/tech")
    parser = argparse.ArgumentParser(description="Changed masks between a base GDS and a new GDS.")
    parser.add_argument("base", help="GDS of the released layout")
    parser.add_argument("new", help="GDS of the changed layout")
    parser.add_argument("--top", help="top cell of both (default: the single top cell)")
    parser.add_argument("--kit", default=kit_default, help="the kit's KLayout technology folder")
    parser.add_argument("--part-a", help="partition GDS of the base release")
    parser.add_argument("--part-b", help="partition GDS of the new release")
    parser.add_argument("--part-cell", help="cell of the partition inside both top GDS files")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--out", help="file for the report")
    args = parser.parse_args()
    started = time.time()

    names = kit_names(os.path.join(args.kit, "sg13g2.lyp"))
    if bool(args.part_a) != bool(args.part_b):
        fail_now("--part-a and --part-b go together")

    base_layout, base_top = read_gds(args.base, args.top)
    new_layout, new_top = read_gds(args.new, args.top)
    if base_top.name != new_top.name:
        fail_now(f"the top cells differ: {base_top.name} in {args.base}, {new_top.name} in {args.new}")
    if abs(base_layout.dbu - new_layout.dbu) > 1e-12:
        fail_now(f"the database units differ: {base_layout.dbu} and {new_layout.dbu} um")
    base = Hierarchy(base_layout, base_top)
    new = Hierarchy(new_layout, new_top)

    store = db.DeepShapeStore()
    store.threads = args.threads
    rows = []
    part_layers = []
    for number in sorted(set(base.layers) | set(new.layers)):
        name = names.get(number)
        kind = layer_class(name)
        base_digests, base_counts = base.layer(number)
        new_digests, new_counts = new.layer(number)
        base_count = base_counts.get(base.top, 0)
        new_count = new_counts.get(new.top, 0)
        # The partition cell is compared as written, without an XOR: the new
        # top merges the base's partition GDS, so any difference is a fault.
        if args.part_cell:
            base_part = base_layout.cell(args.part_cell)
            new_part = new_layout.cell(args.part_cell)
            if base_part and new_part and \
                    base_digests.get(base_part.cell_index()) != new_digests.get(new_part.cell_index()):
                part_layers.append(f"{name or 'unnamed'} ({number[0]}/{number[1]})")

        if base_digests.get(base.top) == new_digests.get(new.top):
            result, detail = "same", ""
        else:
            changed = flat_polygons(base, number, store) ^ flat_polygons(new, number, store)
            area = changed.area() * base_layout.dbu ** 2
            texts_changed = flat_texts(base, number) != flat_texts(new, number)
            if changed.is_empty() and not texts_changed:
                result, detail = "same", "drawn otherwise, XOR empty"
            else:
                result = "changed"
                detail = f"XOR {changed.count()} polygons, {area:.3f} um2" if not changed.is_empty() else "XOR empty"
                if texts_changed:
                    detail += ", texts differ"
        rows.append((name or "unnamed", f"{number[0]}/{number[1]}", kind, base_count, new_count, result, detail))
        if result == "changed" and kind != "routing":
            where = {"base": "a base layer", "upper": "a layer above Metal5",
                     "other": "a purpose that no metal-only change may alter",
                     "unnamed": "a layer that the kit does not name"}[kind]
            fail(f"{name or 'unnamed'} ({number[0]}/{number[1]}) changed, {where}: {detail}")

    if args.part_cell:
        for layout, path in ((base_layout, args.base), (new_layout, args.new)):
            if layout.cell(args.part_cell) is None:
                fail(f"{path} holds no cell {args.part_cell}")
        if part_layers:
            fail(f"the cell {args.part_cell} differs as written on {', '.join(part_layers)}")

    part_lines = []
    if args.part_a:
        for path in (args.part_a, args.part_b):
            if not os.path.isfile(path):
                fail_now(f"no partition GDS at {path}")
        part_hashes = [sha256(args.part_a), sha256(args.part_b)]
        part_lines = [f"Partition GDS, base: {part_hashes[0]}  {args.part_a}",
                      f"Partition GDS, new:  {part_hashes[1]}  {args.part_b}"]
        if part_hashes[0] != part_hashes[1]:
            fail(f"the partition GDS files differ: {args.part_a} and {args.part_b}")

    seconds = time.time() - started
    changed = [row for row in rows if row[5] == "changed"]
    report = [f"Mask report of {new_top.name}: {args.new} against {args.base}",
              "Written by scripts/mask_report.py.",
              "",
              f"Base: {sha256(args.base)}  {args.base}",
              f"New:  {sha256(args.new)}  {args.new}"]
    report += part_lines
    report += ["",
               "Each layer present in either file is listed with its flat shape count in",
               "both. Only routing layers may change in a metal-only change.",
               ""]
    widths = (20, 8, 8, 12, 12, 8)
    header = ("layer", "number", "class", "shapes_base", "shapes_new", "result", "difference")
    report.append("  ".join(f"{cell:<{width}}" for cell, width in zip(header, widths)) + header[-1])
    for row in rows:
        report.append("  ".join(f"{str(cell):<{width}}" for cell, width in zip(row, widths)) + row[-1])
    report += ["",
               f"{len(rows)} layers, {len(changed)} changed: "
               + (", ".join(row[0] for row in changed) or "none")
               + f"; {seconds:.1f} s at {args.threads} threads"]
    verdict = "FAIL" if failures else "PASS"
    report.append(f"mask_report: {verdict} " + ("; ".join(failures) if failures else
                                                   f"{len(changed)} routing layers changed, every other layer the same"))
    text = "\n".join(report) + "\n"
    print(text, end="")
    if args.out:
        try:
            with open(args.out, "w") as stream:
                stream.write(text)
        except OSError as err:
            fail_now(f"cannot write {args.out}: {err}")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
