# =============================================================================
# build.py  Test input of the edge clearance script
# =============================================================================
# Usage: python build.py OUT.gds good|nometal5|filler|noboundary
# Generated at test time; nothing here is committed as GDS. Distances from
# the die edges, in um, as the script must find them:
#   Metal1     rail of a child cell, placed once and once mirrored:
#              west 5.000, east 5.000, south 4.000, north 5.000
#   Metal2     wire 0.400 inside the west edge; a text at 0.050 that must
#              not count
#   Metal3     pin on the west edge, 0.000, with its pin purpose
#   Metal4     0.500 beyond the east edge, -0.500
#   TopMetal1  0.500 inside the north edge
#   TopMetal2  a 4 um strap 1.500 inside the west and east edges and 3.000
#              above the south edge; a 70 um line whose east edge lies
#              8.000 inside the east edge, the only edge over 50 um there
# "nometal5" leaves Metal5 with a text only, "filler" adds a Metal2 filler
# shape, "noboundary" leaves out the die outline.
import sys
import klayout.db as db

out, variant = sys.argv[1], sys.argv[2]
if variant not in ("good", "nometal5", "filler", "noboundary"):
    sys.exit(f"unknown variant {variant}")
ly = db.Layout()
ly.dbu = 0.001
top = ly.create_cell("edge_case")
row = ly.create_cell("edge_row")


def layer(name):
    numbers = {"Activ": (1, 0), "GatPoly": (5, 0), "pSD": (14, 0), "NWell": (31, 0), "Metal1": (8, 0),
               "Metal2": (10, 0), "Metal2.filler": (10, 22), "Metal3": (30, 0), "Metal3.pin": (30, 2),
               "Metal4": (50, 0), "Metal5": (67, 0), "TopMetal1": (126, 0), "TopMetal2": (134, 0),
               "Via1": (19, 0), "Via2": (29, 0), "Via3": (49, 0), "Via4": (66, 0), "TopVia1": (125, 0),
               "TopVia2": (133, 0), "prBoundary": (189, 4)}
    return ly.layer(*numbers[name])


def box(cell, name, x1, y1, x2, y2):
    cell.shapes(layer(name)).insert(db.DBox(x1, y1, x2, y2))


# row of the front end and Metal1, placed at its origin and mirrored
box(row, "Metal1", 0.0, 0.0, 190.0, 0.5)
box(row, "Activ", 0.0, 0.6, 190.0, 1.0)
box(row, "pSD", 0.0, 0.5, 190.0, 1.2)
box(row, "GatPoly", 1.0, 0.4, 1.2, 1.4)
box(row, "NWell", 0.0, 1.5, 190.0, 3.0)
top.insert(db.DCellInstArray(row.cell_index(), db.DTrans(db.DVector(5.0, 4.0))))
top.insert(db.DCellInstArray(row.cell_index(), db.DTrans(db.DTrans.M0, db.DVector(5.0, 95.0))))

if variant != "noboundary":
    box(top, "prBoundary", 0.0, 0.0, 200.0, 100.0)
box(top, "Metal2", 0.4, 60.0, 0.6, 70.0)
top.shapes(layer("Metal2")).insert(db.DText("label", db.DTrans(db.DVector(0.05, 80.0))))
box(top, "Metal3", 0.0, 40.0, 0.5, 40.72)
box(top, "Metal3.pin", 0.0, 40.0, 0.5, 40.72)
box(top, "Metal4", 199.0, 50.0, 200.5, 51.0)
if variant == "nometal5":
    top.shapes(layer("Metal5")).insert(db.DText("label", db.DTrans(db.DVector(100.0, 50.0))))
else:
    box(top, "Metal5", 100.0, 49.0, 101.0, 51.0)
box(top, "TopMetal1", 10.0, 98.0, 60.0, 99.5)
box(top, "TopMetal2", 1.5, 3.0, 198.5, 7.0)
box(top, "TopMetal2", 190.0, 20.0, 192.0, 90.0)
for step, cut in enumerate(("Via1", "Via2", "Via3", "Via4")):
    box(top, cut, 70.0 + 2 * step, 50.0, 70.19 + 2 * step, 50.19)
box(top, "TopVia1", 80.0, 50.0, 80.42, 50.42)
box(top, "TopVia2", 85.0, 50.0, 85.9, 50.9)
if variant == "filler":
    box(top, "Metal2.filler", 120.0, 50.0, 125.0, 55.0)
ly.write(out)
