import os
import pya

# ROUTED LAYOUT PICTURE
# The final GDS with its metal layers M1 to M9 (GDS layers 19, 20, 30, 40, 50, 60, 70, 80, 90) and
# the macros' outlines; cells' own layers are left out.
layout = pya.Layout()
layout.read(os.environ["GDS"])
view = pya.LayoutView()
view.show_layout(layout, True)
colours = {20: 0x3050a0, 30: 0x40a040, 40: 0xa04040, 50: 0xa0a040, 60: 0x40a0a0, 70: 0xa040a0, 80: 0x808080,
           90: 0xc0c0c0}
layer = view.begin_layers()
while not layer.at_end():
    properties = layer.current()
    info = layout.get_info(properties.layer_index()) if properties.layer_index() >= 0 else None
    number = info.layer if info is not None and info.datatype == 0 else None
    properties.visible = number in colours
    if number in colours:
        properties.fill_color = colours[number]
        properties.frame_color = colours[number]
        properties.dither_pattern = 1
    layer.next()
view.max_hier()
view.zoom_fit()
view.save_image(os.environ["IMAGE"], 1200, 1200)
