# =============================================================================
# build.py  Test input of the antenna check: one gate on a 200 um Metal1 wire
# =============================================================================
# Usage: python build.py OUT.gds protected|bare
# Generated at test time; nothing here is committed as GDS. The gate is
# 2.0 x 0.13 um (0.26 um2); the wire is 200 x 1 um, a ratio of about 770
# against the limit of 200. "protected" joins a 1 x 1 um diffusion to the
# wire, which the check counts as a diode; "bare" leaves the gate alone.
import sys
import klayout.db as db

out, variant = sys.argv[1], sys.argv[2]
ly = db.Layout()
ly.dbu = 0.001
top = ly.create_cell("antenna_case")
activ, poly, cont, metal1 = (ly.layer(n, 0) for n in (1, 5, 6, 8))

def box(layer, x1, y1, x2, y2):
    top.shapes(layer).insert(db.DBox(x1, y1, x2, y2))

box(activ, 0.0, 0.0, 1.0, 2.0)          # transistor: the gate is where poly crosses it
box(poly, 0.435, -0.3, 0.565, 3.0)
box(poly, 0.2, 3.0, 0.8, 3.6)           # poly landing for the contact
box(cont, 0.42, 3.22, 0.58, 3.38)
box(metal1, 0.3, 3.1, 0.7, 3.5)
box(metal1, 0.3, 3.1, 200.3, 4.1)       # the long wire
if variant == "protected":
    box(activ, 199.0, 5.0, 200.0, 6.0)  # diffusion joined to the wire
    box(cont, 199.42, 5.42, 199.58, 5.58)
    box(metal1, 199.0, 3.1, 200.0, 6.0)
elif variant != "bare":
    sys.exit(f"unknown variant {variant}")
ly.write(out)
