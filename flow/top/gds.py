import sys

import pya

# The top's stream: the DEF with the kit's cells and the tile's own layout.
# The SRAMs have no layout and stay empty cells, as black boxes. The kit's
# layer map lists its LEF files by relative path, so they are given here.
technology = pya.Technology()
technology.load(tech)
options = technology.load_layout_options
options.lefdef_config.lef_files = lefs.split()
options.lefdef_config.read_lef_with_def = False

layout = pya.Layout()
layout.read(def_file, options)
top = layout.cell(design)
if top is None:
    sys.exit(f"gds: {def_file} holds no cell {design}")

# cells from LEF are outlines: emptied, and filled from the streams
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()
for stream in cells.split():
    layout.read(stream)

# The tile's stream holds the kit's cells again. It is read beside them with
# its cells renamed where names meet, and the copies are then replaced by the
# kit's cells and removed, so that each cell is drawn once.
known = set(cell.name for cell in layout.each_cell())
tile_options = pya.LoadLayoutOptions()
tile_options.cell_conflict_resolution = pya.LoadLayoutOptions.RenameCell
layout.read(tile_gds, tile_options)
placed = layout.cell(tile)
copies = {}
for cell in layout.each_cell():
    if cell.name not in known and "$" in cell.name:
        base = cell.name.rsplit("$", 1)[0]
        if layout.cell(base) is not None:
            copies[cell.cell_index()] = layout.cell(base).cell_index()
drawn = None
for index, base in copies.items():
    if layout.cell(base).name == tile:
        drawn = index
if drawn is not None:
    copies.pop(drawn)
    # the tile's own cell came renamed: the placed instances take it
    for parent in list(placed.each_parent_cell()):
        for instance in layout.cell(parent).each_inst():
            if instance.cell_index == placed.cell_index():
                instance.cell_index = drawn
    layout.delete_cell(placed.cell_index())
    layout.cell(drawn).name = tile
for index, base in copies.items():
    for parent in list(layout.cell(index).each_parent_cell()):
        for instance in layout.cell(parent).each_inst():
            if instance.cell_index == index:
                instance.cell_index = base
    layout.delete_cell(index)
if layout.cell(tile).is_empty():
    sys.exit(f"gds: {tile_gds} gave the cell {tile} no layout")

# The DEF reader places the tile, whose cell it reads empty, at the DEF's
# point whatever its orientation, so a tile mirrored about x would stand
# below its place. Each instance is moved so that its outline starts at that
# point, as the DEF means.
tile_box = layout.cell(tile).bbox()
moved = 0
for instance in top.each_inst():
    if instance.cell_index != layout.cell(tile).cell_index():
        continue
    point = instance.trans.disp
    turned = pya.Trans(instance.trans.rot, instance.trans.is_mirror(), 0, 0)
    corner = turned * tile_box
    fixed = pya.Trans(instance.trans.rot, instance.trans.is_mirror(), point.x - corner.left, point.y - corner.bottom)
    if fixed != instance.trans:
        instance.trans = fixed
        moved += 1
print(f"gds: {moved} mirrored instances of {tile} set on their outline")
print(f"gds: {tile} taken from {tile_gds}, {len(copies)} copies of the kit's cells replaced")

black_boxes = [pattern for pattern in empty.split()]
result = pya.Layout()
result.dbu = layout.dbu
block = result.create_cell(design)
block.copy_tree(top)

faults = []
for cell in result.each_cell():
    if cell.is_empty():
        if not any(cell.name.startswith(prefix) for prefix in black_boxes):
            faults.append(f"cell {cell.name} has no layout")
    elif cell.cell_index() != block.cell_index() and cell.parent_cells() == 0:
        faults.append(f"cell {cell.name} is placed nowhere")

# port shapes come on the pin datatype alone, so they are drawn on the
# metal too
pin_datatype = options.lefdef_config.pins_datatype
copied = 0
for index in result.layer_indexes():
    info = result.get_info(index)
    if info.datatype != pin_datatype:
        continue
    metal = result.layer(info.layer, 0)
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
