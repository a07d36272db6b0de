import os
import sys

import pya

metals = {"li1": 67, "met1": 68, "met2": 69, "met3": 70, "met4": 71, "met5": 72}
cuts = {"mcon": (67, 44), "via": (68, 44), "via2": (69, 44), "via3": (70, 44), "via4": (71, 44)}

lines = []
for name, layer in metals.items():
    lines += [f"{name}.drawing : {layer}/20", f"{name}.pin : {layer}/16", f"{name}.label : {layer}/5"]
for name, (layer, datatype) in cuts.items():
    lines.append(f"{name}.drawing : {layer}/{datatype}")
lines.append("OUTLINE : 235/4")

options = pya.LoadLayoutOptions()
config = options.lefdef_config
# the reader takes relative paths from the DEF's folder
lef_paths = [os.path.abspath(path) for path in lefs.split()]  # noqa: F821
for path in lef_paths + gds_files.split():  # noqa: F821
    if not os.path.isfile(path):
        sys.exit(f"no file {path}")
config.lef_files = lef_paths
config.read_lef_with_def = False
config.layer_map = pya.LayerMap.from_string("\n".join(lines))
config.create_other_layers = False
config.produce_routing = True
config.routing_suffix = ".drawing"
config.special_routing_suffix = ".drawing"
config.produce_via_geometry = True
config.via_geometry_suffix = ".drawing"
config.produce_pins = True
config.pins_suffix = ".pin"
config.produce_labels = True
config.labels_suffix = ".label"
config.produce_lef_pins = False
config.produce_obstructions = False
config.produce_blockages = False
config.produce_cell_outlines = True
config.cell_outline_layer = "OUTLINE"
config.produce_placement_blockages = False
config.produce_regions = False

layout = pya.Layout()
layout.read(def_file, options)  # noqa: F821
top = layout.cell(top_name)  # noqa: F821
if top is None:
    sys.exit(f"no cell {top_name} in {def_file}")  # noqa: F821

# cell views from the kit's streams; the vias that the reader made stay
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA"):
        cell.clear()
for stream in gds_files.split():  # noqa: F821
    layout.read(stream)

result = pya.Layout()
result.dbu = layout.dbu
result_top = result.create_cell(top_name)  # noqa: F821
result_top.copy_tree(top)

errors = 0
for cell in result.each_cell():
    if cell.is_empty() and not cell.name.startswith("VIA"):
        print(f"error: cell {cell.name} has no layout")
        errors += 1
    if cell.name != top_name and cell.parent_cells() == 0:  # noqa: F821
        print(f"error: orphan cell {cell.name}")
        errors += 1

# pins drawn as metal too, so that the decks see them as wires
for name, layer in metals.items():
    pin = result.find_layer(layer, 16)
    if pin is None:
        continue
    result_top.shapes(result.layer(layer, 20)).insert(pya.Region(result_top.shapes(pin)))

result.write(out_file)  # noqa: F821
print(f"{out_file}: {sum(1 for _ in result.each_cell())} cells, {result_top.child_instances()} instances in {top_name}")  # noqa: F821
if errors:
    sys.exit(1)
