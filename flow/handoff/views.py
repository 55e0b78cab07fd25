import argparse
import collections
import hashlib
import re
import sys
import tomllib
from pathlib import Path


class Unreadable(Exception):
    pass


def read_text(path):
    path = Path(path)
    if not path.is_file():
        raise Unreadable(f"{path} is missing")
    return path.read_text()


# A check's report holds its verdict and title, how it checked, then its lines.
def write_report(path, title, how, lines, faults):
    verdict = f"FAIL {title}: {len(faults)} faults" if faults else f"PASS {title}"
    body = [verdict, f"how: {how}"] + lines + [f"fault: {fault}" for fault in faults]
    Path(path).write_text("\n".join(body) + "\n")
    print("\n".join([verdict] + [f"fault: {fault}" for fault in faults[:30]]))


def plain(name):
    return name.replace("\\", "")


# DEF
class Def:
    def __init__(self, path, nets=False):
        self.path = path
        self.units = 1000.0
        self.die = []
        self.pins = {}
        self.components = {}
        self.connections = {}
        self.layers = collections.defaultdict(set)
        self.read(nets)

    def read(self, nets):
        section = None
        statement = []
        net = None
        special = None
        with open(self.path) as channel:
            for line in channel:
                words = line.split()
                if not words:
                    continue
                if section is None:
                    if words[0] == "UNITS":
                        self.units = float(words[3])
                    elif words[0] == "DIEAREA":
                        values = [int(value) for value in re.findall(r"-?\d+", line)]
                        self.die = list(zip(values[0::2], values[1::2]))
                    elif words[0] in ("COMPONENTS", "PINS", "NETS", "SPECIALNETS"):
                        section = words[0]
                        if section == "NETS" and not nets:
                            break
                    continue
                if words[:2] == ["END", section]:
                    if statement:
                        self.statement(section, statement)
                    section = None
                    statement = []
                    continue
                if section == "NETS":
                    if words[0] == "-":
                        net = plain(words[1])
                        self.connections[net] = []
                        special = False
                    # The pins come first, and the first + ends them.
                    if special is False:
                        head = "" if words[0] in ("+", "NEW") else line.split(" + ")[0]
                        for instance, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head):
                            self.connections[net].append((plain(instance), plain(pin)))
                        if words[0] in ("+", "NEW") or " + " in line or line.rstrip().endswith(";"):
                            special = True
                    if special:
                        for layer in re.findall(r"(?:ROUTED|NEW|FIXED|COVER)\s+(\S+)", line):
                            self.layers[layer].add(net)
                    continue
                if section == "SPECIALNETS":
                    if words[0] == "-":
                        net = plain(words[1])
                    for layer in re.findall(r"(?:ROUTED|NEW|FIXED|COVER)\s+(\S+)", line):
                        self.layers[layer].add(net)
                    continue
                if words[0] == "-" and statement:
                    self.statement(section, statement)
                    statement = []
                statement.extend(words)
        if not self.die:
            raise Unreadable(f"{self.path}: no DIEAREA")

    def statement(self, section, words):
        if section == "COMPONENTS":
            self.components[plain(words[1])] = words[2]
        elif section == "PINS":
            self.pin(words)

    # A pin's shapes in microns on the die, from its shapes around its place.
    def pin(self, words):
        name = plain(words[1])
        entry = {"net": None, "direction": None, "use": "SIGNAL", "shapes": [], "special": False}
        ports = []
        index = 2
        while index < len(words):
            word = words[index]
            if word == "+" and index + 1 < len(words):
                key = words[index + 1]
                if key == "NET":
                    entry["net"] = plain(words[index + 2])
                elif key == "DIRECTION":
                    entry["direction"] = words[index + 2]
                elif key == "USE":
                    entry["use"] = words[index + 2]
                elif key == "SPECIAL":
                    entry["special"] = True
                elif key == "PORT":
                    ports.append({"rects": [], "place": None})
                elif key == "LAYER":
                    numbers = [int(value) for value in words[index + 3:index + 11] if re.fullmatch(r"-?\d+", value)]
                    if not ports:
                        ports.append({"rects": [], "place": None})
                    ports[-1]["rects"].append((words[index + 2], numbers[:4]))
                elif key == "POLYGON":
                    raise Unreadable(f"{self.path}: pin {name} has a polygon")
                elif key in ("PLACED", "FIXED", "COVER"):
                    if not ports:
                        ports.append({"rects": [], "place": None})
                    ports[-1]["place"] = (int(words[index + 3]), int(words[index + 4]), words[index + 6])
            index += 1
        for port in ports:
            if port["place"] is None:
                raise Unreadable(f"{self.path}: pin {name} is not placed")
            x, y, orient = port["place"]
            for layer, (x1, y1, x2, y2) in port["rects"]:
                corners = [orient_point(orient, x1, y1), orient_point(orient, x2, y2)]
                xs = [x + point[0] for point in corners]
                ys = [y + point[1] for point in corners]
                entry["shapes"].append((layer, self.box(min(xs), min(ys), max(xs), max(ys))))
        self.pins[name] = entry

    def box(self, *values):
        return tuple(round(value / self.units, 3) for value in values)

    def outline(self):
        return [(x / self.units, y / self.units) for x, y in self.die]


