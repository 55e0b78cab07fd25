import argparse
import re
import sys
from pathlib import Path


class Unparsed(Exception):
    pass


# ORIENTATIONS
# Each DEF orientation as the matrix (a, b, c, d) that takes a master's point
# (x, y) to (a x + b y, c x + d y).
ORIENTATIONS = {
    "N": (1, 0, 0, 1), "W": (0, -1, 1, 0), "S": (-1, 0, 0, -1), "E": (0, 1, -1, 0),
    "FN": (-1, 0, 0, 1), "FW": (0, 1, 1, 0), "FS": (1, 0, 0, -1), "FE": (0, -1, -1, 0),
}
NAMES_OF_MATRICES = {matrix: name for name, matrix in ORIENTATIONS.items()}
JOIN_LAYERS = {"TopMetal1", "TopMetal2"}
WIRING = {"ROUTED", "FIXED", "COVER", "SHIELD"}


class Placement:
    def __init__(self, orient, x, y, width, height):
        if orient not in ORIENTATIONS:
            raise Unparsed(f"unknown orientation {orient}")
        self.matrix = ORIENTATIONS[orient]
        xs, ys = zip(*(self.turn(px, py) for px, py in ((0, 0), (width, height))))
        self.dx = x - min(xs)
        self.dy = y - min(ys)

    def turn(self, x, y):
        a, b, c, d = self.matrix
        return a * x + b * y, c * x + d * y

    def point(self, x, y):
        tx, ty = self.turn(x, y)
        return tx + self.dx, ty + self.dy

    def box(self, x0, y0, x1, y1):
        (ax, ay), (bx, by) = self.point(x0, y0), self.point(x1, y1)
        return min(ax, bx), min(ay, by), max(ax, bx), max(ay, by)

    def orient(self, inner):
        a, b, c, d = self.matrix
        e, f, g, h = ORIENTATIONS[inner]
        return NAMES_OF_MATRICES[(a * e + b * g, a * f + b * h, c * e + d * g, c * f + d * h)]

    def swaps_axes(self):
        return self.matrix[0] == 0


# LEF
# Master sizes for the placement of each cell, and the layers of the
# technology's own vias.
def read_lefs(paths, units):
    sizes = {}
    layers_of_vias = {}
    for path in paths:
        macro = None
        via = None
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if words[:1] == ["MACRO"]:
                macro = words[1]
            elif words[:1] == ["VIA"] and len(words) >= 2:
                via = words[1]
                layers_of_vias[via] = set()
            elif macro and words[:1] == ["SIZE"]:
                sizes[macro] = (round(float(words[1]) * units), round(float(words[3]) * units))
            elif via and words[:1] == ["LAYER"]:
                layers_of_vias[via].add(words[1].rstrip(";"))
            elif words[:1] == ["END"] and len(words) == 2 and words[1] in (macro, via):
                macro = None
                via = None
    return sizes, layers_of_vias


# DEF
# The header lines, and the statements of the sections that the flat view
# keeps, each as one string from its dash to its semicolon.
KEPT_SECTIONS = ("VIAS", "COMPONENTS", "PINS", "SPECIALNETS")


def read_def(path):
    layout = {"header": [], "counts": {}, **{name: [] for name in KEPT_SECTIONS}}
    section = None
    statement = []
    with open(path) as text:
        for line in text:
            words = line.split()
            if not words:
                continue
            if section is None:
                if words[0] in ("VERSION", "DIVIDERCHAR", "BUSBITCHARS", "DESIGN", "UNITS", "DIEAREA"):
                    layout["header"].append(line.rstrip())
                elif len(words) == 3 and words[2] == ";" and words[1].isdigit():
                    section = words[0]
                    layout["counts"][section] = int(words[1])
                elif words[0] not in ("ROW", "TRACKS", "GCELLGRID") and words != ["END", "DESIGN"]:
                    raise Unparsed(f"{path}: unparsed line: {line.strip()[:80]}")
                continue
            if words == ["END", section]:
                if statement:
                    raise Unparsed(f"{path}: {section} ends inside a statement")
                section = None
                continue
            if section not in KEPT_SECTIONS:
                continue
            statement.append(line.strip())
            if line.rstrip().endswith(";"):
                layout[section].append(" ".join(statement))
                statement = []
    for name in ("COMPONENTS", "SPECIALNETS"):
        if name not in layout["counts"]:
            raise Unparsed(f"{path}: no {name}")
        if len(layout[name]) != layout["counts"][name]:
            raise Unparsed(f"{path}: {name} announces {layout['counts'][name]} and holds {len(layout[name])}")
    return layout


