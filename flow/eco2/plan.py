#!/usr/bin/env python3

import argparse
import re
import sys
from collections import Counter
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent.parent / "eco"))
from netlist import Netlist, NetlistError, plain_name, read_functions, read_pin_directions, register_base  # noqa: E402
from plan import HELD, Cones, Functions, Patterns, PlanError, endpoints, input_net, same_function  # noqa: E402

PREFIX = "eco2_"
FANOUT_LIMIT = 8
DIODE = "sg13g2_antennanp"
SPARE = re.compile(r"^spare_\d+_\d+$")
SPARE_FLOP = "sg13g2_sdfrbp_1"
REPEATER = "sg13g2_buf_4"
HIGH_SOURCE = "sg13g2_inv_2"
LONG_NET = 400.0
NEAR_DRIVER = 50.0
NEAR_BUFFER = 150.0
# Longest hop of a spare buf_4 on a crossing net: its reach within the slew
# target on the worst layer (890 um, doc/flow.rst, Spare cells) less a fifth
# for the router's detours. A hop gains at least PROGRESS towards the loads.
HOP = 700.0
PROGRESS = 100.0
# The flops of synthesis that the spare scan flop stands for, its scan pins
# held low on its tie net.
SPARE_FLOP_STANDS_FOR = {"sg13g2_dfrbpq_1", "sg13g2_dfrbp_1"}
CLOCK_CELL = re.compile(r"^sg13g2_(buf|inv)_\d+$")


# VIEWS AND PLACES
def read_sizes(lef_files):
    sizes = {}
    for path in lef_files:
        master = None
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                master = words[1]
            elif master and len(words) >= 4 and words[0] == "SIZE":
                sizes[master] = (float(words[1]), float(words[3]))
    return sizes


def read_places(def_path, sizes):
    places = {}
    units = 1000.0
    inside = False
    component = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s.*\+\s+(?:PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")
    with open(def_path) as text:
        for line in text:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            elif line.startswith("COMPONENTS"):
                inside = True
            elif line.startswith("END COMPONENTS"):
                break
            elif inside:
                match = component.match(line)
                if match:
                    name, master, x, y, orient = match.groups()
                    width, height = sizes.get(master, (0.0, 0.0))
                    if "90" in orient:
                        width, height = height, width
                    places[name] = (int(x) / units + width / 2, int(y) / units + height / 2)
    if not places:
        raise PlanError(f"{def_path}: no placed components")
    return places


def read_function_texts(liberty, masters):
    texts = {}
    cell = pin = None
    for line in Path(liberty).read_text().splitlines():
        match = re.match(r"\s*cell\s*\(\s*\"?([\w$]+)\"?\s*\)", line)
        if match:
            cell = match.group(1)
            continue
        match = re.match(r"\s*pin\s*\(\s*\"?(\w+)\"?\s*\)", line)
        if match:
            pin = match.group(1)
            continue
        match = re.match(r"\s*function\s*:\s*\"([^\"]*)\"", line)
        if match and cell in masters:
            texts.setdefault(cell, {})[pin] = match.group(1)
    return texts


def distance(a, b):
    return abs(a[0] - b[0]) + abs(a[1] - b[1])


def mean(points):
    return (sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points))


# The point that makes the wire of a star to the points least.
def median(points):
    xs = sorted(point[0] for point in points)
    ys = sorted(point[1] for point in points)
    middle = len(points) // 2
    if len(points) % 2:
        return (xs[middle], ys[middle])
    return ((xs[middle - 1] + xs[middle]) / 2, (ys[middle - 1] + ys[middle]) / 2)


# WAYS AROUND THE PARTITIONS
# Distances along the free area of the die, on a grid of STEP: a wire cannot
# cross a partition or leave the L, so a hop that the Manhattan distance
# counts short may run round a partition.
STEP = 20.0


