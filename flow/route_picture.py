# Routed layout picture of a level's GDS, metals only
# klayout -zz -r flow/route_picture.py -rd gds=FILE -rd png=FILE
import klayout.lay as lay

view = lay.LayoutView()
view.load_layout(gds, 0)
view.max_hier()

# ASAP7 GDS layers of M2 to M7, lightest on top
colours = {19: 0x3060c0, 20: 0x30a040, 30: 0xc04040, 40: 0x9040c0, 50: 0xc09020, 60: 0x20a0a0, 70: 0x606060}
for props in list(view.each_layer()):
    props.visible = False
for layer, colour in colours.items():
    props = lay.LayerPropertiesNode()
    props.source = f"{layer}/0"
    props.fill_color = colour
    props.frame_color = colour
    props.dither_pattern = 1
    props.visible = True
    view.insert_layer(view.end_layers(), props)
view.zoom_fit()
box = view.cellview(0).layout().top_cell().dbbox()
view.save_image(png, 600, max(200, int(600 * box.height() / box.width())))
