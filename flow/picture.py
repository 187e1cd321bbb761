# Placement picture of maa: macros, standard-cell density and signal pins
import os
import glob
import math

import pya

platform = os.environ["PLATFORM_DIR"]
sram = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2/libs.ref/sg13g2_sram/lef")
options = pya.LoadLayoutOptions()
config = options.lefdef_config
config.lef_files = [os.path.join(platform, "lef/sg13g2_tech.lef"), os.path.join(platform, "lef/sg13g2_stdcell.lef")] \
    + sorted(glob.glob(os.path.join(sram, "RM_IHPSG13_*.lef")))
config.produce_routing = False
config.produce_special_routing = False
design = pya.Layout()
design.read(os.environ["MAA_DEF"], options)
top = design.top_cell()
die = top.bbox()

# Cell sizes come from the LEF text, because the reader leaves the kit's cells without shapes here.
sizes = {}
for path in config.lef_files:
    name = None
    with open(path) as lef:
        for line in lef:
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                name = words[1]
            elif len(words) >= 4 and words[0] == "SIZE" and name:
                sizes[name] = (int(round(float(words[1]) / design.dbu)), int(round(float(words[3]) / design.dbu)))

# cell area per bin
bin_size = int(40.0 / design.dbu)
columns = math.ceil(die.width() / bin_size)
rows = math.ceil(die.height() / bin_size)
cell_area = [[0.0] * rows for _ in range(columns)]
macros = []
for inst in top.each_inst():
    if inst.cell.name not in sizes:
        continue
    width, height = sizes[inst.cell.name]
    box = pya.Box(0, 0, width, height).transformed(inst.trans)
    if inst.cell.name.startswith("RM_IHPSG13"):
        macros.append(box)
        continue
    column = min(columns - 1, max(0, (box.center().x - die.left) // bin_size))
    row = min(rows - 1, max(0, (box.center().y - die.bottom) // bin_size))
    cell_area[column][row] += box.area()

# picture layout
picture = pya.Layout()
picture.dbu = design.dbu
canvas = picture.create_cell("maa")
outline_layer = picture.layer(1, 0)
macro_layer = picture.layer(2, 0)
pin_layer = picture.layer(3, 0)
canvas.shapes(outline_layer).insert(die)
for box in macros:
    canvas.shapes(macro_layer).insert(box)

# Density is drawn in five steps of 20% of the bin area, so that the picture keeps few colours and stays small.
steps = 5
density_layers = [picture.layer(10 + step, 0) for step in range(steps)]
for column in range(columns):
    for row in range(rows):
        fill = cell_area[column][row] / float(bin_size * bin_size)
        if fill < 0.05:
            continue
        step = min(steps - 1, int(fill * steps))
        x = die.left + column * bin_size
        y = die.bottom + row * bin_size
        canvas.shapes(density_layers[step]).insert(pya.Box(x, y, x + bin_size, y + bin_size))

# Signal pins are a fraction of a micron wide, so each is drawn as a square of 16 um on the die edge.
marker = int(8.0 / design.dbu)
for layer_index in design.layer_indexes():
    info = design.get_info(layer_index)
    if not info.name.endswith(".PIN") or info.name.startswith("TopMetal"):
        continue
    for shape in top.shapes(layer_index).each():
        center = shape.bbox().center()
        canvas.shapes(pin_layer).insert(pya.Box(center.x - marker, center.y - marker, center.x + marker,
                                                center.y + marker))

# colours
view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.show_layout(picture, False)
view.clear_layers()


def add_layer(layer_index, fill, frame, solid=True):
    properties = pya.LayerPropertiesNode()
    properties.source_layer_index = layer_index
    properties.source_cellview = 0
    properties.fill_color = fill
    properties.frame_color = frame
    properties.dither_pattern = 0 if solid else 1
    properties.width = 1
    view.insert_layer(view.end_layers(), properties)


add_layer(outline_layer, 0xffffff, 0x000000, solid=False)
shades = [0xdbe9f6, 0xa6cbe3, 0x6baed6, 0x2f7ebc, 0x08306b]
for layer_index, shade in zip(density_layers, shades):
    add_layer(layer_index, shade, shade)
add_layer(macro_layer, 0xb0b0b0, 0x404040)
add_layer(pin_layer, 0xd62728, 0xd62728)

view.max_hier()
view.zoom_fit()
width = 1200
height = int(width * die.height() / die.width()) + 20
view.save_image(os.environ["MAA_PICTURE"], width, height)