def orient_point(orient, x, y):
    table = {"N": (x, y), "S": (-x, -y), "W": (-y, x), "E": (y, -x),
             "FN": (-x, y), "FS": (x, -y), "FW": (y, x), "FE": (-y, -x)}
    if orient not in table:
        raise Unreadable(f"unknown orientation {orient}")
    return table[orient]


def polygon_points(points):
    if len(points) == 2:
        (x1, y1), (x2, y2) = points
        return [(x1, y1), (x2, y1), (x2, y2), (x1, y2)]
    return points


def inside_polygon(x, y, points):
    inside = False
    for index in range(len(points)):
        ax, ay = points[index]
        bx, by = points[(index + 1) % len(points)]
        if (ay > y) != (by > y) and x < ax + (y - ay) * (bx - ax) / (by - ay):
            inside = not inside
    return inside


# The cells of the grid that the edges of the outline and of the rectangles
# make, counted where the outline holds one that no rectangle covers and where
# a rectangle covers one outside the outline.
def cover_faults(rects, points):
    xs = sorted({x for x, _ in points} | {r[0] for r in rects} | {r[2] for r in rects})
    ys = sorted({y for _, y in points} | {r[1] for r in rects} | {r[3] for r in rects})
    open_cells = 0
    outside_cells = 0
    for x0, x1 in zip(xs, xs[1:]):
        for y0, y1 in zip(ys, ys[1:]):
            cx = (x0 + x1) / 2
            cy = (y0 + y1) / 2
            covered = any(r[0] <= cx <= r[2] and r[1] <= cy <= r[3] for r in rects)
            inside = inside_polygon(cx, cy, points)
            if inside and not covered:
                open_cells += 1
            elif covered and not inside:
                outside_cells += 1
    return open_cells, outside_cells


# LEF
def read_lef(path):
    macros = {}
    macro = None
    pin = None
    layer = None
    section = None
    for line in read_text(path).splitlines():
        words = line.replace(";", " ; ").split()
        if not words:
            continue
        key = words[0]
        if key == "MACRO":
            macro = {"name": words[1], "size": None, "pins": {}, "obstructions": collections.defaultdict(list)}
            macros[words[1]] = macro
            section = "macro"
        elif macro is None:
            continue
        elif key == "SIZE":
            macro["size"] = (float(words[1]), float(words[3]))
        elif key == "PIN":
            pin = {"direction": None, "use": "SIGNAL", "shapes": []}
            macro["pins"][words[1]] = pin
            section = "pin"
        elif key == "OBS":
            section = "obs"
        elif key == "DIRECTION" and section == "pin":
            pin["direction"] = words[1]
        elif key == "USE" and section == "pin":
            pin["use"] = words[1]
        elif key == "LAYER":
            layer = words[1]
        elif key == "RECT":
            values = [float(value) for value in words[1:5]]
            box = (round(min(values[0], values[2]), 3), round(min(values[1], values[3]), 3),
                   round(max(values[0], values[2]), 3), round(max(values[1], values[3]), 3))
            if section == "pin":
                pin["shapes"].append((layer, box))
            elif section == "obs":
                macro["obstructions"][layer].append(box)
        elif key == "POLYGON":
            raise Unreadable(f"{path}: a polygon in {macro['name']}")
        elif key == "END" and len(words) > 1 and words[1] == macro["name"]:
            macro = None
    return macros


def read_taps(path):
    sources = tomllib.loads(read_text(path))["power"]["sources"]
    return {net: [(layer, float(x), float(y)) for layer, x, y in points] for net, points in sources.items()}


