# =============================================================================
# build.py  Test inputs of the mask report
# =============================================================================
# Usage: python build.py OUT.gds base|metal|redrawn|gatpoly|topmetal1|partcell|unnamed|empty
# Generated at test time; nothing here is committed as GDS. Each variant is
# the base with one change:
#   metal      a Metal2 wire and a Via1 cut added in the top cell
#   redrawn    the Activ box of the leaf cell drawn as two abutting boxes,
#              and the cells written in another order
#   gatpoly    the leaf cell's GatPoly finger 0.05 um wider, three levels down
#   topmetal1  a TopMetal1 strap of the top cell 1 um longer
#   partcell   a Metal2 wire of the partition cell moved by 0.2 um
#   unnamed    a shape on 255/0, which the kit does not name
#   empty      the top cell with no shape and no instance
import sys

import klayout.db as db

LAYERS = {"Activ": (1, 0), "GatPoly": (5, 0), "Cont": (6, 0), "NWell": (31, 0), "pSD": (14, 0),
          "Metal1": (8, 0), "Metal1.pin": (8, 2), "Metal2": (10, 0), "Metal2.text": (10, 25),
          "Metal3": (30, 0), "Via1": (19, 0), "Via2": (29, 0), "TopVia1": (125, 0), "TopMetal1": (126, 0),
          "TopMetal2": (134, 0), "prBoundary": (189, 4), "unnamed": (255, 0)}
VARIANTS = ("base", "metal", "redrawn", "gatpoly", "topmetal1", "partcell", "unnamed", "empty")

out, variant = sys.argv[1], sys.argv[2]
if variant not in VARIANTS:
    sys.exit(f"unknown variant {variant}")

layout = db.Layout()
layout.dbu = 0.001


def box(cell, name, x1, y1, x2, y2):
    cell.shapes(layout.layer(*LAYERS[name])).insert(db.DBox(x1, y1, x2, y2))


# Cells: leaf inverter, partition of leaves, top with two partitions
if variant == "empty":
    layout.create_cell("mask_case")
    layout.write(out)
    sys.exit(0)
if variant == "redrawn":
    top = layout.create_cell("mask_case")
    part = layout.create_cell("mask_part")
    leaf = layout.create_cell("mask_leaf")
else:
    leaf = layout.create_cell("mask_leaf")
    part = layout.create_cell("mask_part")
    top = layout.create_cell("mask_case")

# Leaf cell
if variant == "redrawn":
    box(leaf, "Activ", 0.3, 0.5, 1.0, 2.5)
    box(leaf, "Activ", 1.0, 0.5, 1.7, 2.5)
else:
    box(leaf, "Activ", 0.3, 0.5, 1.7, 2.5)
finger = 0.18 if variant == "gatpoly" else 0.13
box(leaf, "GatPoly", 0.9, 0.2, 0.9 + finger, 2.8)
box(leaf, "Cont", 0.4, 1.0, 0.56, 1.16)
box(leaf, "pSD", 0.2, 1.6, 1.8, 2.7)
box(leaf, "NWell", 0.0, 1.6, 2.0, 3.78)
box(leaf, "Metal1", 0.0, 0.0, 2.0, 0.3)
box(leaf, "Metal1.pin", 0.4, 1.0, 0.6, 1.6)
box(leaf, "prBoundary", 0.0, 0.0, 2.0, 3.78)

# Partition: a row of 8 leaves as an array, one mirrored leaf and its wires
part.insert(db.DCellInstArray(leaf.cell_index(), db.DTrans(db.DVector(0.0, 0.0)), db.DVector(2.0, 0.0), db.DVector(0.0, 0.0), 8, 1))
part.insert(db.DCellInstArray(leaf.cell_index(), db.DTrans(db.DTrans.M0, db.DVector(0.0, 7.56))))
shift = 0.2 if variant == "partcell" else 0.0
box(part, "Metal2", 0.5, 1.0 + shift, 15.5, 1.2 + shift)
box(part, "Via1", 0.5, 1.0, 0.69, 1.19)
part.shapes(layout.layer(*LAYERS["Metal2.text"])).insert(db.DText("q", db.DTrans(db.DVector(1.0, 1.1))))

# Top: two partitions, its own wires and straps
top.insert(db.DCellInstArray(part.cell_index(), db.DTrans(db.DVector(5.0, 5.0))))
top.insert(db.DCellInstArray(part.cell_index(), db.DTrans(db.DTrans.R180, db.DVector(45.0, 20.0))))
box(top, "prBoundary", 0.0, 0.0, 50.0, 25.0)
box(top, "Metal2", 2.0, 12.0, 48.0, 12.2)
box(top, "Metal3", 20.0, 2.0, 20.2, 23.0)
box(top, "Via2", 20.0, 12.0, 20.19, 12.19)
box(top, "TopMetal1", 1.0, 1.0, 4.0 + (1.0 if variant == "topmetal1" else 0.0), 24.0)
box(top, "TopVia1", 2.0, 2.0, 2.42, 2.42)
box(top, "TopMetal2", 46.0, 1.0, 49.0, 24.0)
if variant == "metal":
    box(top, "Metal2", 2.0, 14.0, 30.0, 14.2)
    box(top, "Via1", 29.8, 14.0, 29.99, 14.19)
if variant == "unnamed":
    box(top, "unnamed", 10.0, 10.0, 11.0, 11.0)

layout.write(out)
