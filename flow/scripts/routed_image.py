import os
import pya

width = int(os.environ["IMAGE_WIDTH"])

view = pya.LayoutView()
view.load_layout(os.environ["GDS_FILE"], True)
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
layout = view.active_cellview().layout()
top = view.active_cellview().cell

# LAYERS
# Signal metals bottom to top, the upper ones drawn last and lighter
styles = [
    ("M2", 20, 0x9bb7d4),
    ("M3", 30, 0x7fb77e),
    ("M4", 40, 0xe0b060),
    ("M5", 50, 0xc0392b),
    ("M6", 60, 0x8e44ad),
    ("M7", 70, 0x2c3e50),
]
view.clear_layers()
for name, layer, colour in styles:
    properties = pya.LayerPropertiesNode()
    properties.source = f"{layer}/0@1"
    properties.fill_color = colour
    properties.frame_color = colour
    properties.dither_pattern = 0
    properties.name = name
    view.insert_layer(view.end_layers(), properties)

view.max_hier()
box = top.dbbox()
height = round(width * box.height() / box.width())
view.save_image_with_options(os.environ["IMAGE"], width, height, 0, 1, 0, box, False)
