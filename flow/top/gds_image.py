import os
import sys

import pya


# KLayout ends with 0 on a message passed to sys.exit, so faults exit with 1.
def fail(message):
    print(message, file=sys.stderr)
    sys.exit(1)


source = globals()["gds"]
target = globals()["out"]
properties = globals()["lyp"]
width = int(globals().get("width", "2400"))

# DRAWING
# The merged GDS at full depth, so the partitions' macros and cells show. The
# top metals and their vias are left out: the supply straps would cover the
# whole die.
hidden = ("TopMetal", "TopVia", "Passiv", "dfpad", "Recog", "text", "pin", "label")

view = pya.LayoutView()
view.load_layout(source, 0)
if view.cellviews() != 1 or view.cellview(0).cell is None:
    fail(f"cannot read {source}")
view.load_layer_props(properties)
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
shown = 0
iterator = view.begin_layers()
while not iterator.at_end():
    layer = iterator.current()
    name = layer.name or ""
    visible = not any(word.lower() in name.lower() for word in hidden)
    layer.visible = visible
    shown += visible
    view.set_layer_properties(iterator, layer)
    iterator.next()
if shown == 0:
    fail(f"no layer of {properties} is drawn")
view.max_hier()
view.zoom_fit()

box = view.cellview(0).cell.dbbox()
height = max(1, round(width * box.height() / box.width()))
view.save_image(target, width, height)
if not os.path.isfile(target):
    fail(f"cannot write {target}")
print(f"wrote {target}: {width} x {height} from {os.path.basename(source)}, {shown} layers drawn")
