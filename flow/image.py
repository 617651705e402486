import os

import pya

platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7", "lef")
lef_files = [
    "asap7_tech_1x_201209.lef",
    "asap7sc7p5t_28_L_1x_220121a.lef",
    "asap7sc7p5t_28_R_1x_220121a.lef",
    "asap7sc7p5t_28_SL_1x_220121a.lef",
    "fakeram_256x128.lef",
    "fakeram7_2048x39.lef",
]

options = pya.LoadLayoutOptions()
options.lefdef_config.lef_files = [os.path.join(platform, name) for name in lef_files]
options.lefdef_config.produce_cell_outlines = True
options.lefdef_config.produce_special_routing = False
# With IMAGE_WIRES set, the signal wires on M4 to M7 are drawn over the cells.
wires = bool(os.environ.get("IMAGE_WIRES"))
options.lefdef_config.produce_regular_routing = wires
# The kit macros name a GDS that is not read, so their LEF geometry is drawn.
options.lefdef_config.macro_resolution_mode = 1

view = pya.LayoutView()
view.load_layout(os.environ["IMAGE_DEF"], options, True)
layout = view.active_cellview().layout()

# LAYERS
# Standard cells as outlines, the macros by their M2 obstruction (no supply
# wiring is read), and the ports on the layers they use.
styles = {
    "OUTLINE": (0x4f6f8f, 0x4f6f8f, 1),
    "M2.OBS": (0x7a3a8a, 0x7a3a8a, 0),
    "M4.PIN": (0xffd000, 0xffd000, 0),
    "M5.PIN": (0xffd000, 0xffd000, 0),
    "M6.PIN": (0xffd000, 0xffd000, 0),
    "M7.PIN": (0xffd000, 0xffd000, 0),
}
if wires:
    styles.update({
        "M4": (0x9fd0a0, 0x9fd0a0, 0),
        "M5": (0xf0a060, 0xf0a060, 0),
        "M6": (0xe0e0e0, 0xe0e0e0, 0),
        "M7": (0xff4040, 0xff4040, 0),
    })
view.clear_layers()
for index in layout.layer_indexes():
    info = layout.get_info(index)
    name = info.name if info.name else str(info)
    if name not in styles:
        continue
    fill, frame, pattern = styles[name]
    node = pya.LayerPropertiesNode()
    node.source = f"{info.layer}/{info.datatype}@1"
    # Pins are drawn for the block's own ports only, not the macros' pins.
    if name.endswith(".PIN"):
        node.source = f"{info.layer}/{info.datatype}@1 #0..1"
    node.fill_color = fill
    node.frame_color = frame
    node.dither_pattern = pattern
    node.width = 3 if name.endswith(".PIN") else 1
    view.insert_layer(view.end_layers(), node)

# With IMAGE_MARKS naming a file of boxes (x1 y1 x2 y2 in um, one a line),
# the boxes are drawn in red over the layout, for example the cells an ECO
# added.
marks = os.environ.get("IMAGE_MARKS")
if marks:
    top = view.active_cellview().cell
    mark_layer = layout.layer(pya.LayerInfo(1000, 0))
    with open(marks) as boxes:
        for line in boxes:
            x1, y1, x2, y2 = (float(value) for value in line.split())
            top.shapes(mark_layer).insert(pya.DBox(x1, y1, x2, y2))
    node = pya.LayerPropertiesNode()
    node.source = "1000/0@1"
    node.fill_color = 0xe01010
    node.frame_color = 0xe01010
    node.dither_pattern = 0
    node.width = 2
    view.insert_layer(view.end_layers(), node)

view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.max_hier()
view.zoom_fit()
view.save_image(os.environ["IMAGE_FILE"], 1600, 1150)
