# klayout -zz -rd gds=GDS -rd png=PNG [-rd width=PIXELS] -r scripts/layout_picture.py
import os

import pya

layer_properties = os.path.join(os.environ["FLOW_HOME"], "platforms/asap7/KLayout/asap7.lyp")
picture_width = int(globals().get("width", 1000))

view = pya.LayoutView()
view.set_config("background-color", "#000000")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.set_config("cell-box-visible", "false")
index = view.load_layout(gds, True)
view.load_layer_props(layer_properties)
view.max_hier()

# labels, pins and cell outlines hide the wiring at this scale
for layer in view.each_layer():
    if layer.source_datatype in (2, 251) or layer.source_layer in (100, 235):
        layer.visible = False
view.zoom_fit()

# the picture keeps the die's aspect
box = view.cellview(index).cell.dbbox()
picture_height = max(1, round(picture_width * box.height() / box.width()))
view.save_image(png, picture_width, picture_height)
print(f"layout picture: {png}, {picture_width} x {picture_height} px of {box.width():.1f} x {box.height():.1f} um")
