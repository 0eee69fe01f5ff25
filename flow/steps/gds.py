# =============================================================================
# gds.py  Step: GDS of a stage's DEF with the kit's cell and SRAM layouts
# =============================================================================
# Run by KLayout in batch: klayout -zz -r gds.py -rd lyt=LYT -rd lefs="..."
#   -rd cells="..." -rd layout_def=DEF -rd top=NAME -rd out=GDS
# LEF paths are given whole, so the result does not depend on the DEF's folder.
import os
import sys
import pya

technology = pya.Technology()
technology.load(lyt)
options = technology.load_layout_options
# The technology names its layer map beside itself
layer_map = options.lefdef_config.map_file
if layer_map and not os.path.isabs(layer_map):
    options.lefdef_config.map_file = os.path.join(os.path.dirname(lyt), layer_map)
options.lefdef_config.lef_files = lefs.split()
options.lefdef_config.read_lef_with_def = False

# Routed design: cells as empty abstracts, wires, vias and pins
layout = pya.Layout()
layout.read(layout_def, options)
top_index = layout.cell(top).cell_index()

# Cell bodies come from the kit's layouts; the DEF's via cells stay
for cell in layout.each_cell():
    if cell.cell_index() != top_index and not cell.name.startswith("VIA_"):
        cell.clear()
for path in cells.split():
    layout.read(path)

# Only the design's own tree goes out
result = pya.Layout()
result.dbu = layout.dbu
result.create_cell(top).copy_tree(layout.cell(top))

empty = [cell.name for cell in result.each_cell()
         if cell.is_empty() and cell.name != top and not cell.name.startswith("VIA_")]
# The SRAM layouts hold some empty leaf cells of their own
empty = [name for name in empty if not name.startswith("RM_IHPSG13_1P_BITKIT_")]
if empty:
    print("cells without a layout: " + " ".join(sorted(empty)))
    sys.exit(1)

# No time stamp in the header, so that one layout always gives the same file
options = pya.SaveLayoutOptions()
options.gds2_write_timestamps = False
result.write(out, options)
print("wrote %s: %d cells" % (out, result.cells()))
