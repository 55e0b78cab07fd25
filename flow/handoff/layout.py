import collections
import os
import re
import sys

import pya

# INPUTS
# The GDS of a level, the DEF that it was streamed from, its top cell's name,
# and for each hardened block inside it the block's name and DEF.
gds_file = globals()["gds"]
def_file = globals()["def"]
top_name = globals()["top"]
block_defs = dict(pair.split("=", 1) for pair in globals().get("blocks", "").split())
report_file = globals()["report"]

for path in [gds_file, def_file] + list(block_defs.values()):
    if not os.path.isfile(path):
        print(f"missing input {path}")
        sys.exit(1)

# A cell without any of the kit's front-end layers, Activ, GatPoly and Cont,
# in its hierarchy is an abstract, not a layout.
FRONT_END = [(1, 0), (5, 0), (6, 0)]


# The components of a DEF by master, and the names of its vias.
def def_masters(path):
    masters = collections.Counter()
    vias = set()
    section = None
    pending = ""
    with open(path) as channel:
        for line in channel:
            words = line.split()
            if not words:
                continue
            if words[0] in ("COMPONENTS", "VIAS") and section is None:
                section = words[0]
                continue
            if words[:2] == ["END", "COMPONENTS"] or words[:2] == ["END", "VIAS"]:
                section = None
                continue
            if section == "COMPONENTS":
                pending += " " + line.strip()
                if pending.rstrip().endswith(";"):
                    fields = pending.split()
                    if fields[0] == "-":
                        masters[fields[2]] += 1
                    pending = ""
            elif section == "VIAS" and words[0] == "-":
                vias.add(words[1])
            elif words[0] == "NETS":
                break
    return masters, vias


def has_front_end(layout, cell, layers):
    return any(not cell.begin_shapes_rec(layer).at_end() for layer in layers)


layout = pya.Layout()
layout.read(gds_file)
front_end = [layout.find_layer(number, datatype) for number, datatype in FRONT_END]
front_end = [layer for layer in front_end if layer is not None]
faults = []
lines = []

tops = [cell.name for cell in layout.top_cells()]
if tops != [top_name]:
    faults.append(f"top cells {tops}, not {top_name} alone")


# Each cell of the DEF is placed in the GDS as often as the DEF places it, and
# its layout is there, not empty and with front-end layers. Vias of the DEF
# are cells of their own, and nothing else may stand in the cell.
def check_cell(name, path):
    cell = layout.cell(name)
    if cell is None:
        faults.append(f"no cell {name}")
        return
    if cell.bbox().empty():
        faults.append(f"{name} is empty")
        return
    wanted, vias = def_masters(path)
    if not wanted:
        faults.append(f"{path} holds no components")
    found = collections.Counter()
    for instance in cell.each_inst():
        found[instance.cell.name] += instance.size()
    for master, count in sorted(wanted.items()):
        child = layout.cell(master)
        if child is None:
            faults.append(f"{name}: no cell {master} for {count} instances")
        elif found[master] != count:
            faults.append(f"{name}: {found[master]} instances of {master}, the DEF has {count}")
        elif child.bbox().empty():
            faults.append(f"{name}: {master} is empty")
        elif not has_front_end(layout, child, front_end):
            faults.append(f"{name}: {master} has no front-end layers, an abstract")
    for master in sorted(set(found) - set(wanted)):
        if master not in vias and not re.match(r"(?i)via", master):
            faults.append(f"{name}: {found[master]} instances of {master}, which the DEF does not place")
    placed = sum(wanted.values())
    lines.append(f"{name}: {placed} instances of {len(wanted)} masters as in {os.path.basename(path)}, "
                 f"{sum(count for master, count in found.items() if master not in wanted)} vias")


check_cell(top_name, def_file)
for name, path in sorted(block_defs.items()):
    check_cell(name, path)

with open(report_file, "w") as report:
    title = f"{top_name} GDS against its DEF" + "".join(f" and {name}'s" for name in sorted(block_defs))
    if faults:
        report.write(f"FAIL {title}: {len(faults)} faults\n")
    else:
        report.write(f"PASS {title}\n")
    report.write("how: each DEF's instances by master against the cell's instances in the GDS, "
                 "every master a cell with front-end layers\n")
    report.write("\n".join(lines + [f"fault: {fault}" for fault in faults]) + "\n")
print("\n".join(lines + [f"fault: {fault}" for fault in faults[:20]]))
