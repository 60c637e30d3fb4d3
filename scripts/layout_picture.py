import sys

import klayout.db as db
import klayout.lay as lay

gds_path, layer_properties, png_path = sys.argv[1:4]
width = int(sys.argv[4]) if len(sys.argv) > 4 else 900

view = lay.LayoutView()
view.load_layout(gds_path, True)
view.load_layer_props(layer_properties)
view.max_hier()
view.zoom_fit()

# the supply layers above m7 hide the cells, so the picture shows m1 to m7 only
hidden = {"M8", "M9", "V7", "V8", "Pad"}
for layer in view.each_layer():
    name = layer.source_name if hasattr(layer, "source_name") else layer.name
    if any(name.startswith(prefix) for prefix in hidden):
        layer.visible = False

box = view.active_cellview().cell.dbbox()
height = int(width * box.height() / box.width())
view.resize(width, height)
view.zoom_box(box)
view.save_image(png_path, width, height)
print(f"layout picture {png_path}, {width} x {height} pixels")
