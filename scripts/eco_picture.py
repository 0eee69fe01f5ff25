#!/usr/bin/env python3
# =============================================================================
# eco_picture.py  Picture of an ECO's new cells over a layout
# =============================================================================
# Reads the final DEF and the ECO's cell list (reports/eco_cells.txt): draws
# the rows, the macros, the baseline registers that the ECO rewires, and each
# added cell other than fill as a mark, and writes a PNG. Needs the klayout
# module ($PYTHON_EXE).
import argparse
import re
import sys

import klayout.db as kdb

from spare_picture import lef_sizes, read_def, save_picture


def added_cells(path):
    """Names of the added cells of an eco_cells.txt list."""
    names = []
    section = None
    for line in open(path):
        match = re.match(r"^(added|removed|fill removed) (\d+)$", line.strip())
        if match and not line.startswith(" "):
            section = match.group(1)
            continue
        if line.startswith("fill added"):
            section = None
            continue
        if section == "added" and line.startswith("  "):
            names.append(line.split()[0])
    return names


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("out")
    parser.add_argument("--cells", required=True, help="the ECO's reports/eco_cells.txt")
    parser.add_argument("--registers", required=True, help="regular expression of the rewired registers' names")
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--width", type=int, default=1600)
    parser.add_argument("--mark", type=float, default=3.0, help="side of a cell's mark in um")
    args = parser.parse_args()

    added = set(added_cells(args.cells))
    if not added:
        sys.exit("eco_picture: no added cell in " + args.cells)
    pattern = re.compile(args.registers)
    sizes = lef_sizes(args.lef)
    die, rows, components = read_def(args.def_file)
    layout = kdb.Layout()
    layout.dbu = 0.01
    top = layout.create_cell("eco")
    layers = {name: layout.layer(number, 0)
              for number, name in enumerate(["die", "rows", "macros", "registers", "cells"], 1)}

    def box(layer, x0, y0, x1, y1):
        top.shapes(layers[layer]).insert(kdb.DBox(x0, y0, x1, y1))

    box("die", *die)
    for row in rows:
        box("rows", *row)
    half = args.mark / 2
    counts = {"cells": 0, "registers": 0}
    for name, master, x, y in components:
        plain = name.replace("\\", "")
        if master in sizes and not master.startswith("sg13g2_"):
            width, height = sizes[master]
            box("macros", x, y, x + width, y + height)
        elif name in added or plain in added:
            box("cells", x - half, y - half, x + half, y + half)
            counts["cells"] += 1
        elif pattern.search(plain):
            box("registers", x - half, y - half, x + half, y + half)
            counts["registers"] += 1
    if counts["cells"] != len(added):
        sys.exit("eco_picture: %d of the %d added cells found in %s" % (counts["cells"], len(added), args.def_file))
    if not counts["registers"]:
        sys.exit("eco_picture: no register matches %s" % args.registers)

    colours = {"die": (0x000000, 1), "rows": (0xd8d8d8, 0), "macros": (0x7fa7d9, 0),
               "registers": (0x1f77b4, 0), "cells": (0xd62728, 0)}
    save_picture(layout, layers, colours, args.out, args.width, die)
    print("eco_picture: %d added cells and %d registers drawn, %s" % (counts["cells"], counts["registers"], args.out))


if __name__ == "__main__":
    main()
