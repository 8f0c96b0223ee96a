# Routed layout as a small picture: metal layers over the die, with the
# macros' own contents hidden.
import os

import pya

view = pya.LayoutView()
view.load_layout(os.environ["PICTURE_GDS"], 0)
view.load_layer_props(os.environ["PICTURE_LYP"])
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
shown = {(8, 0), (10, 0), (30, 0), (50, 0), (67, 0), (126, 0), (134, 0)}
for layer in view.each_layer():
    layer.visible = (layer.source_layer, layer.source_datatype) in shown
view.max_hier_levels = 1
view.zoom_fit()
view.save_image(os.environ["PICTURE_FILE"], 600, 900)