def lef_check(arguments):
    faults = []
    lines = []
    design = arguments.design
    layout = Def(arguments.def_file, nets=True)
    macros = read_lef(arguments.lef)
    if design not in macros:
        raise Unreadable(f"{arguments.lef} has no macro {design}")
    macro = macros[design]
    points = polygon_points(layout.outline())
    xs = [x for x, _ in points]
    ys = [y for _, y in points]
    if min(xs) != 0 or min(ys) != 0:
        faults.append(f"the die starts at {min(xs)} {min(ys)}, not at the origin")
    size = (round(max(xs) - min(xs), 3), round(max(ys) - min(ys), 3))
    if macro["size"] != size:
        faults.append(f"size {macro['size']} differs from the die's {size}")

    # SIGNAL PINS
    # The same names, directions, layers and boxes as the DEF's.
    signal = {name: pin for name, pin in layout.pins.items() if pin["use"] not in ("POWER", "GROUND")}
    supply = {name: pin for name, pin in layout.pins.items() if pin["use"] in ("POWER", "GROUND")}
    compared = 0
    for name, pin in sorted(signal.items()):
        mine = macro["pins"].get(name)
        if mine is None:
            faults.append(f"pin {name} is missing")
            continue
        if mine["direction"] != pin["direction"]:
            faults.append(f"pin {name} is {mine['direction']}, the DEF's is {pin['direction']}")
        if sorted(mine["shapes"]) != sorted(pin["shapes"]):
            faults.append(f"pin {name}: {sorted(mine['shapes'])} against the DEF's {sorted(pin['shapes'])}")
        compared += 1
    for name in sorted(set(macro["pins"]) - set(layout.pins)):
        faults.append(f"pin {name} is not a port of the DEF")
    lines.append(f"{compared} signal pins against the DEF's pins: name, direction, layer and box")

    # SUPPLY PINS
    # The DEF's pin shapes, or one square on each tap of the list,
    # centred on it and within the net's pin shapes in the DEF.
    taps = read_taps(arguments.taps) if arguments.taps else None
    supply_layers = set()
    for name, pin in sorted(supply.items()):
        mine = macro["pins"].get(name)
        if mine is None:
            faults.append(f"supply pin {name} is missing")
            continue
        if mine["use"] != pin["use"]:
            faults.append(f"supply pin {name} is {mine['use']}, the DEF's is {pin['use']}")
        supply_layers |= {layer for layer, _ in mine["shapes"]}
        if taps is None:
            if sorted(mine["shapes"]) != sorted(pin["shapes"]):
                faults.append(f"supply pin {name}: {len(mine['shapes'])} shapes differ from the DEF's {len(pin['shapes'])}")
            lines.append(f"{name}: {len(mine['shapes'])} shapes as in the DEF")
            continue
        wanted = taps.get(name, [])
        if not wanted:
            faults.append(f"the tap list has no taps of {name}")
        if len(mine["shapes"]) != len(wanted):
            faults.append(f"supply pin {name} has {len(mine['shapes'])} shapes for {len(wanted)} taps")
        for layer, x, y in wanted:
            found = [box for shape_layer, box in mine["shapes"] if shape_layer == layer
                     and abs((box[0] + box[2]) / 2 - x) <= 0.005 and abs((box[1] + box[3]) / 2 - y) <= 0.005]
            if len(found) != 1:
                faults.append(f"the tap of {name} at {x} {y} on {layer} has {len(found)} pin shapes")
                continue
            box = found[0]
            if abs((box[2] - box[0]) - (box[3] - box[1])) > 0.005:
                faults.append(f"the pin of {name} at {x} {y} is not square: {box}")
            if not any(shape_layer == layer and strap[0] <= box[0] and strap[1] <= box[1]
                       and box[2] <= strap[2] and box[3] <= strap[3] for shape_layer, strap in pin["shapes"]):
                faults.append(f"the pin of {name} at {x} {y} lies on no {layer} strap of {name} in the DEF")
        lines.append(f"{name}: {len(mine['shapes'])} squares on its {len(wanted)} taps, each on a strap of the DEF")
    for name in sorted(set(taps or {}) - set(supply)):
        faults.append(f"the tap list names {name}, which is no supply pin of the DEF")

    # OBSTRUCTIONS
    # Each layer that holds wires in the DEF, but for the layers
    # of the supply pins when these are the net's only wires there, is blocked
    # over the whole outline and nowhere outside it. A die that is no
    # rectangle also gives its outline on OVERLAP.
    needed = set()
    for layer, nets in layout.layers.items():
        if layer in supply_layers and nets <= set(supply):
            if taps is not None:
                needed.add(layer)
            continue
        needed.add(layer)
    if len(points) > 4:
        needed.add("OVERLAP")
    for layer in sorted(needed | set(macro["obstructions"])):
        rects = macro["obstructions"].get(layer, [])
        if layer not in needed:
            faults.append(f"{layer} is blocked, but holds no wires in the DEF")
            continue
        if not rects and layer == "OVERLAP":
            faults.append("the die is no rectangle and OVERLAP gives no outline")
            continue
        if not rects:
            faults.append(f"{layer} holds wires in the DEF and is not blocked")
            continue
        open_cells, outside_cells = cover_faults(rects, points)
        if open_cells:
            faults.append(f"the obstruction on {layer} leaves {open_cells} parts of the outline open")
        if outside_cells:
            faults.append(f"the obstruction on {layer} covers {outside_cells} parts outside the outline")
    lines.append(f"blocked over the outline of {len(points)} corners: {' '.join(sorted(needed))}")
    title = f"{design} abstract {Path(arguments.lef).name} against {Path(arguments.def_file).name}"
    how = "pins by name, direction, layer and box against the DEF's pins, supply pins against " + \
          ("the tap list" if taps else "the DEF's supply pins") + ", obstructions against the outline and the layers in use"
    write_report(arguments.out, title, how, lines, faults)
    return 0


# LIBERTY
CORNER_VOLTS = {"slow": 1.08, "typ": 1.20, "fast": 1.32}


def liberty_pins(text):
    pins = {}
    for match in re.finditer(r'pin\("([^"]+)"\)\s*\{\s*direction\s*:\s*(\w+)', text):
        pins[match.group(1)] = match.group(2)
    return pins


