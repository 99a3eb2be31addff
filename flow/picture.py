"""PNG of a placed level: klayout -zz -r flow/picture.py -rd boxes=BOXES -rd png=PNG"""

import pya

kinds = ["die", "cells", "macros", "blockages", "pins"]
styles = {"die": (0x000000, 1), "cells": (0x9db4e0, 0), "macros": (0xe0a040, 0),
          "blockages": (0xd04040, 5), "pins": (0x208020, 0)}

picture = pya.Layout()
picture.dbu = 0.001
canvas = picture.create_cell("picture")
layers = {kind: picture.layer(number, 0, kind) for number, kind in enumerate(kinds)}
for line in open(boxes):
    kind, *corners = line.split()
    canvas.shapes(layers[kind]).insert(pya.DBox(*map(float, corners)))

view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.show_layout(picture, False)
view.max_hier()
iterator = view.begin_layers()
while not iterator.at_end():
    properties = iterator.current().dup()
    colour, dither = styles[kinds[properties.source_layer]]
    properties.fill_color = colour
    properties.frame_color = colour
    properties.dither_pattern = dither
    view.set_layer_properties(iterator, properties)
    iterator.next()

view.zoom_fit()
box = canvas.bbox()
scale = 1600 / max(box.width(), box.height())
view.save_image(png, max(int(box.width() * scale), 200), max(int(box.height() * scale), 200))
