import os
import pya

platform = os.environ["FLOW_HOME"] + "/platforms/asap7/lef"
width = int(os.environ["IMAGE_WIDTH"])

# LAYOUT
# Cells come in as outlines only, and macros as outlines with their
# obstructions, which mark the slices and buffers apart from the cells.
options = pya.LoadLayoutOptions()
lefdef = options.lefdef_config
lefdef.lef_files = [
    platform + "/asap7_tech_1x_201209.lef",
    *[platform + f"/asap7sc7p5t_28_{vt}_1x_220121a.lef" for vt in ("L", "R", "SL")],
    platform + "/fakeram7_128x64.lef",
    platform + "/fakeregfile_64x64.lef",
    os.path.abspath(os.environ["SLICE_LEF"]),
]
lefdef.read_lef_with_def = False
lefdef.macro_resolution_mode = 1
lefdef.produce_cell_outlines = True
lefdef.cell_outline_layer = "OUTLINE (1000/0)"
lefdef.produce_obstructions = True
lefdef.obstruction_suffix = ".OBS"
for kind in ("routing", "special_routing", "via_geometry", "pins", "lef_pins",
             "blockages", "placement_blockages", "regions", "labels", "lef_labels"):
    setattr(lefdef, "produce_" + kind, False)
lefdef.instance_property_name = "name"

view = pya.LayoutView()
view.load_layout(os.environ["DEF_FILE"], options, True)
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("default-text-size", "3")
layout = view.active_cellview().layout()
top = view.active_cellview().cell

# The level's own outline is kept apart, as a frame
outline_layer = layout.find_layer(pya.LayerInfo(1000, 0))
frame_layer = layout.layer(pya.LayerInfo(1002, 0, "FRAME"))
top.shapes(frame_layer).insert(top.shapes(outline_layer))
top.shapes(outline_layer).clear()

# LABELS
label_layer = layout.layer(pya.LayerInfo(1001, 0, "LABEL"))
for instance in top.each_inst():
    if instance.cell.name == "cge_slice":
        name = str(instance.property("name"))
        top.shapes(label_layer).insert(pya.Text(name, pya.Trans(instance.bbox().center())))

# LAYERS
# Cells in blue and SLVT cells in red, macros in ochre by their M3
# obstruction, which covers each of them whole
styles = [
    ("OUTLINE", 1000, 0, 0x3a6ea5, 0),
    ("SLVTN.OBS", 5, 3, 0xc0392b, 0),
    ("M3.OBS", 16, 3, 0xd9a441, 0),
    ("FRAME", 1002, 0, 0x000000, 1),
    ("LABEL", 1001, 0, 0x000000, 0),
]
view.clear_layers()
for name, layer, datatype, colour, pattern in styles:
    properties = pya.LayerPropertiesNode()
    properties.source = f"{layer}/{datatype}@1"
    properties.fill_color = colour
    properties.frame_color = colour
    properties.dither_pattern = pattern
    view.insert_layer(view.end_layers(), properties)

view.max_hier()
box = top.dbbox_per_layer(frame_layer)
height = round(width * box.height() / box.width())
view.save_image_with_options(os.environ["IMAGE"], width, height, 0, 3, 0, box, False)
