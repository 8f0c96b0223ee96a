# Die, keep-out, macros and cells as plain boxes.
import os

import pya

layout = pya.Layout()
layout.dbu = 0.001
top = layout.create_cell("placement")
layers = {kind: layout.layer(number, 0) for number, kind in
          enumerate(("die", "blockage", "macro", "cell"), start=1)}
with open(os.environ["PICTURE_BOXES"]) as boxes:
    for line in boxes:
        kind, *corners = line.split()
        top.shapes(layers[kind]).insert(pya.Box(*map(int, corners)))

view = pya.LayoutView()
view.show_layout(layout, False)
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.add_missing_layers()
styles = {1: (0xffffff, 0x000000, 1), 2: (0xd04040, 0xd04040, 2),
          3: (0xa0a0a0, 0x404040, 0), 4: (0x3060c0, 0x3060c0, 0)}
for layer in view.each_layer():
    layer.fill_color, layer.frame_color, layer.dither_pattern = styles[layer.source_layer]
view.max_hier()
view.zoom_fit()
view.save_image(os.environ["PICTURE_FILE"], 600, 900)