def liberty_check(arguments):
    faults = []
    lines = []
    text = read_text(arguments.lib)
    design = arguments.design
    name = f"{design}_{arguments.corner}"
    if not re.search(rf"library \({name}\)", text):
        faults.append(f"the library is not named {name}")
    if not re.search(rf"cell \(\"?{design}\"?\)", text):
        faults.append(f"no cell {design}")
    voltage = re.search(r"nom_voltage : ([0-9.]+)", text)
    if not voltage or abs(float(voltage.group(1)) - CORNER_VOLTS[arguments.corner]) > 1e-6:
        faults.append(f"the library is not at the {arguments.corner} corner's {CORNER_VOLTS[arguments.corner]} V")
    pins = liberty_pins(text)
    layout = Def(arguments.def_file)
    directions = {"INPUT": "input", "OUTPUT": "output", "INOUT": "inout"}
    ports = {name: pin for name, pin in layout.pins.items() if pin["use"] not in ("POWER", "GROUND")}
    for port, pin in sorted(ports.items()):
        if port not in pins:
            faults.append(f"port {port} is no pin of the model")
        elif pins[port] != directions.get(pin["direction"]):
            faults.append(f"pin {port} is {pins[port]}, the port is {pin['direction']}")
    for extra in sorted(set(pins) - set(ports)):
        faults.append(f"pin {extra} is no port of the DEF")
    kinds = collections.Counter(re.findall(r"timing_type : (\w+)", text))
    lines.append(f"{len(pins)} pins against {len(ports)} ports of the DEF")
    lines.append("arcs: " + ", ".join(f"{kind} {count}" for kind, count in sorted(kinds.items())))
    write_report(arguments.out, f"{Path(arguments.lib).name} against {Path(arguments.def_file).name}",
                 "library name, corner voltage and every port of the DEF as a pin of its direction", lines, faults)
    return 0


# VERILOG NETLISTS
TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*(?:\[\d+(?::\d+)?\])?|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|\S")


class Netlist:
    def __init__(self, path):
        self.path = path
        self.modules = {}
        text = re.sub(r"//[^\n]*|/\*.*?\*/", " ", read_text(path), flags=re.S)
        for match in re.finditer(r"\bmodule\s+(\S+?)\s*\((.*?)\bendmodule\b", text, flags=re.S):
            self.modules[match.group(1)] = self.module(match.group(2))
        if not self.modules:
            raise Unreadable(f"{path}: no module")

    def module(self, body):
        module = {"ports": {}, "wires": {}, "instances": {}, "assigns": []}
        statements = body.split(";")
        for statement in statements[1:]:
            tokens = TOKEN.findall(statement)
            if not tokens:
                continue
            head = tokens[0]
            if head in ("input", "output", "inout", "wire"):
                width = None
                names = tokens[1:]
                if names and names[0] == "[":
                    close = names.index("]")
                    values = "".join(names[1:close]).split(":")
                    width = (int(values[0]), int(values[1]))
                    names = names[close + 1:]
                for name in [token for token in names if token != ","]:
                    target = module["ports"] if head != "wire" else module["wires"]
                    target[plain(name).strip()] = (head, width)
            elif head == "assign":
                module["assigns"].append(tokens[1:])
            elif head in ("endmodule", "module"):
                continue
            else:
                if len(tokens) < 3 or tokens[2] != "(":
                    raise Unreadable(f"{self.path}: unparsed statement: {statement.strip()[:80]}")
                module["instances"][plain(tokens[1])] = (head, self.connections(tokens[3:-1]))
        return module

    def connections(self, tokens):
        found = {}
        index = 0
        while index < len(tokens):
            if tokens[index] == "." and index + 2 < len(tokens):
                pin = tokens[index + 1]
                depth = 0
                values = []
                index += 2
                while index < len(tokens):
                    token = tokens[index]
                    if token == "(":
                        depth += 1
                        if depth == 1:
                            index += 1
                            continue
                    elif token == ")":
                        depth -= 1
                        if depth == 0:
                            break
                    values.append(token)
                    index += 1
                found[pin] = [plain(value) for value in values if value not in ("{", "}", ",")]
            index += 1
        return found

    def bits(self, module_name, port):
        module = self.modules.get(module_name)
        if module is None or port not in module["ports"]:
            return None
        width = module["ports"][port][1]
        if width is None:
            return [port]
        high, low = width
        step = -1 if high >= low else 1
        return [f"{port}[{bit}]" for bit in range(high, low + step, step)]


def expand_bus(name, module):
    entry = module["wires"].get(name) or module["ports"].get(name)
    if entry and entry[1]:
        high, low = entry[1]
        step = -1 if high >= low else 1
        return [f"{name}[{bit}]" for bit in range(high, low + step, step)]
    return [name]


# Every pin of every instance joined to a net, by net, for one module.
def netlist_nets(netlist, module_name, library_pins):
    module = netlist.modules[module_name]
    nets = collections.defaultdict(set)
    constants = 0
    for instance, (master, connections) in module["instances"].items():
        for pin, values in connections.items():
            values = [bit for value in values for bit in expand_bus(value, module)]
            bits = netlist.bits(master, pin) or library_pins.get((master, pin)) or [pin]
            if len(values) == 1 and len(bits) > 1:
                raise Unreadable(f"{netlist.path}: {instance}.{pin} joins {len(bits)} bits to one net")
            if values and len(values) != len(bits):
                raise Unreadable(f"{netlist.path}: {instance}.{pin} has {len(values)} nets for {len(bits)} bits")
            for bit, value in zip(bits, values):
                if re.fullmatch(r"\d+'[bBhHdD].*", value):
                    constants += 1
                else:
                    nets[value].add((instance, bit))
    for name, (direction, width) in module["ports"].items():
        for bit in expand_bus(name, module):
            nets[bit].add(("PIN", bit))
    return nets, constants


