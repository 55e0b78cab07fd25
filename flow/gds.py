import os
import sys

import pya


# KLayout ends with 0 on a message passed to sys.exit, so faults exit with 1.
def fail(message):
    print(message, file=sys.stderr)
    sys.exit(1)

# INPUTS
# The LEF files and the layer map are named by their full paths, so nothing is
# looked up relative to the DEF's folder, where vias would silently go missing.
design_def = globals()["def"]
output = globals()["out"]
lef_files = globals()["lefs"].split()
cell_files = globals()["cells"].split()
layer_map = globals()["map"]
top_name = globals()["top"]

for path in [design_def, layer_map] + lef_files + cell_files:
    if not os.path.isfile(path):
        fail(f"missing input {path}")

# CELL LAYOUTS
libraries = []
for path in cell_files:
    library = pya.Layout()
    library.read(path)
    libraries.append(library)
known = {cell.name for library in libraries for cell in library.each_cell()}

# DESIGN
# Every cell comes from its GDS, never from its LEF abstract.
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
    fail(f"the DEF holds no cell {top_name}")

# CHECKS
# Each instantiated cell has a layout of its own. Each port's pin shape on a
# pin layer (datatype 2) also lies on the metal itself (datatype 0), so that the
# checks see metal under the pin, and carries its label (datatype 25).
faults = []
masters = set()
for instance in top.each_inst():
    masters.add(instance.cell.name)
for name in sorted(masters):
    cell = layout.cell(name)
    if name.startswith("VIA") or name.startswith("via"):
        continue
    if name not in known:
        faults.append(f"{name} has no cell layout")
    elif cell.bbox().empty():
        faults.append(f"{name} is empty")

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
    fail(f"{len(faults)} faults in the layout of {top_name}")

# OUTPUT
# Cells that no instance uses are left out.
keep = {top.cell_index()} | set(top.called_cells())
for cell in list(layout.each_cell()):
    if cell.cell_index() not in keep:
        layout.delete_cell(cell.cell_index())
# Without time stamps the same layout gives the same file.
save = pya.SaveLayoutOptions()
save.format = "GDS2"
save.gds2_write_timestamps = False
layout.write(output, save)
print(f"wrote {output}: {len(masters)} masters, {len(ports)} ports, {pins} pin shapes")
