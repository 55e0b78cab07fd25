import os
import sys

import pya

# INPUTS
# LEF files, layer map and layouts are named by their full paths, so nothing
# is looked up relative to the DEF's folder, where vias would silently go
# missing. blocks names the GDS of each hardened block, whose top cell has the
# block's name.
design_def = globals()["def"]
output = globals()["out"]
lef_files = globals()["lefs"].split()
cell_files = globals()["cells"].split()
block_files = globals()["blocks"].split()
layer_map = globals()["map"]
top_name = globals()["top"]

for path in [design_def, layer_map] + lef_files + cell_files + block_files:
    if not os.path.isfile(path):
        sys.exit(f"missing input {path}")

# CELL LAYOUTS
libraries = []
for path in cell_files:
    library = pya.Layout()
    library.read(path)
    libraries.append(library)
kit_cells = {cell.name for library in libraries for cell in library.each_cell()}

# DESIGN
# The cells come from the kit's GDS. A block has only its abstract here, and
# its own layout replaces it below.
options = pya.LoadLayoutOptions()
config = options.lefdef_config
config.lef_files = lef_files
config.read_lef_with_def = False
config.map_file = layer_map
config.macro_resolution_mode = 2
config.macro_layouts = libraries
config.produce_cell_outlines = False
options.lefdef_config = config

layout = pya.Layout()
layout.read(design_def, options)
top = layout.cell(top_name)
if top is None:
    sys.exit(f"the DEF holds no cell {top_name}")

# BLOCKS
# Each block's layout is read into the design, and a cell of the same name
# takes the block's content. The kit's cells and the vias inside the block are
# the same as the design's, so the design keeps one cell of each name and the
# checks see one library.
faults = []
blocks = []
for path in block_files:
    source = pya.Layout()
    source.read(path)
    tops = [cell.name for cell in source.top_cells()]
    if len(tops) != 1:
        faults.append(f"{path} has {len(tops)} top cells")
        continue
    name = tops[0]
    outline = layout.cell(name).bbox() if layout.cell(name) else None
    for cell in source.each_cell():
        mine = layout.cell(cell.name)
        if mine is not None and cell.name in kit_cells and cell.bbox() != mine.bbox():
            faults.append(f"{path}: cell {cell.name} differs from the kit's")
    block_options = pya.LoadLayoutOptions()
    block_options.cell_conflict_resolution = pya.LoadLayoutOptions.OverwriteCell
    layout.read(path, block_options)
    block = layout.cell(name)
    if block is None or block.bbox().empty():
        faults.append(f"{path} gives no layout for {name}")
        continue
    blocks.append(name)
    print(f"{name}: {block.bbox()} from {os.path.basename(path)}, abstract {outline}")

# CHECKS
# Each instantiated cell has a layout of its own, no cell is there twice under
# a new name, and each port's pin shape on a pin layer (datatype 2) also lies
# on the metal itself (datatype 0), so that the checks see metal under the pin,
# and carries its label (datatype 25).
masters = {instance.cell.name for instance in top.each_inst()}
for name in sorted(masters):
    if name.startswith("VIA") or name.startswith("via"):
        continue
    cell = layout.cell(name)
    if name not in kit_cells and name not in blocks:
        faults.append(f"{name} has no cell layout")
    elif cell.bbox().empty():
        faults.append(f"{name} is empty")
for cell in layout.each_cell():
    if "$" in cell.name and cell.name.split("$")[0] in kit_cells:
        faults.append(f"{cell.name} is a second copy of a kit cell")

ports = set()
with open(design_def) as channel:
    inside = False
    for line in channel:
        words = line.split()
        if words[:1] == ["PINS"]:
            inside = True
        elif words[:2] == ["END", "PINS"]:
            break
        elif inside and words[:1] == ["-"]:
            ports.add(words[1].replace("\\", ""))

pins = 0
labels = set()
for info in layout.layer_infos():
    if info.datatype != 2:
        continue
    pin_layer = layout.layer(info)
    metal_layer = layout.layer(info.layer, 0)
    pin_region = pya.Region(top.shapes(pin_layer))
    pins += pin_region.count()
    uncovered = pin_region - pya.Region(top.begin_shapes_rec(metal_layer))
    if not uncovered.is_empty():
        top.shapes(metal_layer).insert(uncovered)
        print(f"layer {info.layer}: {uncovered.count()} pin shapes copied onto the metal")
    text_layer = layout.find_layer(info.layer, 25)
    if text_layer is not None:
        labels |= {shape.text_string.replace("\\", "") for shape in top.shapes(text_layer).each() if shape.is_text()}
if pins == 0:
    faults.append("no pin shapes in the top cell")
for name in sorted(ports - labels):
    faults.append(f"port {name} has no label")

if faults:
    print("\n".join(faults[:20]))
    sys.exit(f"{len(faults)} faults in the layout of {top_name}")

# OUTPUT
# Cells that no instance uses are left out.
keep = {top.cell_index()} | set(top.called_cells())
for cell in list(layout.each_cell()):
    if cell.cell_index() not in keep:
        layout.delete_cell(cell.cell_index())
layout.write(output)
print(f"wrote {output}: {len(masters)} masters, {len(blocks)} blocks, {len(ports)} ports, {pins} pin shapes")