# The kit's LEF pins by cell, for the masters that have no signal pin and so
# no place in a netlist.
def lef_signal_pins(paths):
    pins = {}
    for path in paths:
        for name, macro in read_lef(path).items():
            pins[name] = [pin for pin, entry in macro["pins"].items() if entry["use"] not in ("POWER", "GROUND")]
    return pins


# The bits of each bus pin of the kit's cells and of the blocks, highest first.
def bus_bits(signal_pins, blocks):
    found = {}
    for master, pins in signal_pins.items():
        buses = collections.defaultdict(list)
        for pin in pins:
            match = re.fullmatch(r"(.+)\[(\d+)\]", pin)
            if match:
                buses[match.group(1)].append(int(match.group(2)))
        for base, bits in buses.items():
            found[(master, base)] = [f"{base}[{bit}]" for bit in sorted(bits, reverse=True)]
    if blocks:
        for name, block in blocks.modules.items():
            for port in block["ports"]:
                found[(name, port)] = blocks.bits(name, port)
    return found


def netlist_check(arguments):
    faults = []
    lines = []
    netlist = Netlist(arguments.netlist)
    design = arguments.design
    if design not in netlist.modules:
        raise Unreadable(f"{arguments.netlist} has no module {design}")
    module = netlist.modules[design]
    layout = Def(arguments.def_file, nets=True)
    signal_pins = lef_signal_pins(arguments.lefs)
    blocks = Netlist(arguments.blocks) if arguments.blocks else None

    # Instances and masters
    instances = module["instances"]
    masters = collections.Counter(master for master, _ in instances.values())
    for name, (master, _) in instances.items():
        if name not in layout.components:
            faults.append(f"instance {name} is not in the DEF")
        elif layout.components[name] != master:
            faults.append(f"instance {name} is {master}, the DEF's is {layout.components[name]}")
    left_out = collections.Counter(master for name, master in layout.components.items() if name not in instances)
    for master, count in sorted(left_out.items()):
        if master not in signal_pins:
            faults.append(f"{count} instances of {master}, which no LEF defines, are not in the netlist")
        elif signal_pins[master]:
            faults.append(f"{count} instances of {master}, which has signal pins, are not in the netlist")
    lines.append(f"{len(instances)} instances of {len(masters)} masters, all in the DEF with the same master")
    lines.append("left out as cells without signal pins: " +
                 (", ".join(f"{master} {count}" for master, count in sorted(left_out.items())) or "none"))
    if module["assigns"]:
        faults.append(f"{len(module['assigns'])} assign statements, which the check does not follow")

    # CONNECTIONS
    # The pins that each net joins, against the DEF's nets.
    nets, constants = netlist_nets(netlist, design, bus_bits(signal_pins, blocks))
    def_nets = {name: set(pins) for name, pins in layout.connections.items()}
    supplies = {name for name, pin in layout.pins.items() if pin["use"] in ("POWER", "GROUND")}
    compared = 0
    for name, pins in sorted(def_nets.items()):
        if name in supplies:
            continue
        wanted = {(instance, pin) for instance, pin in pins if instance == "PIN" or instance in instances}
        if name not in nets:
            if len(wanted) > 0:
                faults.append(f"net {name} of the DEF is not in the netlist")
            continue
        if nets[name] != wanted:
            missing = sorted(wanted - nets[name])[:3]
            extra = sorted(nets[name] - wanted)[:3]
            faults.append(f"net {name} differs: the DEF adds {missing}, the netlist adds {extra}")
        compared += 1
    joined = {name for name, pins in nets.items() if any(instance != "PIN" for instance, _ in pins)}
    for name in sorted(joined - set(def_nets))[:20]:
        faults.append(f"net {name} of the netlist is not in the DEF")
    lines.append(f"{compared} nets compared pin by pin with the DEF's; {constants} pins tied to constants")
    write_report(arguments.out, f"{Path(arguments.netlist).name} against {Path(arguments.def_file).name}",
                 "every instance and master, and every net's pins, against the DEF", lines, faults)
    return 0


# FLAT NETLIST
def flat_check(arguments):
    faults = []
    lines = []
    flat = Netlist(arguments.flat)
    top = Netlist(arguments.top)
    part = Netlist(arguments.part)
    if list(flat.modules) != [arguments.design]:
        faults.append(f"modules {list(flat.modules)}, not {arguments.design} alone")
    part_name = arguments.block
    part_cells = collections.Counter(master for master, _ in part.modules[part_name]["instances"].values())
    top_instances = top.modules[arguments.design]["instances"]
    copies = [name for name, (master, _) in top_instances.items() if master == part_name]
    own = collections.Counter(master for master, _ in top_instances.values() if master != part_name)
    wanted = own + collections.Counter({master: count * len(copies) for master, count in part_cells.items()})
    found = collections.Counter(master for master, _ in flat.modules.get(arguments.design, {"instances": {}})["instances"].values())
    for master in sorted(set(wanted) | set(found)):
        if wanted[master] != found[master]:
            faults.append(f"{found[master]} instances of {master}, {wanted[master]} wanted")
    names = set(flat.modules.get(arguments.design, {"instances": {}})["instances"])
    expected = {name for name, (master, _) in top_instances.items() if master != part_name}
    expected |= {f"{copy}/{name}" for copy in copies for name in part.modules[part_name]["instances"]}
    for name in sorted(expected - names)[:10]:
        faults.append(f"{name} is not in the flat netlist")
    for name in sorted(names - expected)[:10]:
        faults.append(f"{name} is in neither netlist")
    if names != expected:
        faults.append(f"{len(expected - names)} instances missing, {len(names - expected)} unknown")
    lines.append(f"{sum(found.values())} cells = {sum(own.values())} of the top + "
                 f"{len(copies)} x {sum(part_cells.values())} of {part_name}, each under its name")
    write_report(arguments.out, f"{Path(arguments.flat).name}, flat", "one module, cells by master against the "
                 f"top's own and {len(copies)} times the partition's, and every cell under its own name or its "
                 "partition instance's", lines, faults)
    return 0


