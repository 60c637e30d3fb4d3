import csv
import sys

import klayout.db as db
import klayout.lay as lay

bump_map, listing, png_path = sys.argv[1:4]
width = int(sys.argv[4]) if len(sys.argv) > 4 else 900

layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("obb")
die_layer = layout.layer(1, 0)
macro_layer = layout.layer(2, 0)
rail_layers = {"VDD": layout.layer(3, 0), "VSS": layout.layer(4, 0)}
label_layer = layout.layer(5, 0)

# outline and macros from the database's listing
macros = 0
with open(listing) as source:
    _, die_x, die_y = source.readline().split()
    die = db.Box(0, 0, int(die_x), int(die_y))
    top.shapes(die_layer).insert(die)
    for line in source:
        _, master, x0, y0, x1, y1 = line.split()
        if master.startswith("fakeram"):
            top.shapes(macro_layer).insert(db.Box(int(x0), int(y0), int(x1), int(y1)))
            macros += 1
if macros == 0:
    sys.exit(f"{listing} lists no macro")

# pads, named by bump and rail
counts = {"VDD": 0, "VSS": 0}
with open(bump_map) as source:
    rows = csv.DictReader(line for line in source if not line.startswith("#"))
    for row in rows:
        x, y, size = (float(row[key]) for key in ("x", "y", "size"))
        pad = db.DBox(x - size / 2, y - size / 2, x + size / 2, y + size / 2).to_itype(layout.dbu)
        if not die.contains(pad.p1) or not die.contains(pad.p2):
            sys.exit(f"bump {row['bump']} lies off the outline")
        top.shapes(rail_layers[row["net"]]).insert(pad)
        label = db.DText(f"{row['bump']} {row['net']}", db.DTrans(x - size / 2, y + size / 2 + 1))
        top.shapes(label_layer).insert(label.to_itype(layout.dbu))
        counts[row["net"]] += 1
if not counts["VDD"] or not counts["VSS"]:
    sys.exit(f"{bump_map} lacks a rail: {counts}")
caption = (f"{counts['VDD']} VDD and {counts['VSS']} VSS bumps, {macros} macros in grey, "
           f"outline {die.width() * layout.dbu:.2f} by {die.height() * layout.dbu:.2f} um")
top.shapes(label_layer).insert(db.DText(caption, db.DTrans(db.DVector(0, -10))).to_itype(layout.dbu))

view = lay.LayoutView()
view.show_layout(layout, False)
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "true")
view.set_config("text-color", "#000000")
view.set_config("default-text-size", "3")
view.clear_layers()
styles = [
    (die_layer, 0xf4f4f4, 0x000000, 0),
    (macro_layer, 0x9a9a9a, 0x606060, 0),
    (rail_layers["VDD"], 0xd62728, 0x8b0000, 5),
    (rail_layers["VSS"], 0x1f77b4, 0x08306b, 5),
    (label_layer, 0x000000, 0x000000, 1),
]
for layer, fill, frame, dither in styles:
    info = layout.get_info(layer)
    node = lay.LayerPropertiesNode()
    node.source = f"{info.layer}/{info.datatype}@1"
    node.fill_color = fill
    node.frame_color = frame
    node.dither_pattern = dither
    view.insert_layer(view.end_layers(), node)
view.max_hier()
box = db.DBox(-2, -14, die.right * layout.dbu + 2, die.top * layout.dbu + 2)
height = int(width * box.height() / box.width())
view.resize(width, height)
view.zoom_box(box)
view.save_image(png_path, width, height)
print(f"{counts['VDD']} VDD and {counts['VSS']} VSS bumps, {macros} macros, {png_path}")
