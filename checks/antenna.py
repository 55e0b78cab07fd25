import argparse
import re
import sys
import xml.etree.ElementTree as ElementTree
from collections import defaultdict

METALS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]
VIAS = ["Via1", "Via2", "Via3", "Via4", "TopVia1", "TopVia2"]
METAL_SHORT = ["m1", "m2", "m3", "m4", "m5", "tm1", "tm2"]
VIA_SHORT = ["v1", "v2", "v3", "v4", "tv1", "tv2"]

# The deck's own names of the cumulative ratio at each step, as it writes them
# into an item's values.
RATIO_OF = {}
for index, metal in enumerate(METALS):
    name = "m1_ratio" if index == 0 else f"sum_m1_{METAL_SHORT[index]}"
    RATIO_OF[f"Ant.b_{metal}"] = name
    RATIO_OF[f"Ant.e_{metal}"] = name
for index, via in enumerate(VIAS):
    name = "sum_v1" if index == 0 else f"sum_v1_{VIA_SHORT[index]}"
    RATIO_OF[f"Ant.d_{via}"] = name
    RATIO_OF[f"Ant.f_{via}"] = name
CATEGORIES = ["Ant.a", "Ant.c"] + list(RATIO_OF) + ["Ant.g", "Ant.h", "Ant.i"]
VALUE = re.compile(r"^\[#(\w+)\]\s+float:\s+(\S+)$")


class ReportError(Exception):
    pass


# REPORT
# Every item with its category and the ratio of its category's step.
def read_report(path):
    try:
        root = ElementTree.parse(path).getroot()
    except (OSError, ElementTree.ParseError) as error:
        raise ReportError(f"{path}: unreadable: {error}")
    categories = {element.findtext("name") for element in root.iter("category")}
    missing = [name for name in CATEGORIES if name not in categories]
    if missing:
        raise ReportError(f"{path}: the run did not reach {', '.join(missing)}")
    items = []
    for item in root.iter("item"):
        category = (item.findtext("category") or "").strip().strip("'")
        if category not in categories:
            raise ReportError(f"{path}: an item of unknown category {category!r}")
        values = {}
        place = ""
        for value in item.iter("value"):
            text = (value.text or "").strip()
            match = VALUE.match(text)
            if match:
                values[match.group(1)] = float(match.group(2))
            elif text.startswith(("polygon:", "box:", "edge:", "edge-pair:")):
                place = text.split(":", 1)[1].strip()
        ratio = None
        if category in RATIO_OF:
            if RATIO_OF[category] not in values:
                raise ReportError(f"{path}: an item of {category} without its value {RATIO_OF[category]}")
            ratio = values[RATIO_OF[category]]
        items.append((category, ratio, place))
    return items


# VERDICT
# A cumulative metal ratio up to the allowance stands and is listed; one over
# it fails. Every other item fails: via ratios, which have a limit of their
# own, and the geometric rules of gate poly, contacts and diodes.
def judge(arguments):
    try:
        items = read_report(arguments.report)
    except ReportError as error:
        sys.exit(f"antenna: {error}")
    standing = [item for item in items if item[0].startswith(("Ant.b_", "Ant.e_")) and item[1] <= arguments.allowance]
    failing = [item for item in items if item not in standing]
    counts = defaultdict(lambda: [0, 0.0])
    for category, ratio, _ in items:
        counts[category][0] += 1
        if ratio is not None:
            counts[category][1] = max(counts[category][1], ratio)

    verdict = "PASS" if not failing else "FAIL"
    lines = [f"{verdict} strict antenna reading of {arguments.name}: {len(items)} items, "
             f"{len(standing)} standing up to a ratio of {arguments.allowance:g}, {len(failing)} failing",
             f"report {arguments.report}", ""]
    lines.append(f"{'rule':<20} {'items':>6} {'worst ratio':>12}")
    for category in CATEGORIES:
        number, worst = counts.get(category, [0, 0.0])
        shown = f"{worst:12.1f}" if category in RATIO_OF and number else f"{'':>12}"
        lines.append(f"{category:<20} {number:6d} {shown}")
    for title, group in (("STANDING", standing), ("FAILING", failing)):
        if group:
            lines += ["", title]
            for category, ratio, place in sorted(group, key=lambda item: -(item[1] or 0.0))[:arguments.listed]:
                lines.append(f"{category:<20} {'' if ratio is None else f'{ratio:.1f}':>8}  {place}")
            if len(group) > arguments.listed:
                lines.append(f"and {len(group) - arguments.listed} more")
    with open(arguments.out, "w") as out:
        out.write("\n".join(lines) + "\n")
    print("\n".join(lines[:1]))
    if failing:
        sys.exit(1)


# BAD INPUT
# Two inverters of the kit, each input on a long Metal1 wire of the top cell,
# at metal ratios of about 210 and 500 against the gates that they drive.
def case(arguments):
    import klayout.db as db

    layout = db.Layout()
    layout.read(arguments.cells)
    inverter = layout.cell("sg13g2_inv_1")
    if inverter is None:
        sys.exit(f"antenna: no sg13g2_inv_1 in {arguments.cells}")
    metal1 = layout.layer(8, 0)
    gate = (db.Region(inverter.begin_shapes_rec(layout.layer(5, 0))) &
            db.Region(inverter.begin_shapes_rec(layout.layer(1, 0)))).area() * layout.dbu ** 2
    pins = [shape.dbox for shape in inverter.shapes(layout.layer(8, 2)).each()]
    labels = {shape.text_string: shape.dtext.x for shape in inverter.shapes(layout.layer(8, 25)).each()}
    pin = next((box for box in pins if box.left <= labels.get("A", -1.0) <= box.right), None)
    if pin is None or gate <= 0:
        sys.exit("antenna: no gate or no input pin A in sg13g2_inv_1")
    top = layout.create_cell(arguments.top)
    for y, ratio in ((0.0, 210.0), (20.0, 500.0)):
        place = db.DVector(400.0, y)
        top.insert(db.DCellInstArray(inverter.cell_index(), db.DTrans(place)))
        length = ratio * gate / pin.height() - pin.width()
        wire = db.DBox(pin.left - length, pin.bottom, pin.right, pin.top).moved(place)
        top.shapes(metal1).insert(wire)
    options = db.SaveLayoutOptions()
    options.add_cell(top.cell_index())
    layout.write(arguments.out, options)
    print(f"antenna: {arguments.out}, gate area {gate:.4f} um2, Metal1 ratios 210 and 500")


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    judging = commands.add_parser("judge")
    judging.add_argument("--report", required=True)
    judging.add_argument("--name", required=True)
    judging.add_argument("--allowance", type=float, required=True)
    judging.add_argument("--listed", type=int, default=40)
    judging.add_argument("--out", required=True)
    making = commands.add_parser("case")
    making.add_argument("--cells", required=True)
    making.add_argument("--top", required=True)
    making.add_argument("--out", required=True)
    arguments = parser.parse_args()
    if arguments.command == "judge":
        judge(arguments)
    else:
        case(arguments)


if __name__ == "__main__":
    main()