# SPEF
def spef_nets(path):
    names = {}
    nets = set()
    mapping = False
    with open(path) as channel:
        for line in channel:
            if line.startswith("*NAME_MAP"):
                mapping = True
                continue
            if mapping:
                if line.startswith("*") and line[1:2].isdigit():
                    key, name = line.split(None, 1)
                    names[key] = plain(name.strip())
                    continue
                elif line.strip():
                    mapping = False
            if line.startswith("*D_NET"):
                key = line.split()[1]
                nets.add(names.get(key, plain(key)))
    if not nets:
        raise Unreadable(f"{path}: no *D_NET")
    return nets


def spef_check(arguments):
    faults = []
    lines = []
    netlist = Netlist(arguments.netlist)
    blocks = Netlist(arguments.blocks) if arguments.blocks else None
    nets, _ = netlist_nets(netlist, arguments.design, bus_bits(lef_signal_pins(arguments.lefs), blocks))
    unjoined = sorted(name for name, pins in nets.items() if len(pins) < 2)
    joined = {name for name, pins in nets.items() if len(pins) >= 2}
    lines.append(f"{len(joined)} nets that join two pins or more, and {len(unjoined)} that join one and have no wire")
    lines += [f"  {name} {' '.join(sorted(pin for _, pin in nets[name]))}" for name in unjoined]
    for path in arguments.spef:
        found = spef_nets(path)
        missing = sorted(joined - found)
        for name in missing[:20]:
            faults.append(f"{Path(path).name}: no entry for net {name}")
        if len(missing) > 20:
            faults.append(f"{Path(path).name}: {len(missing) - 20} more nets without an entry")
        lines.append(f"{Path(path).name}: {len(found)} nets, {len(missing)} of the netlist's missing, "
                     f"{len(found - set(nets))} not in the netlist")
    write_report(arguments.out, f"{arguments.design} parasitics against {Path(arguments.netlist).name}",
                 "a *D_NET for every net of the netlist that joins two pins or more", lines, faults)
    return 0


# CONSTRAINTS
# The constraints as the timer holds them after the mode's own files and after
# the resolved one, written by the timer in its own form, are the same.
def constraints_check(arguments):
    faults = []
    lines = []
    original = [line for line in read_text(arguments.timed).splitlines() if line.strip() and not line.startswith("#")]
    resolved = [line for line in read_text(arguments.again).splitlines() if line.strip() and not line.startswith("#")]
    if not original:
        faults.append(f"{arguments.timed} holds no constraints")
    if original != resolved:
        extra = [line for line in resolved if line not in original]
        missing = [line for line in original if line not in resolved]
        faults.append(f"the resolved file times otherwise: {len(missing)} lines lost, {len(extra)} new")
        faults += [f"lost: {line}" for line in missing[:10]] + [f"new: {line}" for line in extra[:10]]
    text = read_text(arguments.sdc)
    for pattern in (r"^\s*source\b", r"at_mean_arrival|mean_clock_arrival", r"\[info script\]"):
        if re.search(pattern, text, flags=re.M):
            faults.append(f"{Path(arguments.sdc).name} still holds {pattern}")
    references = re.findall(r"-reference_pin \[get_pins \{(.+?)\}\]", text)
    lines.append(f"{len(original)} constraints as timed, the same from the resolved file; budgets from "
                 + ", ".join(sorted(set(references))))
    write_report(arguments.out, f"{Path(arguments.sdc).name} needs no other file and times as the mode's files do",
                 "the timer's own copy of the constraints from the mode's files and from the resolved file compared line by line, "
                 "no source, helper call or script path left", lines, faults)
    return 0


# TIMING MODELS AGAINST THE LEVEL
def read_ports(path):
    figures = {"ports": {}, "limits": set(), "clocks": {}}
    for line in read_text(path).splitlines():
        words = line.split()
        if not words:
            continue
        if words[0] == "port" and len(words) == 7:
            figures["ports"][words[1]] = (words[2], *[float(value) for value in words[3:]])
        elif words[0] == "limit" and len(words) == 2:
            figures["limits"].add(words[1])
        elif words[0] == "clock" and len(words) == 5:
            figures["clocks"][words[1]] = (int(words[2]), float(words[3]), float(words[4]))
        elif words[0] in ("link", "corner", "drivers") and len(words) == 2:
            figures[words[0]] = words[1]
        else:
            raise Unreadable(f"{path}: unparsed line: {line}")
    if not figures["ports"]:
        raise Unreadable(f"{path}: no ports")
    return figures


