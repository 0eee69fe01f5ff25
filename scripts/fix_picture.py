#!/usr/bin/env python3
# =============================================================================
# fix_picture.py  Picture of a metal-only fix's cells and wires
# =============================================================================
# Reads the final DEF, the fix's list of used spares and its list of
# rerouted nets; draws, around the used spares, the cells, the used spares
# filled, and the wires of the rerouted nets by kind, and writes a PNG.
# Needs the klayout module ($PYTHON_EXE).
import argparse
import re
import sys

import klayout.db as kdb

from spare_picture import lef_sizes, save_picture

WIDTH = {"Metal1": 0.16, "Metal2": 0.2, "Metal3": 0.2, "Metal4": 0.2, "Metal5": 0.2, "TopMetal1": 1.64}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("out")
    parser.add_argument("--used", required=True, help="list of used spares: instance master x y pin=net...")
    parser.add_argument("--rerouted", required=True, help="def_splice report: rerouted NET lines")
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--margin", type=float, default=30.0)
    parser.add_argument("--width", type=int, default=2400)
    args = parser.parse_args()

    sizes = lef_sizes(args.lef)
    used = {}
    for line in open(args.used):
        if line.startswith("#") or not line.strip():
            continue
        words = line.split()
        used[words[0]] = (float(words[2]), float(words[3]))
    if not used:
        sys.exit("fix_picture: no used spare in " + args.used)
    nets = [line.split()[1] for line in open(args.rerouted) if line.startswith("rerouted ")]
    if not nets:
        sys.exit("fix_picture: no rerouted net in " + args.rerouted)
    xs = [p[0] for p in used.values()]
    ys = [p[1] for p in used.values()]
    window = (min(xs) - args.margin, min(ys) - args.margin, max(xs) + args.margin, max(ys) + args.margin)

    text = open(args.def_file).read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    layout = kdb.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("fix")
    kinds = ["cells", "spares", "used", "fix", "ties", "start"]
    layers = {name: layout.layer(number, 0) for number, name in enumerate(kinds, 1)}

    def inside(x, y):
        return window[0] <= x <= window[2] and window[1] <= y <= window[3]

    section = text[text.index("\nCOMPONENTS "):text.index("\nEND COMPONENTS")]
    for statement in section.split(";")[1:]:
        words = statement.split()
        if len(words) < 3 or words[0] != "-" or "(" not in words:
            continue
        name, master = words[1], words[2]
        at = words.index("(")
        x, y = int(words[at + 1]) / units, int(words[at + 2]) / units
        if master not in sizes or not inside(x, y):
            continue
        width, height = sizes[master]
        kind = "used" if name in used else "spares" if name.startswith("spare_") else "cells"
        top.shapes(layers[kind]).insert(kdb.DBox(x, y, x + width, y + height))

    section = text[text.index("\nNETS "):text.index("\nEND NETS")]
    drawn = 0
    for entry in section.split(";")[1:]:
        match = re.match(r"\s*- (\S+)", entry)
        if not match:
            continue
        name = match.group(1).replace("\\", "")
        if name not in nets:
            continue
        kind = "fix" if name.startswith("eco3_") else "ties" if name.startswith("spare_") else "start"
        for layer, points in re.findall(r"(?:ROUTED|NEW) (\w+)((?: \( [-\d*]+ [-\d*]+(?: \d+)? \))+)", entry):
            half = WIDTH.get(layer, 0.2) / 2
            last = None
            for px, py in re.findall(r"\( ([-\d*]+) ([-\d*]+)", points):
                x = last[0] if px == "*" else int(px) / units
                y = last[1] if py == "*" else int(py) / units
                if last is not None:
                    box = kdb.DBox(min(x, last[0]) - half, min(y, last[1]) - half, max(x, last[0]) + half, max(y, last[1]) + half)
                    top.shapes(layers[kind]).insert(box)
                    drawn += 1
                last = (x, y)
    if not drawn:
        sys.exit("fix_picture: no wire of the rerouted nets drawn")
    top.shapes(layers["cells"]).insert(kdb.DBox(*window))

    colours = {"cells": (0xc8c8c8, 1), "spares": (0xff9f40, 1), "used": (0xd62728, 0),
               "fix": (0x1f4fd0, 0), "ties": (0x808080, 0), "start": (0x2ca02c, 0)}
    save_picture(layout, layers, colours, args.out, args.width, window, fit=False)
    print("fix_picture: %d spares used, %d nets, %d wire segments, %s" % (len(used), len(nets), drawn, args.out))


if __name__ == "__main__":
    main()
