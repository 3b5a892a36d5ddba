import os

import pya

build = os.environ["BUILD_DIR"]
stage = os.environ.get("IMAGE_STAGE", "3_place")

options = pya.LoadLayoutOptions()
options.lefdef_config.lef_files = [os.environ["TECH_LEF"]] + os.environ["CELL_LEFS"].split() + os.environ["MACRO_LEFS"].split()
options.lefdef_config.macro_resolution_mode = 1
layout = pya.Layout()
layout.read(f"{build}/{stage}.def", options)

view = pya.LayoutView()
view.show_layout(layout, False)
view.max_hier()

# Supply straps above M4 would hide the cells.
layers = view.begin_layers()
while not layers.at_end():
    properties = layers.current()
    name = layout.get_info(properties.layer_index()).name if properties.layer_index() >= 0 else ""
    if name[:2] in ("M5", "M6", "M7", "M8", "M9", "V4", "V5", "V6", "V7", "V8"):
        properties.visible = False
    layers.next()

view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.zoom_fit()
view.save_image(f"{build}/{stage}.png", 1200, 820)