def header_value(layout, keyword):
    for line in layout["header"]:
        if line.split()[0] == keyword:
            return line
    raise Unparsed(f"no {keyword} line")


def units_of(layout):
    return int(header_value(layout, "UNITS").split()[3])


def die_box(layout):
    values = [int(value) for value in re.findall(r"-?\d+", header_value(layout, "DIEAREA"))]
    xs, ys = values[0::2], values[1::2]
    if len(xs) != 2:
        raise Unparsed("the partition's die is not a rectangle")
    return min(xs), min(ys), max(xs), max(ys)


# COMPONENTS
COMPONENT = re.compile(r"^-\s+(\S+)\s+(\S+)\s.*?\+\s+(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)")


def component(statement):
    found = COMPONENT.match(statement)
    if not found:
        raise Unparsed(f"unplaced or unparsed component: {statement}")
    name, master, status, x, y, orient = found.groups()
    return name, master, status, int(x), int(y), orient


def pin_net(statement):
    found = re.search(r"\+\s+NET\s+(\S+)", statement)
    return found.group(1) if found else None


# VIAS
# A via of the partition takes its name with the partition's prefix. Where
# the partition is turned by a quarter, a generated via needs its rows and
# columns swapped, and a via of fixed shapes cannot follow.
def via_name(statement):
    return statement.split()[1]


def via_layers(statement):
    found = re.search(r"\+\s+LAYERS\s+(\S+)\s+\S+\s+(\S+)", statement)
    return {found.group(1), found.group(2)} if found else set()


def turned_via(statement):
    if not re.search(r"\+\s+VIARULE\b", statement) or re.search(r"\+\s+(OFFSET|ORIGIN|PATTERN)\b", statement):
        raise Unparsed(f"via {via_name(statement)} cannot be turned by a quarter")

    def swap_pairs(found):
        values = found.group(2).split()
        pairs = [values[index:index + 2][::-1] for index in range(0, len(values), 2)]
        return f"+ {found.group(1)} {' '.join(value for pair in pairs for value in pair)} "
    return re.sub(r"\+\s+(CUTSIZE|CUTSPACING|ENCLOSURE|ROWCOL)\s+((?:-?\d+\s+)+)", swap_pairs, statement + " ")


# SPECIAL NETS
# A net is its connections, its USE and its wires. Each wire is a layer, a
# width, options such as its shape, and a path of points and vias.
def tokens(statement):
    return statement.replace("(", " ( ").replace(")", " ) ").split()


def read_special_net(statement):
    words = tokens(statement)
    if words[0] != "-" or words[-1] != ";":
        raise Unparsed(f"unparsed special net: {statement[:80]}")
    net = {"name": words[1], "connections": [], "use": None, "wires": []}
    index = 2
    wire = None
    status = None

    def point(start):
        close = words.index(")", start)
        return words[start + 1:close], close + 1

    while index < len(words) - 1:
        word = words[index]
        if word == "(" and wire is None:
            values, index = point(index)
            net["connections"].append(tuple(values))
        elif word == "+" and words[index + 1] in WIRING:
            status = words[index + 1]
            index += 2
            if status == "SHIELD":
                status = f"SHIELD {words[index]}"
                index += 1
            wire = {"status": status, "layer": words[index], "width": words[index + 1], "options": [], "path": []}
            net["wires"].append(wire)
            index += 2
        elif word == "NEW" and wire is not None:
            wire = {"status": status, "layer": words[index + 1], "width": words[index + 2], "options": [], "path": []}
            net["wires"].append(wire)
            index += 3
        elif word == "+" and wire is not None and words[index + 1] in ("SHAPE", "STYLE", "MASK"):
            wire["options"].append(f"+ {words[index + 1]} {words[index + 2]}")
            index += 3
        elif word == "(" and wire is not None:
            values, index = point(index)
            previous = wire["path"][-1] if wire["path"] and wire["path"][-1][0] == "point" else None
            coordinates = [previous[1 + axis] if value == "*" and previous else value for axis, value in
                           enumerate(values[:2])]
            if "*" in coordinates or len(values) not in (2, 3):
                raise Unparsed(f"{net['name']}: unparsed point ( {' '.join(values)} )")
            wire["path"].append(("point", int(coordinates[0]), int(coordinates[1]), *values[2:]))
        elif word == "+" and words[index + 1] == "USE":
            net["use"] = words[index + 2]
            wire = None
            index += 3
        elif wire is not None and re.fullmatch(r"[A-Za-z_][\w\[\]<>.$!]*", word):
            wire["path"].append(("via", word))
            index += 1
        else:
            raise Unparsed(f"{net['name']}: unparsed special wiring at '{' '.join(words[index:index + 6])}'")
    return net


