"""PNG of the late ECO's change on the row partition, from the boxes that
flow/eco/picture_boxes.tcl writes: kept cells light, SRAMs orange, new
cells red, removed cells' frozen places as blue outlines.

    klayout -zz -r flow/eco/picture.py -rd boxes=BOXES -rd png=PNG
"""

import pya

kinds = ["die", "cells", "macros", "removed", "new"]
styles = {"die": (0x000000, 1), "cells": (0xd8dde8, 0), "macros": (0xe0a040, 0),
          "removed": (0x2050c0, 1), "new": (0xd02020, 0)}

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
box = canvas.dbbox()
view.save_image(png, 600, max(200, int(600 * box.height() / box.width())))
