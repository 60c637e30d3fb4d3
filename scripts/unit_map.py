import re
import sys

import klayout.db as db

from picture import save_picture

listing, png_path = sys.argv[1:3]
width = int(sys.argv[3]) if len(sys.argv) > 3 else 900

# units by instance name, first match wins. synthesis flattens the logic, so only
# registers and clock gates keep their unit's name, and the other cells are grey
units = [
    ("macros", r"fakeram7_64x256", 0x808080),
    ("ingress", r"^u_front\.u_ingress", 0x1f77b4),
    ("compactor", r"^u_front\.u_compactor", 0x17becf),
    ("framer", r"^u_front\.u_framer", 0x2ca02c),
    ("page writer and store", r"^u_back\.u_page_(writer|store)", 0xbcbd22),
    ("page reader", r"^u_back\.u_page_reader", 0xff7f0e),
    ("allocator and DMA writer", r"^u_back\.u_(allocator|dma_writer)", 0xd62728),
    ("egress", r"^u_back\.u_egress", 0x9467bd),
    ("control", r"^u_control", 0xe377c2),
    ("other", r".", 0xc7c7c7),
]

layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("obb")
layers = [layout.layer(index, 0) for index in range(len(units))]
counts = [0] * len(units)
with open(listing) as source:
    _, die_x, die_y = source.readline().split()
    top.shapes(layout.layer(100, 0)).insert(db.Box(0, 0, int(die_x) // 1, int(die_y) // 1))
    for line in source:
        name, master, x0, y0, x1, y1 = line.split()
        text = master if master.startswith("fakeram") else name
        for index, (_, pattern, _) in enumerate(units):
            if re.search(pattern, text):
                break
        top.shapes(layers[index]).insert(db.Box(int(x0), int(y0), int(x1), int(y1)))
        counts[index] += 1

layers = [("100/0@1", 0xffffff, 0x000000)]
layers += [(f"{index}/0@1", colour, colour) for index, (_, _, colour) in enumerate(units)]
save_picture(layout, top, layers, png_path, width)
for (label, _, colour), count in zip(units, counts):
    print(f"{label:28s} #{colour:06x} {count:7d} instances")
