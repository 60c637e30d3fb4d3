"""Saves a picture of a layout cell, for scripts/unit_map.py and scripts/port_map.py.

layers: (source, fill colour, frame colour) in the order of klayout's layer list,
on a white background, the view fitted to the cell.
"""
import klayout.lay as lay


def save_picture(layout, top, layers, png_path, width):
    view = lay.LayoutView()
    view.show_layout(layout, False)
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.clear_layers()
    for source, fill, frame in layers:
        node = lay.LayerPropertiesNode()
        node.source = source
        node.fill_color = fill
        node.frame_color = frame
        node.dither_pattern = 0
        view.insert_layer(view.end_layers(), node)
    view.max_hier()
    box = top.dbbox()
    height = int(width * box.height() / box.width())
    view.resize(width, height)
    view.zoom_box(box)
    view.save_image(png_path, width, height)