def write_wires(out, wires, placement=None, via_names=None):
    for number, wire in enumerate(wires):
        lead = f"+ {wire['status']}" if number == 0 else "NEW"
        parts = [lead, wire["layer"], wire["width"], *wire["options"]]
        for item in wire["path"]:
            if item[0] == "point":
                x, y = item[1], item[2]
                if placement:
                    x, y = placement.point(x, y)
                parts.append(f"( {x} {y}{''.join(' ' + extra for extra in item[3:])} )")
            else:
                parts.append(via_names.get(item[1], item[1]) if via_names is not None else item[1])
        out.write("      " + " ".join(parts) + "\n")


# FLAT VIEW
def flatten(arguments):
    top = read_def(arguments.top_def)
    part = read_def(arguments.part_def)
    units = units_of(top)
    if units_of(part) != units:
        raise Unparsed("the two layouts differ in their database units")
    sizes, lef_via_layers = read_lefs(arguments.lefs, units)
    design = header_value(part, "DESIGN").split()[1]
    px0, py0, px1, py1 = die_box(part)
    figures = {}

    # Partition instances
    top_components = []
    placements = {}
    for statement in top["COMPONENTS"]:
        name, master, status, x, y, orient = component(statement)
        if master == design:
            placements[name] = Placement(orient, x, y, px1 - px0, py1 - py0)
            figures[f"placed_{name}"] = f"{x},{y},{orient}"
        else:
            top_components.append(statement)
    if not placements:
        raise Unparsed(f"the top places no {design}")
    part_components = [component(statement) for statement in part["COMPONENTS"]]
    unknown = sorted({entry[1] for entry in part_components if entry[1] not in sizes})
    if unknown:
        raise Unparsed(f"no LEF size for {', '.join(unknown)}")

    # Vias
    top_vias = {via_name(statement): statement for statement in top["VIAS"]}
    part_vias = {via_name(statement): statement for statement in part["VIAS"]}
    renamed = {name: f"{design}_{name}" for name in part_vias}
    clashes = sorted(set(renamed.values()) & set(top_vias))
    if clashes:
        raise Unparsed(f"via names clash: {', '.join(clashes)}")
    turned = {name: f"{design}_{name}_turned" for name in part_vias}
    any_turned = any(placement.swaps_axes() for placement in placements.values())
    vias = list(top["VIAS"])
    for name, statement in part_vias.items():
        vias.append(statement.replace(f"- {name} ", f"- {renamed[name]} ", 1))
        if any_turned:
            vias.append(turned_via(statement.replace(f"- {name} ", f"- {turned[name]} ", 1)))

    # Special nets
    top_nets = [read_special_net(statement) for statement in top["SPECIALNETS"]]
    part_nets = {net["name"]: net for net in (read_special_net(statement) for statement in part["SPECIALNETS"])}
    missing = sorted(set(part_nets) - {net["name"] for net in top_nets})
    if missing:
        raise Unparsed(f"the partition's special nets {', '.join(missing)} are not the top's")
    lef_vias = {item[1] for net in part_nets.values() for wire in net["wires"] for item in wire["path"]
                if item[0] == "via" and item[1] not in part_vias}
    if any_turned and lef_vias:
        raise Unparsed(f"the technology's vias {', '.join(sorted(lef_vias))} cannot be turned by a quarter")

    # The top's vias between TopMetal1 and TopMetal2 that stand on a partition
    layers_of = {**{name: via_layers(statement) for name, statement in top_vias.items()}, **lef_via_layers}
    boxes = {name: placement.box(0, 0, px1 - px0, py1 - py0) for name, placement in placements.items()}
    for net in top_nets:
        joins = dict.fromkeys(placements, 0)
        for wire in net["wires"]:
            point = None
            for item in wire["path"]:
                if item[0] == "point":
                    point = item[1:3]
                elif point and JOIN_LAYERS <= layers_of.get(item[1], set()):
                    for name, (bx0, by0, bx1, by1) in boxes.items():
                        if bx0 <= point[0] <= bx1 and by0 <= point[1] <= by1:
                            joins[name] += 1
        for name, count in joins.items():
            figures[f"joins_{name}_{net['name']}"] = count

    # Writing
    out_path = Path(arguments.out)
    out_path.parent.mkdir(parents=True, exist_ok=True)
    component_count = len(top_components) + len(placements) * len(part_components)
    with open(out_path, "w") as out:
        for line in top["header"]:
            out.write(line + "\n")
        out.write(f"VIAS {len(vias)} ;\n")
        for statement in vias:
            out.write(f"    {statement}\n")
        out.write("END VIAS\n")

        out.write(f"COMPONENTS {component_count} ;\n")
        for statement in top_components:
            out.write(f"    {statement}\n")
        for instance, placement in placements.items():
            for name, master, status, x, y, orient in part_components:
                width, height = sizes[master]
                if orient in ("W", "E", "FW", "FE"):
                    width, height = height, width
                lx, ly, _, _ = placement.box(x - px0, y - py0, x - px0 + width, y - py0 + height)
                out.write(f"    - {instance}/{name} {master} + {status} ( {lx} {ly} ) {placement.orient(orient)} ;\n")
        out.write("END COMPONENTS\n")

        supply_names = {net["name"] for net in top_nets}
        pins = [statement for statement in top["PINS"] if pin_net(statement) in supply_names]
        out.write(f"PINS {len(pins)} ;\n")
        for statement in pins:
            out.write(f"    {statement}\n")
        out.write("END PINS\n")

        out.write(f"SPECIALNETS {len(top_nets)} ;\n")
        wire_count = 0
        for net in top_nets:
            inner = part_nets.get(net["name"])
            connections = [entry for entry in dict.fromkeys(net["connections"] + (inner["connections"] if inner else []))
                           if entry[0] not in placements]
            out.write(f"    - {net['name']} {' '.join('( ' + ' '.join(entry) + ' )' for entry in connections)}"
                      f"{' + USE ' + net['use'] if net['use'] else ''}\n")
            write_wires(out, net["wires"])
            wire_count += len(net["wires"])
            for placement in (placements.values() if inner else ()):
                names = turned if placement.swaps_axes() else renamed
                write_wires(out, inner["wires"], placement, names)
                wire_count += len(inner["wires"])
            out.write("    ;\n")
        out.write("END SPECIALNETS\nEND DESIGN\n")

    figures.update({"design": header_value(top, "DESIGN").split()[1], "partition": design,
                    "top_components": top["counts"]["COMPONENTS"], "partitions": len(placements),
                    "partition_components": part["counts"]["COMPONENTS"], "components": component_count,
                    "supply_pins": len(pins), "special_wires": wire_count,
                    "vias_top": len(top_vias), "vias_partition": len(part_vias)})
    Path(arguments.figures).write_text("".join(f"{name} {value}\n" for name, value in figures.items()))
    print("".join(f"{name} {value}\n" for name, value in figures.items()), end="")
    return 0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top-def", required=True)
    parser.add_argument("--part-def", required=True)
    parser.add_argument("--lefs", nargs="+", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--figures", required=True)
    arguments = parser.parse_args()
    try:
        return flatten(arguments)
    except (Unparsed, OSError, ValueError, KeyError) as error:
        print(f"cannot write the flat layout: {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
