# Layout picture of a routed level from its GDS: metals M2 to M7 and the
# macro outlines. Run as: klayout -zz -r route_picture.py with LSP_GDS and LSP_PNG.
import os

import pya

view = pya.LayoutView()
view.load_layout(os.environ["LSP_GDS"], True)
view.set_config("background-color", "#ffffff")
view.set_config("text-visible", "false")
view.set_config("grid-visible", "false")
view.clear_layers()

# GDS layer of each metal in the ASAP7 map, with its colour
metals = [(20, 0x9090ff), (30, 0x60c060), (40, 0xe0a040), (50, 0xd04040), (60, 0x9050c0), (70, 0x40a0a0)]
layout = view.cellview(0).layout()
for number, colour in metals:
    index = layout.find_layer(number, 0)
    if index is None:
        continue
    node = pya.LayerPropertiesNode()
    node.source_layer_index = index
    node.fill_color = colour
    node.frame_color = colour
    node.dither_pattern = 1
    view.insert_layer(view.end_layers(), node)

view.max_hier()
view.zoom_fit()
width = int(os.environ.get("LSP_PNG_WIDTH", "1600"))
height = int(os.environ.get("LSP_PNG_HEIGHT", "1400"))
view.save_image(os.environ["LSP_PNG"], width, height)
