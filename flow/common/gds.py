import sys

import pya

# the layer map of the kit's technology, with the LEF files given here in
# place of its relative paths, which would count from the DEF's folder and
# lose the vias
technology = pya.Technology()
technology.load(tech)
options = technology.load_layout_options.dup()
config = options.lefdef_config.dup()
config.lef_files = lefs.split()
config.read_lef_with_def = False
options.lefdef_config = config

# each layer's pin shapes and its metal, by the map's names (M4.PIN, M4)
layers = {}
for line in config.layer_map.to_string().splitlines():
    name, _, target = line.partition(" : ")
    layers[name.strip()] = tuple(int(number) for number in target.strip().split("/"))
pin_layers = {layers[name]: layers[name[:-4]] for name in layers if name.endswith(".PIN") and name[:-4] in layers}

layout = pya.Layout()
layout.read(def_file, options)
top = layout.cell(design)
if top is None:
    sys.exit(f"gds: {def_file} holds no cell {design}")

# the cells read from LEF are only outlines: empty them and take their
# layout from the kit's streams, keeping the vias that the DEF made
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()
for stream in cells.split():
    layout.read(stream)

result = pya.Layout()
result.dbu = layout.dbu
block = result.create_cell(design)
block.copy_tree(top)

faults = []
for cell in result.each_cell():
    if cell.is_empty():
        faults.append(f"cell {cell.name} has no layout")
    elif cell.cell_index() != block.cell_index() and cell.parent_cells() == 0:
        faults.append(f"cell {cell.name} is placed nowhere")

# The port shapes come on the pin datatype alone, so they are drawn on the
# metal too. Else the top's wires could end on a pin that holds no metal.
copied = 0
for index in result.layer_indexes():
    info = result.get_info(index)
    if (info.layer, info.datatype) not in pin_layers:
        continue
    metal = result.layer(*pin_layers[(info.layer, info.datatype)])
    for shape in block.shapes(index).each():
        if shape.is_box() or shape.is_polygon() or shape.is_path():
            block.shapes(metal).insert(shape)
            copied += 1
print(f"gds: {copied} pin shapes drawn on their metal")

if faults:
    for fault in faults:
        print(f"gds: {fault}")
    sys.exit(1)

# no write time in the stream, so that a rebuild gives the same bytes
options = pya.SaveLayoutOptions()
options.gds2_write_timestamps = False
result.write(out, options)
print(f"gds: wrote {out}")
