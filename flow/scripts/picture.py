# Die, keep-out, macros with their labels and cells shaded by unit.
import os

import pya

COLORS = {
    "die": 0xffffff, "blockage": 0xd04040, "macro": 0xb0b0b0,
    "distribution": 0xc00000, "tap": 0xe08000, "local": 0x2060c0, "leaf": 0x60b060,
    "lane0": 0x3060c0, "lane1": 0x30a0a0, "acc0": 0xe08030, "acc1": 0xc05090,
    "seq": 0x40a040, "dma": 0x90b030, "readout": 0x8060c0, "control": 0x806040,
    "other": 0xc8c8c8,
}

layout = pya.Layout()
layout.dbu = 0.001
top = layout.create_cell("placement")
layers = {}
for number, kind in enumerate(COLORS, start=1):
    layers[kind] = layout.layer(number, 0)
labels = layout.layer(100, 0)
with open(os.environ["PICTURE_BOXES"]) as boxes:
    for line in boxes:
        kind, name, *corners = line.split()
        if kind == "line":
            width = 6000 if name == "distribution" else 2000
            x0, y0, x1, y1 = map(int, corners)
            path = pya.Path([pya.Point(x0, y0), pya.Point(x1, y0), pya.Point(x1, y1)], width)
            top.shapes(layers[name]).insert(path)
            continue
        box = pya.Box(*map(int, corners))
        if kind == "cell":
            top.shapes(layers[name]).insert(box)
        else:
            top.shapes(layers[kind]).insert(box)
        if kind == "macro":
            text = pya.Text(name, pya.Trans(box.center()))
            text.halign = pya.Text.HAlignCenter
            text.valign = pya.Text.VAlignCenter
            top.shapes(labels).insert(text)

view = pya.LayoutView()
view.show_layout(layout, False)
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "true")
view.set_config("default-text-size", "60")
view.set_config("text-font", "0")
view.add_missing_layers()
for layer in view.each_layer():
    if layer.source_layer == 100:
        layer.frame_color = 0x000000
        continue
    kind = list(COLORS)[layer.source_layer - 1]
    layer.fill_color = COLORS[kind]
    layer.frame_color = 0x000000 if kind in ("die", "macro") else COLORS[kind]
    layer.dither_pattern = 2 if kind == "blockage" else (1 if kind == "die" else 0)
view.max_hier()
view.zoom_fit()
view.save_image(os.environ["PICTURE_FILE"], 600, 900)
