"""ECO picture: the cells that the functional eco added (red, its registers dark red) and
the cells that it removed (blue, where they stood), over the other cells and the macros.

usage: eco_map.py BEFORE.txt AFTER.txt OUT.png [WIDTH]
the listings are written by scripts/unit_map.tcl
"""
import sys

import klayout.db as db

from picture import save_picture


def read(path):
    cells = {}
    with open(path) as source:
        _, die_x, die_y = source.readline().split()
        for line in source:
            name, master, x0, y0, x1, y1 = line.split()
            cells[name] = (master, db.Box(int(x0), int(y0), int(x1), int(y1)))
    return int(die_x), int(die_y), cells


def main():
    before_path, after_path, png_path = sys.argv[1:4]
    width = int(sys.argv[4]) if len(sys.argv) > 4 else 900
    _, _, before = read(before_path)
    die_x, die_y, after = read(after_path)

    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("eco")
    outline, macros, others, removed, gates, registers = (layout.layer(index, 0) for index in range(6))
    top.shapes(outline).insert(db.Box(0, 0, die_x, die_y))
    counts = {"added registers": 0, "added cells": 0, "removed cells": 0}
    # eco cells are drawn 0.4 um larger on each side, so that a single cell shows
    for name, (master, box) in after.items():
        if master.startswith("fakeram"):
            top.shapes(macros).insert(box)
        elif name in before:
            top.shapes(others).insert(box)
        elif master.startswith("SDFH"):
            top.shapes(registers).insert(box.enlarged(400, 400))
            counts["added registers"] += 1
        else:
            top.shapes(gates).insert(box.enlarged(400, 400))
            counts["added cells"] += 1
    for name, (master, box) in before.items():
        if name not in after:
            top.shapes(removed).insert(box.enlarged(400, 400))
            counts["removed cells"] += 1

    layers = [
        ("0/0@1", 0xffffff, 0x000000),
        ("1/0@1", 0x808080, 0x808080),
        ("2/0@1", 0xe0e0e0, 0xe0e0e0),
        ("3/0@1", 0x1f77b4, 0x1f77b4),
        ("4/0@1", 0xff3030, 0xff3030),
        ("5/0@1", 0x8b0000, 0x8b0000),
    ]
    save_picture(layout, top, layers, png_path, width)
    for label, count in counts.items():
        print(f"{label:16s} {count:6d}")


if __name__ == "__main__":
    main()
