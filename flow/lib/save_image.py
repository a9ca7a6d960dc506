import os
import pya

# LAYOUT PICTURE
# The placed DEF gives the supply straps and the pins, and write_def.tcl the instance boxes, macros
# apart from standard cells. Routing layers and vias are not drawn.
options = pya.LoadLayoutOptions()
options.lefdef_config.lef_files = os.environ["LEF_FILES"].split()
layout = pya.Layout()
layout.read(os.environ["DEF_FILE"], options)
top = layout.top_cell()

# The LEF cells have no drawing of their own, only their names, so they go.
ghosts = [cell.cell_index() for cell in layout.each_cell()
          if "_ASAP7_75t_" in cell.name or cell.name.startswith("fakeram")]
for index in ghosts:
    layout.delete_cell(index)

cells = layout.layer(200, 0, "cells")
macros = layout.layer(201, 0, "macros")
with open(os.environ["BOX_FILE"]) as boxes:
    for line in boxes:
        kind, x0, y0, x1, y1 = line.split()
        target = macros if kind == "macro" else cells
        top.shapes(target).insert(pya.Box(int(x0), int(y0), int(x1), int(y1)))

view = pya.LayoutView()
view.show_layout(layout, True)
colours = {"cells": 0x4a6b8a, "macros": 0xc08030, "M5": 0x60c060, "M6": 0xd0d060, "M5.PIN": 0xff4040, "M4.PIN": 0xff4040}
layer = view.begin_layers()
while not layer.at_end():
    properties = layer.current()
    name = layout.get_info(properties.layer_index()).name if properties.layer_index() >= 0 else ""
    properties.visible = name in colours
    if name in colours:
        properties.fill_color = colours[name]
        properties.frame_color = colours[name]
        properties.dither_pattern = 0 if name in ("cells", "macros") else 1
    layer.next()
view.max_hier()
view.zoom_fit()
view.save_image(os.environ["IMAGE"], 1200, 1200)