def untimed(value):
    return abs(value) > 1e20


# The model's clock tree delays of each clock pin, the first value of each
# table, at a clock without slew.
def clock_tree_delays(text):
    delays = {}
    for pin in re.finditer(r'pin\("([^"]+)"\)\s*\{(.*?)\n    \}', text, flags=re.S):
        for timing in re.finditer(r"timing_type : (min|max)_clock_tree_path;(.*?)\n      \}", pin.group(2), flags=re.S):
            values = [float(value) for value in re.findall(r'values\("([-0-9.e]+)', timing.group(2))]
            if values:
                side = timing.group(1)
                entry = delays.setdefault(pin.group(1), {})
                entry[side] = (min if side == "min" else max)(values + ([entry[side]] if side in entry else []))
    return delays


def compare(reference, model, column, tolerance, pessimism, limits):
    rows = []
    for name in sorted(reference["ports"]):
        direction = reference["ports"][name][0]
        if name not in model["ports"]:
            rows.append((name, direction, "-", None, None, "FAIL", "no pin in the model"))
            continue
        for check, index in (("setup", column), ("hold", column + 1)):
            ours = reference["ports"][name][index]
            theirs = model["ports"][name][index]
            if untimed(ours) and untimed(theirs):
                continue
            if name in limits:
                verdict, note = "not judged", "a delay limit without clock latency"
            elif untimed(ours) != untimed(theirs):
                verdict, note = "FAIL", "timed on one side only"
            elif abs(theirs - ours) <= tolerance:
                verdict, note = "ok", ""
            elif theirs < ours and ours - theirs <= pessimism:
                verdict, note = "ok", "pessimistic"
            else:
                verdict, note = "FAIL", "pessimistic" if theirs < ours else "optimistic"
            rows.append((name, direction, check, ours, theirs, verdict, note))
    return rows


def format_rows(rows):
    lines = []
    for name, direction, check, ours, theirs, verdict, note in rows:
        def show(value):
            return "-" if value is None else ("untimed" if untimed(value) else f"{value:.4f}")
        difference = "-" if ours is None or theirs is None or untimed(ours) or untimed(theirs) \
            else f"{(theirs - ours) * 1000:+.1f}"
        lines.append(f"  {name:24s} {direction:6s} {check:5s} {show(ours):>9s} {show(theirs):>9s} {difference:>8s} {verdict} {note}".rstrip())
    return lines


def summary(rows):
    judged = [row for row in rows if row[5] in ("ok", "FAIL") and row[3] is not None and row[4] is not None
              and not untimed(row[3]) and not untimed(row[4])]
    worst = max((abs(row[4] - row[3]) for row in judged), default=0.0) * 1000
    failed = sum(row[5] == "FAIL" for row in rows)
    pessimistic = sum(row[5] == "ok" and row[6] == "pessimistic" for row in rows)
    return (f"{len(rows)} arcs, {failed} failed, {pessimistic} passed as pessimistic beyond the tolerance, "
            f"largest difference {worst:.1f} ps")


def models_check(arguments):
    tolerance = arguments.tolerance / 1000.0
    pessimism = arguments.pessimism / 1000.0
    lines = []
    faults = []
    others = [read_ports(path) for path in arguments.other or []]
    for reference_path, model_path, lib_path in zip(arguments.reference, arguments.model, arguments.lib):
        reference = read_ports(reference_path)
        model = read_ports(model_path)
        corner = reference.get("corner")
        if model.get("corner") != corner:
            raise Unreadable(f"{model_path} is of corner {model.get('corner')}, not {corner}")
        limits = reference["limits"] | model["limits"]
        rows = compare(reference, model, 1, tolerance, pessimism, limits)
        for name, direction, check, ours, theirs, verdict, note in rows:
            if verdict == "FAIL":
                values = "" if ours is None or theirs is None else f"{reference['link']} {ours:.4f} ns, model {theirs:.4f} ns, "
                faults.append(f"{corner} {name} {check}: {values}{note}")
        lines.append(f"CORNER {corner}: the model against {reference['link']} timing, without drivers: {summary(rows)}")
        lines += format_rows(rows)
        driven = compare(reference, model, 3, tolerance, pessimism, limits)
        lines.append(f"CORNER {corner}: the same with the constraints' drivers, not judged: {summary(driven)}")
        lines += format_rows([row for row in driven if row[5] == "FAIL"])
        for other in others:
            if other.get("corner") != corner:
                continue
            against = compare(other, model, 1, tolerance, pessimism, limits)
            lines.append(f"CORNER {corner}: the model against {other['link']} timing, not judged: {summary(against)}")
            lines += format_rows([row for row in against if row[5] == "FAIL"])
        delays = clock_tree_delays(read_text(lib_path))
        for clock, (count, early, late) in sorted(reference["clocks"].items()):
            entry = delays.get(clock, {})
            lines.append(f"CORNER {corner}: clock {clock}, not judged: the model's clock tree delays "
                         f"{entry.get('min', float('nan')):.4f} to {entry.get('max', float('nan')):.4f} ns at no slew; "
                         f"the earliest and latest derated arrival at {count} registers {early:.4f} and {late:.4f} ns")
    title = f"{arguments.design} timing models against {arguments.against} timing"
    how = (f"worst setup and hold slack of every port path, the model alone in a chip that wires each port to a pin "
           f"against the {arguments.against} netlists with the sign-off's parasitics, under the level's constraints "
           f"without drivers and with budgets from the clock at the port, within {arguments.tolerance:g} ps, or "
           f"pessimistic by {arguments.pessimism:g} ps at most")
    write_report(arguments.out, title, how, lines, faults)
    return 0


