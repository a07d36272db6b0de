import os
import sys

import pya

if not os.path.isfile(gds_file):  # noqa: F821
    sys.exit(f"no file {gds_file}")  # noqa: F821

view = pya.LayoutView()
view.load_layout(gds_file, True)  # noqa: F821
view.load_layer_props(os.path.expandvars("$PDK_ROOT/sky130A/libs.tech/klayout/tech/sky130A.lyp"))
view.set_config("background-color", "#000000")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")

# met2 to met4 and the macro outlines: device layers and met1 rails of 40,000 cells and their
# fill cover everything at this scale
view.max_hier_levels = 2
shown = {(69, 20), (70, 20), (71, 20), (235, 4)}
layer = view.begin_layers()
while not layer.at_end():
    node = layer.current()
    node.visible = (node.source_layer, node.source_datatype) in shown
    layer.next()
box = view.cellview(0).layout().top_cell().dbbox().enlarged(5, 5)
width = int(globals().get("width", "2400"))
height = int(width * box.height() / box.width())
view.resize(width, height)
view.zoom_box(box)
view.save_image(png_file, width, height)  # noqa: F821
print(f"{png_file}: {width} x {height}")  # noqa: F821