class Ways:
    def __init__(self, def_path, sizes, block_master):
        units = 1000.0
        corners = []
        blocks = []
        component = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s.*\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")
        with open(def_path) as text:
            for line in text:
                if line.startswith("UNITS DISTANCE MICRONS"):
                    units = float(line.split()[3])
                elif line.startswith("DIEAREA"):
                    numbers = [int(word) for word in re.findall(r"-?\d+", line)]
                    corners = [(numbers[k] / units, numbers[k + 1] / units) for k in range(0, len(numbers), 2)]
                else:
                    match = component.match(line)
                    if match and match.group(2) == block_master:
                        width, height = sizes[block_master]
                        if "90" in match.group(5) or match.group(5) in ("E", "W", "FE", "FW"):
                            width, height = height, width
                        x, y = int(match.group(3)) / units, int(match.group(4)) / units
                        blocks.append((x, y, x + width, y + height))
        if len(corners) < 4 or not blocks:
            raise PlanError(f"{def_path}: no die outline or no {block_master}")
        self.x0 = min(x for x, _ in corners)
        self.y0 = min(y for _, y in corners)
        self.columns = int((max(x for x, _ in corners) - self.x0) / STEP) + 1
        self.rows = int((max(y for _, y in corners) - self.y0) / STEP) + 1
        self.free = bytearray(self.columns * self.rows)
        for row in range(self.rows):
            y = self.y0 + (row + 0.5) * STEP
            for column in range(self.columns):
                x = self.x0 + (column + 0.5) * STEP
                inside = self.inside(corners, x, y) and not any(
                    box[0] <= x <= box[2] and box[1] <= y <= box[3] for box in blocks)
                self.free[row * self.columns + column] = inside
        self.maps = {}

    @staticmethod
    def inside(corners, x, y):
        crossing = False
        for (xa, ya), (xb, yb) in zip(corners, corners[1:] + corners[:1]):
            if (ya > y) != (yb > y) and x < xa + (y - ya) * (xb - xa) / (yb - ya):
                crossing = not crossing
        return crossing

    # The point's cell, or the nearest free one where a cell at a
    # partition's edge falls in the partition's grid cell.
    def cell(self, point):
        column = min(max(int((point[0] - self.x0) / STEP), 0), self.columns - 1)
        row = min(max(int((point[1] - self.y0) / STEP), 0), self.rows - 1)
        for ring in range(3):
            for other_row in range(row - ring, row + ring + 1):
                for other_column in range(column - ring, column + ring + 1):
                    if 0 <= other_row < self.rows and 0 <= other_column < self.columns:
                        index = other_row * self.columns + other_column
                        if self.free[index]:
                            return index
        return row * self.columns + column

    # Steps from the point to every cell, the point's own cell free.
    def map(self, point):
        start = self.cell(point)
        if start in self.maps:
            return self.maps[start]
        steps = [-1] * len(self.free)
        steps[start] = 0
        queue = [start]
        for index in queue:
            row, column = divmod(index, self.columns)
            for other, ok in ((index - 1, column > 0), (index + 1, column < self.columns - 1),
                              (index - self.columns, row > 0), (index + self.columns, row < self.rows - 1)):
                if ok and steps[other] < 0 and self.free[other]:
                    steps[other] = steps[index] + 1
                    queue.append(other)
        self.maps[start] = steps
        return steps

    def distance(self, a, b):
        steps = self.map(a)[self.cell(b)]
        return float("inf") if steps < 0 else steps * STEP


def net_name(bit):
    return PREFIX + re.sub(r"[^A-Za-z0-9_]", "_", plain_name(bit))


# A Liberty function with each pin named by its net.
def with_nets(text, nets):
    return re.sub(r"\b([A-Z][A-Z0-9_]*)\b", lambda match: plain_name(nets.get(match.group(1), match.group(1))), text)


def tcl_word(text):
    if not text or any(character in text for character in "{}") or text.endswith("\\"):
        raise PlanError(f"cannot write {text!r} as a Tcl word")
    return "{" + text + "}"


# THE ROUTED LAYOUT
class Layout:
    def __init__(self, netlist, places):
        self.netlist = netlist
        self.places = places
        self.registers = {register_base(name): name for name in netlist.registers()}

    def direction(self, name, pin):
        return self.netlist.masters[self.netlist.instances[name]["master"]]["pins"][pin]

    def loads(self, bit):
        found = []
        for name, pin in self.netlist.loads.get(bit, []):
            if name == "port" or self.netlist.instances[name]["master"] != DIODE:
                found.append((name, pin))
        return found

    # The net of a spare's own tie cell, which holds its inputs low.
    def tie_net(self, name):
        tie = self.netlist.instances.get(f"{name}_tie")
        if tie is None or "L_LO" not in tie["pins"]:
            raise PlanError(f"the spare {name} has no tie cell {name}_tie")
        return tie["pins"]["L_LO"]

    def place(self, name):
        if name not in self.places:
            raise PlanError(f"{name} has no place in the routed DEF")
        return self.places[name]

    def driver_place(self, bit):
        driver = self.netlist.driver.get(bit)
        if driver is None:
            raise PlanError(f"the routed net {bit} has no driver")
        if driver[0] == "port":
            loads = [name for name, _ in self.loads(bit) if name != "port"]
            return mean([self.place(name) for name in loads]) if loads else None
        return self.place(driver[0])

    def clock_port(self, bit):
        seen = set()
        while bit not in seen:
            seen.add(bit)
            driver = self.netlist.driver.get(bit)
            if driver is None:
                return None
            if driver[0] == "port":
                return driver[1]
            if not CLOCK_CELL.match(self.netlist.instances[driver[0]]["master"]):
                return None
            bit = self.netlist.inputs(driver[0])[0][1]
        return None

    # A net and the nets that carry the same signal behind the plain buffers
    # and pairs of inverters that the flow and its repairs put on it, held
    # cells and the nets of output ports aside. An input port's signal counts
    # from its port buffer.
    def copies(self, bit):
        netlist = self.netlist
        if netlist.driver.get(bit, ("",))[0] == "port":
            starts = []
            for load, _ in self.loads(bit):
                if load != "port" and netlist.kind(load) == "buffer":
                    starts.append(netlist.instances[load]["pins"]["X"])
            if len(starts) != 1:
                raise PlanError(f"the input {bit} drives {len(starts)} port buffers")
        else:
            starts = [bit]
        parity = {start: 0 for start in starts}
        stack = list(starts)
        while stack:
            net = stack.pop()
            for load, _ in self.loads(net):
                if load == "port" or HELD.match(load) or SPARE.match(load):
                    continue
                match = re.match(r"^sg13g2_(buf|inv)_\d+$", netlist.instances[load]["master"])
                if not match:
                    continue
                child = netlist.instances[load]["pins"].get("X" if match.group(1) == "buf" else "Y")
                if any(name == "port" for name, _ in self.loads(child or "")):
                    continue
                if child and child not in parity:
                    parity[child] = parity[net] ^ (match.group(1) == "inv")
                    stack.append(child)
        return [net for net in parity if parity[net] == 0]


