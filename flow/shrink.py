import os
import sys

import pya


# KLayout ends with 0 on a message passed to sys.exit, so faults exit with 1.
def fail(message):
    print(message, file=sys.stderr)
    sys.exit(1)

# A copy of a layout picture for the run records: 800 pixels across at most,
# in 256 colours, which keeps it under 300 KB.
source = globals()["image"]
target = globals()["out"]
limit = 300 * 1024

picture = pya.QImage(source)
if picture.isNull():
    fail(f"cannot read {source}")
small = picture.scaled(800, 800, pya.Qt.KeepAspectRatio, pya.Qt.SmoothTransformation)
small = small.convertToFormat(pya.QImage.Format_Indexed8)
small.setText("Description", f"made by flow/shrink.py from {os.path.basename(source)}")
if not small.save(target, "PNG"):
    fail(f"cannot write {target}")
size = os.path.getsize(target)
if size > limit:
    os.remove(target)
    fail(f"{target} would be {size} bytes, over {limit}")
print(f"wrote {target}: {small.width()} x {small.height()}, {size} bytes")
