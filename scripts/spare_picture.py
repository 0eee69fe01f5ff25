#!/usr/bin/env python3
# =============================================================================
# spare_picture.py  Map of a level's spare groups over its rows
# =============================================================================
# Reads the final DEF and the LEF sizes of its macros; draws rows, macros and
# each spare cell enlarged to a mark, and writes a PNG. Needs the klayout
# module ($PYTHON_EXE).
import argparse
import re
import sys

import klayout.db as kdb
import klayout.lay as klay


def lef_sizes(paths):
    sizes = {}
    for path in paths:
        name = None
        for line in open(path):
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                name = words[1]
            elif name and len(words) >= 4 and words[0] == "SIZE":
                sizes[name] = (float(words[1]), float(words[3]))
    return sizes


def save_picture(layout, layers, colours, out, width, box, fit=True):
    """A PNG of a layout, each named layer in its (colour, dither pattern),
    over the box given as x0 y0 x1 y1 in um, the whole layout where fit."""
    view = klay.LayoutView()
    view.show_layout(layout, True)
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")
    view.set_config("cell-box-text-font", "0")
    numbers = {layout.get_info(index).layer: name for name, index in layers.items()}
    walker = view.begin_layers()
    while not walker.at_end():
        properties = walker.current().dup()
        colour, pattern = colours[numbers[properties.source_layer]]
        properties.fill_color = colour
        properties.frame_color = colour
        properties.dither_pattern = pattern
        view.set_layer_properties(walker, properties)
        walker.next()
    view.max_hier()
    if fit:
        view.zoom_fit()
    else:
        view.zoom_box(kdb.DBox(*box))
    height = int(width * (box[3] - box[1]) / (box[2] - box[0])) + 1
    view.save_image(out, width, max(height, 200))


def read_def(path):
    units = 1000.0
    die = None
    rows = []
    components = []
    text = open(path).read()
    match = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    if match:
        units = float(match.group(1))
    match = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    if not match:
        sys.exit("spare_picture: no DIEAREA in " + path)
    die = [int(value) / units for value in match.groups()]
    for match in re.finditer(r"^ROW \S+ \S+ (\d+) (\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M):
        x, y, count, lines, step_x, step_y = (int(value) for value in match.groups())
        rows.append((x / units, y / units, (x + count * step_x) / units, y / units + 3.78))
    section = text[text.index("\nCOMPONENTS "):text.index("\nEND COMPONENTS")]
    for statement in section.split(";")[1:]:
        words = statement.split()
        if len(words) < 3 or words[0] != "-":
            continue
        name, master = words[1], words[2]
        if "(" in words:
            at = words.index("(")
            components.append((name, master, int(words[at + 1]) / units, int(words[at + 2]) / units))
    return die, rows, components


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("out")
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--width", type=int, default=1600)
    parser.add_argument("--mark", type=float, default=12.0, help="side of a spare's mark in um")
    args = parser.parse_args()

    sizes = lef_sizes(args.lef)
    die, rows, components = read_def(args.def_file)
    layout = kdb.Layout()
    layout.dbu = 0.01
    top = layout.create_cell("spares")
    layers = {name: layout.layer(number, 0) for number, name in enumerate(["die", "rows", "macros", "spares"], 1)}

    def box(layer, x0, y0, x1, y1):
        top.shapes(layers[layer]).insert(kdb.DBox(x0, y0, x1, y1))

    box("die", *die)
    for row in rows:
        box("rows", *row)
    spares = 0
    half = args.mark / 2
    for name, master, x, y in components:
        if master in sizes and not master.startswith("sg13g2_"):
            width, height = sizes[master]
            box("macros", x, y, x + width, y + height)
        elif name.startswith("spare_"):
            box("spares", x - half, y - half, x + half, y + half)
            spares += 1
    if not spares:
        sys.exit("spare_picture: no spare cell in " + args.def_file)

    colours = {"die": (0x000000, 1), "rows": (0xd8d8d8, 0), "macros": (0x7fa7d9, 0), "spares": (0xd62728, 0)}
    save_picture(layout, layers, colours, args.out, args.width, die)
    print("spare_picture: %d spares drawn, %s" % (spares, args.out))


if __name__ == "__main__":
    main()