# SPARES
class Spares:
    def __init__(self, layout, clock):
        self.layout = layout
        self.free = {}
        self.used = {}
        netlist = layout.netlist
        for name, instance in sorted(netlist.instances.items()):
            if not SPARE.match(name):
                continue
            tie = layout.tie_net(name)
            free = True
            for pin, bit in instance["pins"].items():
                direction = layout.direction(name, pin)
                if direction == "OUTPUT":
                    free = free and not layout.loads(bit)
                elif pin == "CLK":
                    free = free and layout.clock_port(bit) == clock
                else:
                    free = free and bit == tie
            if free:
                self.free.setdefault(instance["master"], []).append(name)

    def count(self, master):
        return len(self.free.get(master, []))

    def take(self, master, place):
        names = self.free.get(master, [])
        if not names:
            raise PlanError(f"no free spare {master} is left")
        best = min(names, key=lambda name: (distance(self.layout.place(name), place), name))
        names.remove(best)
        self.used[best] = master
        return best


# CHANGED ENDPOINTS
# As for ECO 1: the endpoints whose cone signature differs, less those whose
# cone computes the same function of the same leaves.
def changed_endpoints(old, new, old_ends, new_ends, old_functions, new_functions, solver_log, new_cones):
    changed = []
    added = []
    removed = []
    faults = []
    methods = Counter()
    for key in sorted(new_ends):
        entry = new_ends[key]
        if key not in old_ends:
            if key[0] != "register":
                faults.append(f"{key[1]} is new, which a change in metal cannot add")
            added.append(key)
            continue
        before = old_ends[key]
        if key[0] == "register" and before["master"] != entry["master"]:
            faults.append(f"{key[1]} changes from {before['master']} to {entry['master']}")
        pins = sorted(pin for pin in entry["pins"] if entry["pins"][pin] != before["pins"].get(pin))
        left = []
        for pin in pins:
            method, same = same_function(old_functions, input_net(old, key, pin), new_functions, input_net(new, key, pin), solver_log)
            methods[(method, same)] += 1
            if not same:
                left.append(pin)
        # A register may also lose its reset, its reset pin then held high.
        allowed = {"D"}
        if key[0] == "register" and "RESET_B" in left and new_cones.leaf(input_net(new, key, "RESET_B")) == ("const", "1"):
            allowed.add("RESET_B")
        if key[0] == "register" and any(pin not in allowed for pin in left):
            faults.append(f"{key[1]} changes on {', '.join(left)}, where the change takes only the data pin "
                          f"and a reset pin held high")
        if left:
            changed.append((key, left))
    for key in sorted(old_ends):
        if key not in new_ends:
            if key[0] != "register":
                faults.append(f"{key[1]} is gone from the new netlist")
            removed.append(key)
    return changed, added, removed, faults, methods


# THE WALK
# From each changed pin back through the cone of the spare-type netlist. A
# leaf is the routed net of its register, port or block pin. A net that a
# routed gate's net computes as well, shown on patterns and proved, is taken
# from there and the walk stops. Buffers of synthesis pass their input on.
# Every other gate needs a spare.
class Walk:
    def __init__(self, spare, layout, new_registers, functions, solver_log):
        self.spare = spare
        self.layout = layout
        self.new_registers = new_registers
        self.cones = Cones(spare)
        self.functions = Functions(spare, self.cones, functions)
        self.patterns = Patterns(self.functions)
        routed = layout.netlist
        self.routed_functions = Functions(routed, Cones(routed), functions)
        routed_patterns = Patterns(self.routed_functions)
        self.offers = {}
        for bit, (name, _) in routed.driver.items():
            if name != "port" and routed.kind(name) == "logic" and not SPARE.match(name):
                self.offers.setdefault(routed_patterns.value(bit), []).append(bit)
        self.solver_log = solver_log
        self.memo = {}
        self.gates = {}
        self.reused = {}
        self.unproven = 0

    def source(self, bit):
        if bit in self.memo:
            return self.memo[bit]
        leaf = self.cones.leaf(bit)
        if leaf is not None:
            result = self.leaf_source(bit, leaf)
        else:
            name, _ = self.spare.driver[bit]
            if self.spare.kind(name) == "buffer":
                result = self.source(self.spare.inputs(name)[0][1])
            else:
                result = None
                for offer in self.offers.get(self.patterns.value(bit), []):
                    method, same = same_function(self.routed_functions, offer, self.functions, bit, self.solver_log)
                    if same:
                        result = ("net", offer)
                        self.reused[bit] = offer
                        break
                    if method == "unproven":
                        self.unproven += 1
                if result is None:
                    result = ("gate", name)
                    self.gates[name] = {}
                    for pin, net in self.spare.inputs(name):
                        self.gates[name][pin] = self.source(net)
        self.memo[bit] = result
        return result

    def leaf_source(self, bit, leaf):
        routed = self.layout.netlist
        kind = leaf[0]
        if kind == "const":
            return ("const", leaf[1])
        if kind == "register":
            base = leaf[1]
            if base in self.new_registers:
                return ("flop", base)
            if base not in self.layout.registers:
                raise PlanError(f"the routed layout has no register {base}")
            bit = routed.instances[self.layout.registers[base]]["pins"].get(leaf[2])
            if bit is None:
                raise PlanError(f"the routed register {base} has no net on {leaf[2]}")
            return ("net", bit)
        if kind == "port":
            return ("net", self.layout.copies(routed.resolve(leaf[1]))[0])
        if kind == "block":
            bit = routed.instances[leaf[1]]["pins"].get(leaf[2])
            if bit is None:
                raise PlanError(f"the routed block pin {leaf[1]}/{leaf[2]} is open")
            return ("net", bit)
        raise PlanError(f"{bit} has no driver in the spare-type netlist")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--old", required=True)
    parser.add_argument("--new", required=True)
    parser.add_argument("--spare", required=True)
    parser.add_argument("--routed", required=True)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--liberty", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--tcl", required=True)
    arguments = parser.parse_args()
    try:
        plan(arguments)
    except (PlanError, NetlistError) as error:
        sys.exit(f"plan: {error}")


