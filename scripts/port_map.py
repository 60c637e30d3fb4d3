"""Port picture: each signal port's first cell before the port eco (red, with a line to
its pin) and after it (blue), over the outline and the macros.

usage: port_map.py BEFORE.txt AFTER.txt OUT.png [WIDTH]
the listings are written by scripts/port_cells.tcl
"""
import sys

import klayout.db as db

from picture import save_picture


def read(path):
    macros, ports = [], []
    with open(path) as source:
        _, die_x, die_y = source.readline().split()
        for line in source:
            fields = line.split()
            if fields[0] == "macro":
                macros.append(db.Box(*map(int, fields[1:5])))
            elif fields[0] == "port":
                pin = db.Point(int(fields[2]), int(fields[3]))
                ports.append((pin, db.Box(*map(int, fields[5:9]))))
    return int(die_x), int(die_y), macros, ports


def main():
    before_path, after_path, png_path = sys.argv[1:4]
    width = int(sys.argv[4]) if len(sys.argv) > 4 else 900
    die_x, die_y, macros, before = read(before_path)
    _, _, _, after = read(after_path)

    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("ports")
    outline, macro_layer, line_layer, before_layer, after_layer = (
        layout.layer(index, 0) for index in range(5))
    top.shapes(outline).insert(db.Box(0, 0, die_x, die_y))
    for box in macros:
        top.shapes(macro_layer).insert(box)
    # cells are drawn at least 1 um wide, so that a cell at its pin shows
    grow = 500
    for pin, box in before:
        top.shapes(line_layer).insert(db.Path([pin, box.center()], 150))
        top.shapes(before_layer).insert(box.enlarged(grow, grow))
    for pin, box in after:
        top.shapes(after_layer).insert(box.enlarged(grow, grow))

    colours = (0xffffff, 0x808080, 0xf4a6a6, 0xd62728, 0x1f77b4)
    layers = [(f"{index}/0@1", colour, 0x000000 if index == 0 else colour) for index, colour in enumerate(colours)]
    save_picture(layout, top, layers, png_path, width)
    print(f"{len(before)} port cells before, {len(after)} after")


main()
