import sys

import klayout.db as kdb
import klayout.lay as klay

gds_path, picture = sys.argv[1], sys.argv[2]
width = int(sys.argv[3]) if len(sys.argv) > 3 else 2400

layout = kdb.Layout()
layout.read(gds_path)
top = layout.top_cell()
box = top.dbbox()
height = int(width * box.height() / box.width())

view = klay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
index = view.load_layout(gds_path, True)
view.max_hier()

# routing layers from the bottom up, drawn as filled shapes
colors = [
    ("li1", 67, 20, "#c0c0c0"),
    ("met1", 68, 20, "#4a7fd4"),
    ("met2", 69, 20, "#d44a4a"),
    ("met3", 70, 20, "#3fa34d"),
    ("met4", 71, 20, "#c08a2e"),
    ("met5", 72, 20, "#7a4ac0"),
]
view.clear_layers()
for name, layer, datatype, color in colors:
    properties = klay.LayerPropertiesNode()
    properties.source = f"{layer}/{datatype}@{index + 1}"
    properties.name = name
    properties.fill_color = int(color[1:], 16)
    properties.frame_color = int(color[1:], 16)
    properties.dither_pattern = 0
    properties.transparent = False
    view.insert_layer(view.end_layers(), properties)

view.zoom_box(box)
view.save_image(picture, width, height)
print(f"picture: {picture}, {width} x {height} pixels of {box.width():.0f} x {box.height():.0f} um")