def plan(arguments):
    masters = read_pin_directions(arguments.lef)
    old = Netlist(arguments.old, masters)
    new = Netlist(arguments.new, masters)
    spare = Netlist(arguments.spare, masters)
    routed = Netlist(arguments.routed, masters)
    for netlist in (new, spare):
        if netlist.module != old.module or netlist.ports != old.ports or netlist.blocks() != old.blocks():
            raise PlanError(f"{netlist.path} differs from {old.path} in its module, ports or blocks")
    sizes = read_sizes(arguments.lef)
    layout = Layout(routed, read_places(arguments.def_path, sizes))
    ways = Ways(arguments.def_path, sizes, "irc_part")
    functions = read_functions(arguments.liberty)
    solver_log = []

    # CHANGED AND NEW REGISTERS
    old_cones = Cones(old)
    new_cones = Cones(new)
    old_ends = endpoints(old, old_cones)
    new_ends = endpoints(new, new_cones)
    spare_ends = endpoints(spare, Cones(spare))
    changed, added, removed, faults, methods = changed_endpoints(
        old, new, old_ends, new_ends, Functions(old, old_cones, functions), Functions(new, new_cones, functions), solver_log,
        new_cones)
    for key, _ in changed:
        if key[0] == "register" and key[1] not in layout.registers:
            faults.append(f"the routed layout has no register {key[1]}")
    for key in added:
        if new_ends[key]["master"] not in SPARE_FLOP_STANDS_FOR:
            faults.append(f"the new register {key[1]} is a {new_ends[key]['master']}, which no spare flop stands for")
        if key not in spare_ends:
            faults.append(f"the spare-type netlist has no register {key[1]}")
    for key, _ in changed:
        if key not in spare_ends:
            faults.append(f"the spare-type netlist has no endpoint {key[1]}")
    if faults:
        raise PlanError("\n".join(faults))
    new_registers = {key[1]: spare_ends[key]["name"] for key in added}

    # The spare flops sit on clk, as the other registers of the core do.
    clock = "clk"
    for base, name in new_registers.items():
        bit = dict(spare.inputs(name))["CLK"]
        driver = spare.driver.get(bit)
        while driver is not None and driver[0] != "port":
            driver = spare.driver.get(spare.inputs(driver[0])[0][1])
        port = driver[1] if driver else None
        if port != clock:
            raise PlanError(f"the new register {base} is clocked by {port}, and the spare flops by {clock}")

    # WALK
    walk = Walk(spare, layout, new_registers, functions, solver_log)
    roots = []
    for key, pins in changed:
        for pin in pins:
            roots.append((key, pin, walk.source(input_net(spare, key, pin))))
    flops = {}
    for base, name in new_registers.items():
        inputs = dict(spare.inputs(name))
        flops[base] = {"D": walk.source(inputs["D"]), "RESET_B": inputs.get("RESET_B")}

    # ENDPOINT PINS IN THE ROUTED LAYOUT
    # A register's data pin, an output port's buffer input or a block's pin.
    def endpoint_pin(key, pin):
        kind, name = key
        if kind == "register":
            return layout.registers[name], pin
        if kind == "port":
            bit = routed.resolve(name)
            driver = routed.driver.get(bit)
            if driver is None or driver[0] == "port" or routed.kind(driver[0]) != "buffer":
                raise PlanError(f"the output {name} has no port buffer in the routed layout")
            return driver[0], routed.inputs(driver[0])[0][0]
        block, block_pin = name.split("/", 1)
        return block, block_pin

    # LOADS OF EACH SOURCE
    # ("pin", instance, pin) for a routed pin, ("gate", name, pin) for a spare
    # gate's input and ("flop", base, pin) for a new register's.
    loads = {}
    moved = []
    for key, pin, source in roots:
        instance, instance_pin = endpoint_pin(key, pin)
        loads.setdefault(source, []).append(("pin", instance, instance_pin))
        moved.append((instance, instance_pin))
    for name, pins in walk.gates.items():
        for pin, source in pins.items():
            loads.setdefault(source, []).append(("gate", name, pin))
    for base, entry in flops.items():
        loads.setdefault(entry["D"], []).append(("flop", base, "D"))
    # A constant 1 comes from a spare inverter, whose input stays on its own
    # tie-low net, one for each group of loads that the fan-out limit allows.
    high_loads = loads.pop(("const", "1"), [])
    for source in loads:
        if source[0] == "const" and source[1] != "0":
            raise PlanError(f"a cone needs the constant {source[1]}")

    # PLACES
    # A spare gate goes nearest the place that makes the wire to its loads and
    # drivers least, a new register nearest that of its loads. Estimates
    # settle over rounds, then the gates take spares one by one from the
    # endpoints back, each with the places of the spares already taken.
    fixed = set()

    # A routed signal counts at the pin nearest the gate of any of its copies,
    # as their wires already run there and the gate may take any of them.
    net_points = {}

    def source_place(source, estimates, near):
        kind, name = source
        if kind == "net":
            if name not in net_points:
                points = []
                for copy in layout.copies(name):
                    points.append(layout.driver_place(copy))
                    points.extend(layout.place(load) for load, _ in layout.loads(copy) if load != "port")
                net_points[name] = [point for point in points if point is not None]
            return min(net_points[name], key=lambda point: distance(point, near))
        if kind == "const":
            return None
        return estimates.get(source)

    def load_place(load, estimates):
        kind, name, _ = load
        if kind == "pin":
            return layout.place(name)
        return estimates.get(("gate" if kind == "gate" else "flop", name))

    nodes = [("gate", name) for name in walk.gates] + [("flop", base) for base in flops]
    anchors = [layout.place(instance) for instance, _ in moved]
    start = mean(anchors) if anchors else mean(list(layout.places.values()))
    estimates = {node: start for node in nodes}

    def neighbours(node, estimates):
        near = estimates[node]
        points = [load_place(load, estimates) for load in loads.get(node, [])]
        if node[0] == "gate":
            points += [source_place(source, estimates, near) for source in walk.gates[node[1]].values()]
        elif not points:
            points = [source_place(flops[node[1]]["D"], estimates, near)]
        return [point for point in points if point is not None]

    def settle(estimates, rounds):
        for _ in range(rounds):
            for node in nodes:
                if node in fixed:
                    continue
                points = neighbours(node, estimates)
                if points:
                    estimates[node] = median(points)

    settle(estimates, 30)
    spares = Spares(layout, clock)
    needed = Counter(spare.instances[name]["master"] for name in walk.gates)
    needed.update(SPARE_FLOP for _ in flops)
    short = [f"{master}: {count} needed, {spares.count(master)} free" for master, count in sorted(needed.items())
             if count > spares.count(master)]
    if short:
        raise PlanError("the spares run out\n" + "\n".join(short))

    order = []
    seen = set()
    queue = [source for _, _, source in roots] + [("flop", base) for base in flops]
    while queue:
        node = queue.pop(0)
        if node in seen or node[0] not in ("gate", "flop"):
            continue
        seen.add(node)
        order.append(node)
        if node[0] == "gate":
            queue.extend(walk.gates[node[1]].values())
        else:
            queue.append(flops[node[1]]["D"])
    assigned = {}
    for node in order:
        master = SPARE_FLOP if node[0] == "flop" else spare.instances[node[1]]["master"]
        assigned[node] = spares.take(master, estimates[node])
        fixed.add(node)
        estimates[node] = layout.place(assigned[node])
        settle(estimates, 5)

    # NETS
    # A spare gate's output and a new register's output get new nets. Routed
    # nets keep their names. A constant 0 is the spare's own tie net.
    def net_of(source, owner):
        kind, name = source
        if kind == "net":
            return name
        if kind == "const":
            return layout.tie_net(owner)
        if kind == "gate":
            outputs = [bit for pin, bit in spare.instances[name]["pins"].items()
                       if spare.masters[spare.instances[name]["master"]]["pins"][pin] == "OUTPUT"]
            return net_name(outputs[0])
        return net_name(new_registers[name]) + "_q"

    def owner_of(load):
        kind, name, _ = load
        if kind == "pin":
            return name
        return assigned[("gate" if kind == "gate" else "flop", name)]

    # A routed signal is taken from the copy, the net itself or one behind its
    # buffers or pairs of inverters, that costs least to route again: the way
    # from the new pin to the copy's nearest pin and the whole span of the
    # copy, as every net that gains a pin is routed anew. A long net that the
    # repairs repeated near the new pin is so left alone.
    spans = {}

    def copy_cost(bit, here):
        if bit not in spans:
            points = [layout.driver_place(bit)] + [layout.place(load) for load, _ in layout.loads(bit) if load != "port"]
            points = [point for point in points if point is not None]
            xs = [point[0] for point in points]
            ys = [point[1] for point in points]
            spans[bit] = (points, max(xs) - min(xs) + max(ys) - min(ys))
        points, span = spans[bit]
        return min(distance(here, point) for point in points) + span

    def nearest_copy(bit, owner):
        here = layout.place(owner)
        return min(layout.copies(bit), key=lambda copy: (copy_cost(copy, here), copy))

    connections = []
    new_nets = set()
    for source, pins in loads.items():
        for load in pins:
            owner = owner_of(load)
            bit = nearest_copy(source[1], owner) if source[0] == "net" else net_of(source, owner)
            connections.append([owner, load[2], bit])
        if source[0] in ("gate", "flop"):
            new_nets.add(net_of(source, None))
    high_report = []
    if high_loads:
        points = [(layout.place(owner_of(load)), load) for load in high_loads]
        groups = [points]
        while any(len(group) > FANOUT_LIMIT for group in groups):
            group = max(groups, key=len)
            groups.remove(group)
            xs = [point[0][0] for point in group]
            ys = [point[0][1] for point in group]
            axis = 0 if max(xs) - min(xs) >= max(ys) - min(ys) else 1
            group = sorted(group, key=lambda point: (point[0][axis], point[1]))
            groups += [group[:len(group) // 2], group[len(group) // 2:]]
        for group in sorted(groups, key=lambda group: sorted(point[1] for point in group)):
            centre = mean([point[0] for point in group])
            inverter = spares.take(HIGH_SOURCE, centre)
            bit = f"{PREFIX}{inverter}_high"
            new_nets.add(bit)
            connections.append([inverter, "Y", bit])
            for _, load in group:
                connections.append([owner_of(load), load[2], bit])
            high_report.append(f"{inverter} holds {len(group)} pins high, "
                               f"{max(distance(layout.place(inverter), point[0]) for point in group):.0f} um at most")
    for node, instance in assigned.items():
        if node[0] == "gate":
            output = [pin for pin in spare.instances[node[1]]["pins"] if spare.masters[spare.instances[node[1]]["master"]]["pins"][pin] == "OUTPUT"][0]
            connections.append([instance, output, net_of(node, instance)])
        else:
            connections.append([instance, "Q", net_of(node, instance)])

    # RESET OF THE NEW REGISTERS
    # The net of the reset tree that resets the registers of the same reset
    # in the routed layout, at a leaf with room for one more load, nearest the
    # spare flop.
    reset_report = []
    for base, entry in flops.items():
        instance = assigned[("flop", base)]
        signature = Cones(spare).signature(entry["RESET_B"])
        candidates = set()
        for other, value in new_ends.items():
            if other[0] == "register" and other[1] not in new_registers and value["pins"].get("RESET_B") == signature:
                name = layout.registers.get(other[1])
                if name and "RESET_B" in routed.instances[name]["pins"]:
                    candidates.add(routed.instances[name]["pins"]["RESET_B"])
        best = None
        for bit in sorted(candidates):
            count = len(layout.loads(bit))
            if count + 1 > FANOUT_LIMIT:
                continue
            far = distance(layout.place(instance), layout.driver_place(bit))
            if best is None or far < best[0]:
                best = (far, bit, count)
        if best is None:
            raise PlanError(f"no net of the reset of {base} has room for one more load")
        connections.append([instance, "RESET_B", best[1]])
        reset_report.append(f"{instance}  {plain_name(base)}  reset {best[1]} ({best[2]} loads before), {best[0]:.0f} um")

    # FAN-OUT
    # Every net that gains loads stays within the limit. A routed signal takes
    # another copy with room, the one whose driver is nearest the new pin. A
    # net still over the limit gets a spare buffer near its new loads, which
    # takes them, and one of the old loads where the net is full already.
    removed_pins = {}
    for instance, pin in moved:
        bit = routed.instances[instance]["pins"].get(pin)
        if bit is not None:
            removed_pins.setdefault(bit, set()).add((instance, pin))

    def is_load(connection):
        return layout.direction(connection[0], connection[1]) != "OUTPUT"

    def old_loads(bit):
        if bit not in routed.driver:
            return []
        return [load for load in layout.loads(bit) if load not in removed_pins.get(bit, set())]

    def new_loads(bit):
        return [connection for connection in connections if connection[2] == bit and is_load(connection)]

    def over(bit, extra=0):
        return len(old_loads(bit)) + len(new_loads(bit)) + extra > FANOUT_LIMIT

    tie_nets = {layout.tie_net(instance) for instance in spares.used}
    repeaters = []
    for bit in sorted({connection[2] for connection in connections}):
        if bit in tie_nets or not over(bit):
            continue
        if bit in routed.driver:
            copies = [copy for copy in layout.copies(bit) if copy != bit]
            for connection in sorted(new_loads(bit)):
                if not over(bit):
                    break
                here = layout.place(connection[0])
                choices = [(distance(here, layout.driver_place(copy)), copy) for copy in copies if not over(copy, 1)]
                if choices:
                    connection[2] = min(choices)[1]
        if not over(bit):
            continue
        pins = new_loads(bit)
        if len(pins) > FANOUT_LIMIT - 1:
            raise PlanError(f"{bit} takes {len(pins)} new loads, more than one spare buffer drives beside an old load")
        centre = mean([layout.place(connection[0]) for connection in pins])
        buffer = spares.take(REPEATER, centre)
        output = f"{PREFIX}{buffer}_x"
        new_nets.add(output)
        for connection in pins:
            connection[2] = output
        connections.append([buffer, "A", bit])
        connections.append([buffer, "X", output])
        line = f"{buffer} repeats {plain_name(bit)} for {len(pins)} new loads"
        if over(bit):
            movable = [load for load in old_loads(bit) if load[0] != "port" and routed.kind(load[0]) != "block"
                       and not HELD.match(load[0])]
            if not movable:
                raise PlanError(f"{bit} is full and has no load that the spare buffer can take")
            load = min(movable, key=lambda item: (distance(centre, layout.place(item[0])), item))
            connections.append([load[0], load[1], output])
            moved.append(load)
            removed_pins.setdefault(bit, set()).add(load)
            line += f" and {plain_name(load[0])}/{load[1]}"
        repeaters.append(line)
    for bit in sorted({connection[2] for connection in connections}):
        if bit not in tie_nets and over(bit):
            raise PlanError(f"{bit} ends with more than {FANOUT_LIMIT} loads")

    # LONG NETS
    # A new net that a spare gate or flop drives over more than LONG_NET goes
    # behind the free spare buffer nearest its driver, which takes its far
    # loads, the longest net first: a gate of drive one slowed such a net by
    # up to 4 ns at the slow corner. Routed nets come after the new ones, as
    # their drivers are mostly buffers of the flow. A buffer farther than NEAR_BUFFER from
    # the driver would not help, and the net is left to the repair.
    long_nets = []
    reach = {}
    for bit in sorted(new_nets):
        drivers = [connection[0] for connection in connections if connection[2] == bit and not is_load(connection)]
        if len(drivers) != 1 or spares.used.get(drivers[0]) == REPEATER:
            continue
        here = layout.place(drivers[0])
        far = [connection for connection in new_loads(bit) if distance(here, layout.place(connection[0])) > NEAR_DRIVER]
        if far and max(distance(here, layout.place(connection[0])) for connection in far) > LONG_NET:
            reach[bit] = (max(distance(here, layout.place(connection[0])) for connection in far), here, far)
    # A routed net whose new loads lie far from every pin that it has takes
    # the buffer at its pin nearest them, so that its own wire grows little.
    for bit in sorted({connection[2] for connection in connections}):
        if bit not in routed.driver or bit in tie_nets:
            continue
        points = [point for point in [layout.driver_place(bit)] + [layout.place(load[0]) for load in old_loads(bit) if load[0] != "port"]
                  if point is not None]
        far = [connection for connection in new_loads(bit)
               if min(distance(layout.place(connection[0]), point) for point in points) > LONG_NET]
        if far:
            centre = mean([layout.place(connection[0]) for connection in far])
            here = min(points, key=lambda point: distance(point, centre))
            reach[bit] = (max(distance(here, layout.place(connection[0])) for connection in far), here, far)
    for bit in sorted(reach, key=lambda name: (name in routed.driver, -reach[name][0], name)):
        length, here, far = reach[bit]
        candidates = spares.free.get(REPEATER, [])
        if not candidates or min(distance(here, layout.place(name)) for name in candidates) > NEAR_BUFFER:
            long_nets.append(f"{plain_name(bit)} runs {length:.0f} um with no free spare buffer within {NEAR_BUFFER:.0f} um")
            continue
        buffer = spares.take(REPEATER, here)
        output = f"{PREFIX}{buffer}_x"
        new_nets.add(output)
        for connection in far:
            connection[2] = output
        connections.append([buffer, "A", bit])
        connections.append([buffer, "X", output])
        long_nets.append(f"{buffer} drives {len(far)} far loads of {plain_name(bit)} over {length:.0f} um, "
                         f"{distance(here, layout.place(buffer)):.0f} um from the net")
        # A crossing net goes on from spare buffer to spare buffer towards its
        # loads, each hop within reach round the partitions, the corridors'
        # repeaters among them.
        target = mean([layout.place(connection[0]) for connection in far])
        last = buffer
        while ways.distance(target, layout.place(last)) > HOP:
            here = layout.place(last)
            left = ways.distance(target, here)
            choices = [(ways.distance(target, layout.place(name)), name) for name in spares.free.get(REPEATER, [])
                       if distance(here, layout.place(name)) <= HOP and ways.distance(here, layout.place(name)) <= HOP
                       and ways.distance(target, layout.place(name)) <= left - PROGRESS]
            if not choices:
                long_nets.append(f"  {plain_name(bit)}: no free spare buffer within {HOP:.0f} um of {last} "
                                 f"on the way to its loads, {left:.0f} um left")
                break
            hop = spares.take(REPEATER, layout.place(min(choices)[1]))
            step = f"{PREFIX}{hop}_x"
            new_nets.add(step)
            for connection in far:
                connection[2] = step
            connections.append([hop, "A", output])
            connections.append([hop, "X", step])
            long_nets.append(f"  {hop} repeats it {ways.distance(here, layout.place(hop)):.0f} um on, "
                             f"{ways.distance(target, layout.place(hop)):.0f} um from its loads")
            last = hop
            output = step

    # NETS TO ROUTE AGAIN
    # Every net whose pins change: the new nets, the routed nets that gain or
    # lose a pin and the tie nets of the spares taken.
    rerouted = set(new_nets)
    for instance, pin, bit in connections:
        rerouted.add(bit)
        old_bit = routed.instances[instance]["pins"].get(pin)
        if old_bit is not None:
            rerouted.add(old_bit)
    # A spare's tie net loses the inputs that the plan moves, but an inverter
    # that holds pins high keeps its input there.
    holding = {line.split()[0] for line in high_report}
    for instance in spares.used:
        if instance not in holding:
            rerouted.add(layout.tie_net(instance))

    # PLAN FOR THE DATABASE
    function_texts = read_function_texts(arguments.liberty, set(spares.used.values()))
    lines = [f"set plan_new_nets [list {' '.join(tcl_word(bit) for bit in sorted(new_nets))}]"]
    lines.append("set plan_spares [list \\")
    for instance, master in sorted(spares.used.items()):
        lines.append(f"  [list {tcl_word(instance)} {tcl_word(master)}] \\")
    lines.append("]")
    lines.append("set plan_connections [list \\")
    for instance, pin, bit in sorted(connections):
        lines.append(f"  [list {tcl_word(instance)} {tcl_word(pin)} {tcl_word(bit)}] \\")
    lines.append("]")
    lines.append(f"set plan_rerouted [list {' '.join(tcl_word(bit) for bit in sorted(rerouted))}]")
    Path(arguments.tcl).write_text("\n".join(lines) + "\n")

    # REPORT
    by_instance = {}
    for instance, pin, bit in connections:
        by_instance.setdefault(instance, {})[pin] = bit
    realized = {instance: node for node, instance in assigned.items()}
    counts = [
        ("endpoints whose cone differs in structure", sum(1 for key in new_ends if key in old_ends and new_ends[key]["pins"] != old_ends[key]["pins"])),
        ("  of them with the same function, kept", methods[("exhaustive", True)] + methods[("proof", True)]),
        ("  pins without a proof, taken as changed", methods[("unproven", False)]),
        ("changed registers", sum(1 for key, _ in changed if key[0] == "register")),
        ("changed ports and block pins", sum(1 for key, _ in changed if key[0] != "register")),
        ("new registers", len(added)),
        ("registers that the new netlist lacks, left in place", len(removed)),
        ("cone nets taken from the routed layout", len(walk.reused)),
        ("  routed nets alike without a proof", walk.unproven),
        ("spare gates for the cones", len(walk.gates)),
        ("spare flops for new registers", len(flops)),
        ("pins held high", len(high_loads)),
        ("  spare inverters holding them", len(high_report)),
        ("spare buffers for fan-out", len(repeaters)),
        ("spare buffers for long nets", sum(1 for line in long_nets if line.startswith("spare_"))),
        ("  spare buffers repeating them on the way", sum(1 for line in long_nets if line.startswith("  spare_"))),
        ("  crossing nets short of a repeater", sum(1 for line in long_nets if "no free spare buffer within" in line)),
        ("spares used", len(spares.used)),
        ("new nets", len(new_nets)),
        ("nets to route again", len(rerouted)),
    ]
    with open(arguments.report, "w") as report:
        report.write(f"old netlist    {arguments.old}\nnew netlist    {arguments.new}\nspare netlist  {arguments.spare}\n"
                     f"routed layout  {arguments.routed}\n\n")
        for label, value in counts:
            report.write(f"{label:<52} {value:6d}\n")
        report.write("\nCHANGED ENDPOINTS\n")
        for key, pins in changed:
            report.write(f"  {key[0]:<9} {plain_name(key[1])}  {' '.join(pins)}\n")
        report.write("\nNEW REGISTERS\n")
        for base, name in sorted(new_registers.items()):
            report.write(f"  {plain_name(base)}  on {assigned[('flop', base)]}\n")
        for line in reset_report:
            report.write(f"  {line}\n")
        report.write("\nREGISTERS THAT THE NEW NETLIST LACKS\n")
        for key in removed:
            report.write(f"  {plain_name(key[1])}\n")
        report.write("\nSPARES NEEDED BY MASTER, AND FREE BEFORE\n")
        used = Counter(spares.used.values())
        for master in sorted(set(used) | set(spares.free)):
            report.write(f"  {master:<28} {used.get(master, 0):5d} {used.get(master, 0) + spares.count(master):5d}\n")
        report.write("\nNETS TAKEN FROM THE ROUTED LAYOUT\n")
        for bit, offer in sorted(walk.reused.items()):
            report.write(f"  {plain_name(offer)}  for {plain_name(bit)}\n")
        report.write("\nPINS HELD HIGH\n")
        for line in high_report:
            report.write(f"  {line}\n")
        report.write("\nSPARE BUFFERS FOR FAN-OUT\n")
        for line in repeaters:
            report.write(f"  {line}\n")
        report.write("\nSPARE BUFFERS FOR LONG NETS\n")
        for line in long_nets:
            report.write(f"  {line}\n")
        report.write("\nSOLVER ANSWERS\n")
        for line in solver_log:
            report.write(f"  {line}\n")
        report.write("\nSPARES USED\n")
        used_lines = []
        for instance, master in sorted(spares.used.items()):
            node = realized.get(instance)
            nets = by_instance.get(instance, {})
            pins = " ".join(f"{pin}={plain_name(bit)}" for pin, bit in sorted(nets.items()))
            if node is None:
                role = "constant 1" if any(line.startswith(f"{instance} holds") for line in high_report) else "repeater"
            elif node[0] == "flop":
                role = f"register {plain_name(node[1])}"
            else:
                role = "gate of a new cone"
            if node is not None and node[0] == "flop":
                function = f"{plain_name(nets['Q'])} <= {plain_name(nets['D'])} at the clock, cleared by {plain_name(nets['RESET_B'])}"
            else:
                function = "; ".join(f"{plain_name(nets.get(pin, pin))} = {with_nets(text, nets)}"
                                     for pin, text in sorted(function_texts.get(master, {}).items()))
            x, y = layout.place(instance)
            report.write(f"  {instance}  {master}  {role}  {function}  at {x:.2f} {y:.2f}\n")
            used_lines.append(f"{instance}\t{master}\t{role}\t{function}\n")
    Path(arguments.tcl).with_name("used.txt").write_text("".join(used_lines))


if __name__ == "__main__":
    main()
