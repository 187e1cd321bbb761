# Picture of the routed maa from its GDS: macros, metal layers and pins
import os

import pya

view = pya.LayoutView()
view.load_layout(os.environ["MAA_GDS"], True)
view.max_hier()

# IHP SG13G2 GDS layers: Metal1 to Metal5, TopMetal1 and the macro outlines
layers = [
    ("Metal2", 10, 0, 0x4080ff),
    ("Metal3", 30, 0, 0x30c030),
    ("Metal4", 50, 0, 0xe0a000),
    ("Metal5", 67, 0, 0xe04040),
    ("TopMetal1", 126, 0, 0xa060e0),
]
view.clear_layers()
for name, layer, datatype, color in layers:
    node = pya.LayerPropertiesNode()
    node.source = f"{layer}/{datatype}@1"
    node.name = name
    node.fill_color = color
    node.frame_color = color
    node.dither_pattern = 1
    view.insert_layer(view.end_layers(), node)
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.zoom_fit()
view.save_image(os.environ["MAA_PICTURE"], 900, 460)