# MANIFEST
def manifest(arguments):
    rows = []
    failed = 0
    for view, reports in zip(arguments.views[0::2], arguments.views[1::2]):
        path = Path(view)
        if path.is_file():
            data = path.read_bytes()
            size = str(len(data))
            digest = hashlib.md5(data).hexdigest()
        else:
            size = "-"
            digest = "-"
        verdicts = []
        hows = []
        for report in reports.split(","):
            text = Path(report).read_text().splitlines() if Path(report).is_file() else []
            first = text[0].split() if text else []
            verdicts.append(first[0] if first and first[0] in ("PASS", "FAIL") else "FAIL")
            hows.append(text[1][5:] if len(text) > 1 and text[1].startswith("how: ") else f"no readable report {report}")
        verdict = "PASS" if path.is_file() and all(verdict == "PASS" for verdict in verdicts) else "FAIL"
        if verdict == "FAIL":
            failed += 1
        rows.append([view, size, digest, verdict, " and ".join(hows), reports])
    lines = ["\t".join(["file", "size", "md5", "verdict", "check", "report"])] + ["\t".join(row) for row in rows]
    Path(arguments.out).write_text("\n".join(lines) + "\n")
    for row in rows:
        print(f"{row[3]:5s} {row[0]}")
    if failed:
        print(f"{failed} of {len(rows)} views failed their checks, see {arguments.out}")
        return 1
    print(f"{len(rows)} views passed their checks, see {arguments.out}")
    return 0


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    lef = commands.add_parser("lef")
    lef.add_argument("--design", required=True)
    lef.add_argument("--lef", required=True)
    lef.add_argument("--def", dest="def_file", required=True)
    lef.add_argument("--taps")
    lef.add_argument("--out", required=True)
    lef.set_defaults(run=lef_check)
    liberty = commands.add_parser("liberty")
    liberty.add_argument("--design", required=True)
    liberty.add_argument("--lib", required=True)
    liberty.add_argument("--corner", required=True, choices=sorted(CORNER_VOLTS))
    liberty.add_argument("--def", dest="def_file", required=True)
    liberty.add_argument("--out", required=True)
    liberty.set_defaults(run=liberty_check)
    netlist = commands.add_parser("netlist")
    netlist.add_argument("--design", required=True)
    netlist.add_argument("--netlist", required=True)
    netlist.add_argument("--blocks")
    netlist.add_argument("--def", dest="def_file", required=True)
    netlist.add_argument("--lefs", nargs="+", required=True)
    netlist.add_argument("--out", required=True)
    netlist.set_defaults(run=netlist_check)
    flat = commands.add_parser("flat")
    flat.add_argument("--design", required=True)
    flat.add_argument("--block", required=True)
    flat.add_argument("--flat", required=True)
    flat.add_argument("--top", required=True)
    flat.add_argument("--part", required=True)
    flat.add_argument("--out", required=True)
    flat.set_defaults(run=flat_check)
    spef = commands.add_parser("spef")
    spef.add_argument("--design", required=True)
    spef.add_argument("--netlist", required=True)
    spef.add_argument("--blocks")
    spef.add_argument("--lefs", nargs="+", required=True)
    spef.add_argument("--spef", nargs="+", required=True)
    spef.add_argument("--out", required=True)
    spef.set_defaults(run=spef_check)
    constraints = commands.add_parser("constraints")
    constraints.add_argument("--sdc", required=True)
    constraints.add_argument("--timed", required=True)
    constraints.add_argument("--again", required=True)
    constraints.add_argument("--out", required=True)
    constraints.set_defaults(run=constraints_check)
    models = commands.add_parser("models")
    models.add_argument("--design", required=True)
    models.add_argument("--against", required=True)
    models.add_argument("--reference", nargs="+", required=True)
    models.add_argument("--model", nargs="+", required=True)
    models.add_argument("--lib", nargs="+", required=True)
    models.add_argument("--other", nargs="*")
    models.add_argument("--tolerance", type=float, required=True)
    models.add_argument("--pessimism", type=float, required=True)
    models.add_argument("--out", required=True)
    models.set_defaults(run=models_check)
    listing = commands.add_parser("manifest")
    listing.add_argument("--out", required=True)
    listing.add_argument("views", nargs="+")
    listing.set_defaults(run=manifest)
    arguments = parser.parse_args()
    try:
        return arguments.run(arguments)
    except Unreadable as error:
        print(f"cannot check: {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
