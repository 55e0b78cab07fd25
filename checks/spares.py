#!/usr/bin/env python3

import argparse
import math
import re
import sys
import time
from pathlib import Path

from xchg_latency import CheckFailure, counted, fail, plain, read_cells

SPARE = re.compile(r"^spare_(\d+)_(\d+)$")
SPARE_TIE = re.compile(r"^spare_(\d+)_(\d+)_tie$")
TIE_MASTER = "sg13g2_tielo"
DELAY_CELL = re.compile(r"^sg13g2_dlygate")
TIE_PIN = "L_LO"
REGISTER_KINDS = ("register", "latch")
SWAPPED = ("E", "W", "FE", "FW")
PLACED = ("PLACED", "FIXED")


# LEF
def read_macros(path):
    macros = {}
    name = None
    for number, line in enumerate(Path(path).read_text().split("\n"), 1):
        words = line.split()
        if not words:
            continue
        if words[0] == "MACRO" and len(words) == 2:
            name = words[1]
            macros[name] = {"class": None, "size": None}
        elif name is None:
            continue
        elif words[0] == "END" and words[1:] == [name]:
            if None in macros[name].values():
                fail(f"{path}: macro {name} has no CLASS or SIZE")
            name = None
        elif words[0] == "CLASS" and macros[name]["class"] is None:
            macros[name]["class"] = " ".join(words[1:]).rstrip(" ;")
        elif words[0] == "SIZE":
            match = re.match(r"^SIZE ([\d.]+) BY ([\d.]+) ;$", " ".join(words))
            if not match:
                fail(f"{path}: line {number} holds no SIZE that reads: {line.strip()}")
            macros[name]["size"] = (float(match.group(1)), float(match.group(2)))
    if name is not None:
        fail(f"{path}: macro {name} has no END")
    if not macros:
        fail(f"{path}: no MACRO")
    return macros


# SPARE MIX
def read_cell_list(path, text, name):
    match = re.search(rf"^set {name} \{{([^}}]*)\}}", text, re.M)
    if not match:
        return None
    words = match.group(1).split()
    if not words or len(words) % 2 or not all(word.isdigit() for word in words[1::2]):
        fail(f"{path}: {name} is no list of cells and counts")
    cells = []
    for master, count in zip(words[0::2], words[1::2]):
        cells.extend([master] * int(count))
    return sorted(cells)


class Mix:
    def __init__(self, path):
        text = Path(path).read_text()
        self.path = path
        self.full = read_cell_list(path, text, "spare_mix")
        if self.full is None:
            fail(f"{path}: no spare_mix")
        self.repeater = read_cell_list(path, text, "spare_repeater_mix")
        self.pitch = None
        match = re.search(r"^set spare_repeater_pitch\b(.*)$", text, re.M)
        if match:
            try:
                self.pitch = float(match.group(1))
            except ValueError:
                self.pitch = 0.0
            if not 0.0 < self.pitch < math.inf:
                fail(f"{path}: spare_repeater_pitch is no length: {match.group(1).strip()}")

    def require_repeaters(self):
        for name, value in (("spare_repeater_mix", self.repeater), ("spare_repeater_pitch", self.pitch)):
            if value is None:
                fail(f"{self.path}: no {name}, which corridors need")

    def kind(self, masters):
        masters = sorted(masters)
        if masters == self.full:
            return "full"
        if masters == self.repeater:
            return "repeater"
        return None


# CORRIDORS
# The corridors are the rectangles of the top's floorplan report, its first
# block, down to the pin table. The other lines of that block are sizes,
# outlines and partition boxes, and a line of none of these shapes fails.
FLOORPLAN_NUMBER = re.compile(r"^-?\d+(?:\.\d*)?$")
FLOORPLAN_PARTITION = re.compile(r"^u_part\d+$")
FLOORPLAN_OUTLINES = ("die outline", "core outline")


class Corridor:
    def __init__(self, name, x1, y1, x2, y2):
        self.name = name
        self.box = (x1, y1, x2, y2)
        self.axis = "x" if x2 - x1 >= y2 - y1 else "y"
        self.low, self.high = (x1, x2) if self.axis == "x" else (y1, y2)
        self.length = self.high - self.low
        self.middle = (self.low + self.high) / 2

    def holds(self, x, y):
        x1, y1, x2, y2 = self.box
        return x1 <= x <= x2 and y1 <= y <= y2

    def along(self, x, y):
        return x if self.axis == "x" else y

    # The buffers inside and the longest stretch without one, ends included.
    def stretch(self, buffers):
        positions = sorted(self.along(x, y) for x, y, name in buffers if self.holds(x, y))
        ends = [self.low] + positions + [self.high]
        start, end = max(zip(ends, ends[1:]), key=lambda pair: pair[1] - pair[0])
        return len(positions), start, end


def read_corridors(path):
    corridors = []
    lines = Path(path).read_text().split("\n")
    started = False
    for number, line in enumerate(lines, 1):
        words = line.split()
        if not words:
            if started:
                break
            continue
        started = True
        first = next((index for index, word in enumerate(words) if FLOORPLAN_NUMBER.match(word)), len(words))
        name = " ".join(words[:first])
        values = words[first:]
        numbers = [word for word in values if FLOORPLAN_NUMBER.match(word)]
        if not name:
            fail(f"{path}: line {number} has no name: {line.strip()}")
        if values[-1:] == ["um"] and (len(values) == 2 or (len(values) == 4 and values[1] == "x")) \
                and len(numbers) == len(values) // 2:
            continue
        if name in FLOORPLAN_OUTLINES and len(values) >= 6 and len(numbers) == len(values) and len(values) % 2 == 0:
            continue
        if FLOORPLAN_PARTITION.match(name) and len(values) == 5 and len(numbers) == 4 \
                and not FLOORPLAN_NUMBER.match(values[4]):
            continue
        if FLOORPLAN_PARTITION.match(name) or len(values) != 4 or len(numbers) != 4:
            fail(f"{path}: line {number} is neither a corridor x1 y1 x2 y2 nor a size, outline or partition line: "
                 f"{line.strip()}")
        x1, y1, x2, y2 = (float(word) for word in numbers)
        if not (x1 < x2 and y1 < y2):
            fail(f"{path}: line {number}, corridor {name}, is no rectangle from its lower left to its upper right "
                 "corner")
        if any(corridor.name == name for corridor in corridors):
            fail(f"{path}: corridor {name} appears twice")
        corridors.append(Corridor(name, x1, y1, x2, y2))
    if not corridors:
        fail(f"{path}: no corridor")
    return corridors


# DEF
NUMBER = r"-?\d+"
POINT = rf"\( ({NUMBER}) ({NUMBER}) \)"
ORIENT = r"(?:N|S|E|W|FN|FS|FE|FW)"
COMPONENT_ATTRIBUTE = (rf"\+ (?:(PLACED|FIXED|COVER) {POINT} ({ORIENT})|(UNPLACED)|SOURCE (?:NETLIST|DIST|USER|TIMING)"
                       rf"|WEIGHT \d+|REGION \S+|HALO(?: SOFT)?(?: {NUMBER}){{4}}|ROUTEHALO \d+ \S+ \S+"
                       rf"|EEQMASTER \S+|PROPERTY \S+ \S+)")
COMPONENT_ITEMS = re.compile(COMPONENT_ATTRIBUTE)
COMPONENT_START = re.compile(rf"^\s*- (\S+) (\S+)((?:\s+{COMPONENT_ATTRIBUTE})*)\s*(;)?\s*$")
COMPONENT_MORE = re.compile(rf"^\s*((?:{COMPONENT_ATTRIBUTE}\s*)+)(;)?\s*$")
CONNECTION = r"\( \S+ \S+(?: \+ SYNTHESIZED)? \)"
CONNECTION_ITEMS = re.compile(r"\( (\S+) (\S+)(?: \+ SYNTHESIZED)? \)")
NET_ATTRIBUTE = r"\+ (?:USE \w+|SOURCE \w+|WEIGHT \d+|NONDEFAULTRULE \S+|PROPERTY \S+ \S+|FIXEDBUMP|FREQUENCY \S+)"
NET_START = re.compile(rf"^\s*- (\S+)((?:\s+{CONNECTION})*)((?:\s+{NET_ATTRIBUTE})*)\s*(;)?\s*$")
NET_MORE = re.compile(rf"^\s*((?:{CONNECTION}\s*)*)((?:{NET_ATTRIBUTE}\s*)*)(;)?\s*$")
WIRE_POINT = r"\( (?:-?\d+|\*) (?:-?\d+|\*)(?: -?\d+)? \)"
ROUTE = re.compile(rf"^\s*(?:\+ (?:ROUTED|FIXED|COVER|NOSHIELD)|NEW) \S+(?: {WIRE_POINT}| RECT \( (?:{NUMBER} ){{4}}\)"
                   rf"| VIRTUAL \( {NUMBER} {NUMBER} \)| MASK \d+| TAPER| TAPERRULE \S+| STYLE \d+| [A-Za-z_][^\s()]*)*"
                   rf"\s*(;)?\s*$")


class Component:
    __slots__ = ("name", "master", "status", "x", "y", "orient")

    def __init__(self, name, master):
        self.name = name
        self.master = master
        self.status = "UNPLACED"
        self.x = None
        self.y = None
        self.orient = None


class Layout:
    def __init__(self):
        self.design = None
        self.units = None
        self.components = {}
        self.nets = {}             # net to its connections
        self.pin_net = {}          # (component, pin) to net


def read_def(path):
    lines = Path(path).read_text().split("\n")
    layout = Layout()
    sections = {}
    index = 0
    while index < len(lines):
        line = lines[index]
        match = re.match(r"^(COMPONENTS|NETS) (\d+) ;\s*$", line)
        if match:
            name = match.group(1)
            end = index + 1
            while end < len(lines) and lines[end].strip() != f"END {name}":
                end += 1
            if end == len(lines):
                fail(f"{path}: section {name} has no END {name}")
            sections[name] = (index + 1, end, int(match.group(2)))
            index = end
        elif line.startswith("DESIGN "):
            layout.design = line.split()[1]
        elif line.startswith("UNITS DISTANCE MICRONS "):
            layout.units = int(line.split()[3])
        index += 1
    for name in ("COMPONENTS", "NETS"):
        if name not in sections:
            fail(f"{path}: no {name} section")
    if layout.design is None or layout.units is None:
        fail(f"{path}: no DESIGN or UNITS DISTANCE MICRONS line")

    def unparsed(number, section):
        fail(f"{path}: unparsed line {number + 1} in {section}: {lines[number].strip()[:120]}")

    # COMPONENTS
    first, end, count = sections["COMPONENTS"]
    current = None
    for number in range(first, end):
        line = lines[number]
        if not line.strip():
            continue
        match = COMPONENT_START.match(line) if current is None else None
        if match:
            name, master, attributes, closed = match.group(1), match.group(2), match.group(3), match.groups()[-1]
            if name in layout.components:
                fail(f"{path}: component {plain(name)} appears twice")
            current = Component(name, master)
            layout.components[name] = current
        else:
            match = COMPONENT_MORE.match(line) if current is not None else None
            if not match:
                unparsed(number, "COMPONENTS")
            attributes, closed = match.group(1), match.groups()[-1]
        for item in COMPONENT_ITEMS.finditer(attributes):
            if item.group(1):
                current.status = item.group(1)
                current.x, current.y = int(item.group(2)), int(item.group(3))
                current.orient = item.group(4)
            elif item.group(5):
                current.status = "UNPLACED"
        if closed:
            current = None
    if current is not None or len(layout.components) != count:
        fail(f"{path}: COMPONENTS holds {len(layout.components)} of {count} components")

    # NETS
    first, end, count = sections["NETS"]
    current = None
    routed = False
    for number in range(first, end):
        line = lines[number]
        if not line.strip():
            continue
        if current is None:
            match = NET_START.match(line)
            if not match:
                unparsed(number, "NETS")
            current = match.group(1)
            if current in layout.nets:
                fail(f"{path}: net {plain(current)} appears twice")
            layout.nets[current] = []
            routed = False
            connections, closed = match.group(2), match.groups()[-1]
        else:
            match = ROUTE.match(line)
            if match:
                routed = True
                if match.group(1):
                    current = None
                continue
            match = NET_MORE.match(line)
            if not match or (routed and match.group(1)):
                unparsed(number, "NETS")
            connections, closed = match.group(1), match.group(3)
        for component, pin in CONNECTION_ITEMS.findall(connections):
            if component == "*":
                unparsed(number, "NETS")
            key = (component, pin)
            if key in layout.pin_net:
                fail(f"{path}: {plain(component)} {pin} is on nets {plain(layout.pin_net[key])} and {plain(current)}")
            layout.pin_net[key] = current
            layout.nets[current].append(key)
        if closed:
            current = None
    if current is not None or len(layout.nets) != count:
        fail(f"{path}: NETS holds {len(layout.nets)} of {count} nets")
    for component, pin in layout.pin_net:
        if component != "PIN" and component not in layout.components:
            fail(f"{path}: net {plain(layout.pin_net[(component, pin)])} names {plain(component)}, which is no component")
    return layout


def center(component, macros, units):
    width, height = macros[component.master]["size"]
    if component.orient in SWAPPED:
        width, height = height, width
    return (component.x / units + width / 2, component.y / units + height / 2)


# Placed spare gates whose master buffers by its Liberty function, as x y name.
# Delay cells buffer too but are too slow to repeat a long net.
def spare_buffers(layout, cells, macros):
    found = []
    for name, component in layout.components.items():
        cell = cells.get(component.master)
        if not SPARE.match(name) or component.status not in PLACED or cell is None or component.master not in macros:
            continue
        if cell.buffer_kind() == "buffer" and not DELAY_CELL.match(component.master):
            found.append((*center(component, macros, float(layout.units)), name))
    return found


# NEAREST SPARE
class Buckets:
    def __init__(self, points, area):
        self.size = max(math.sqrt(area / len(points)), 1.0)
        self.grid = {}
        for point in points:
            self.grid.setdefault(self.key(point[0], point[1]), []).append(point)
        keys = list(self.grid)
        self.low = (min(key[0] for key in keys), min(key[1] for key in keys))
        self.high = (max(key[0] for key in keys), max(key[1] for key in keys))

    def key(self, x, y):
        return (int(math.floor(x / self.size)), int(math.floor(y / self.size)))

    def nearest(self, x, y):
        column, row = self.key(x, y)
        reach = max(abs(column - self.low[0]), abs(column - self.high[0]), abs(row - self.low[1]), abs(row - self.high[1]))
        best = None
        for ring in range(reach + 1):
            # A point of ring r lies more than r - 1 squares away on one axis.
            if best is not None and (ring - 1) * self.size > best[0]:
                break
            for i in range(column - ring, column + ring + 1):
                rows = range(row - ring, row + ring + 1) if abs(i - column) == ring else (row - ring, row + ring)
                for j in rows:
                    for point in self.grid.get((i, j), ()):
                        distance = abs(point[0] - x) + abs(point[1] - y)
                        if best is None or distance < best[0]:
                            best = (distance, point)
        return best


# CHECK
def check(args):
    started = time.monotonic()
    for path in (args.def_file, args.lef, args.lib, args.mix, args.corridors):
        if path is not None and not Path(path).is_file():
            fail(f"missing file {path}")
    macros = read_macros(args.lef)
    cells = read_cells(args.lib)
    mix = Mix(args.mix)
    corridors = None
    if args.corridors:
        mix.require_repeaters()
        corridors = read_corridors(args.corridors)
    layout = read_def(args.def_file)
    if layout.design != args.level:
        fail(f"{args.def_file} holds design {layout.design}, not {args.level}")
    units = float(layout.units)
    faults = []

    def describe(key):
        return f"port {key[1]}" if key[0] == "PIN" else f"{plain(key[0])} {key[1]}"

    def drivers(net):
        found = []
        for key in layout.nets[net]:
            cell = None if key[0] == "PIN" else cells.get(layout.components[key[0]].master)
            if cell is not None and key[1] in cell.outputs:
                found.append((key, cell))
        return found

    # SPARES AND TIE CELLS
    spares = {}
    ties = {}
    for name, component in layout.components.items():
        if not name.startswith("spare_"):
            continue
        match = SPARE.match(name)
        tie = SPARE_TIE.match(name)
        if match:
            spares[name] = (int(match.group(1)), int(match.group(2)))
        elif tie:
            ties[name] = (int(tie.group(1)), int(tie.group(2)))
        else:
            faults.append(f"{plain(name)} ({component.master}) is named as a spare but is neither spare_G_K nor spare_G_K_tie")
    if not spares:
        fail(f"{args.def_file} holds no spares")
    order = sorted(spares, key=lambda name: spares[name])
    for name in ties:
        if name[:-len("_tie")] not in spares:
            faults.append(f"tie cell {name} has no spare {name[:-len('_tie')]}")

    rows = []
    for name in order:
        component = layout.components[name]
        master = component.master
        cell = cells.get(master)
        tie_name = f"{name}_tie"
        low_name = f"{name}_low"
        notes = []
        if master not in macros or cell is None:
            faults.append(f"{name} is a {master}, which the LEF or Liberty lacks")
            rows.append((name, master, "-", "-", component.orient or "-", component.status, "unknown master", "-", "-"))
            continue
        if component.status not in PLACED:
            faults.append(f"{name} ({master}) is {component.status}")

        # Tie cell
        tie = layout.components.get(tie_name)
        tie_net = layout.pin_net.get((tie_name, TIE_PIN))
        tie_fault = None
        if tie is None:
            tie_fault = f"has no tie cell {tie_name}"
        elif tie.master != TIE_MASTER:
            tie_fault = f"has tie cell {tie_name} of master {tie.master}, not {TIE_MASTER}"
        elif tie.status not in PLACED:
            tie_fault = f"has its tie cell {tie_name} {tie.status}"
        elif tie_net != low_name:
            tie_fault = f"has its tie cell's {TIE_PIN} on net {plain(tie_net) if tie_net else 'none'}, not {low_name}"
        if tie_fault:
            faults.append(f"{name} ({master}) {tie_fault}")
            notes.append("tie cell fault")
        else:
            strangers = [key for key in layout.nets[tie_net] if key[0] not in (name, tie_name)]
            if strangers:
                faults.append(f"tie net {low_name} of {name} also carries {describe(strangers[0])}"
                              + (f" and {counted(len(strangers) - 1, 'more pin')}" if len(strangers) > 1 else ""))
                notes.append("tie net shared")

        # Inputs
        clock_pin = cell.clock if cell.kind == "register" else None
        untied = 0
        for pin in sorted(cell.inputs - {clock_pin}):
            net = layout.pin_net.get((name, pin))
            if net is None:
                faults.append(f"{name} ({master}) input {pin} is open")
                untied += 1
            elif net != low_name:
                faults.append(f"{name} ({master}) input {pin} is on net {plain(net)}, not on its tie net {low_name}")
                untied += 1
        if tie_fault:
            tie_state = "untied"
        elif untied:
            tie_state = f"untied, {untied} off the tie net"
        else:
            tie_state = "tied"

        # Clock
        clock = "-"
        if clock_pin:
            net = layout.pin_net.get((name, clock_pin))
            found = [] if net is None else drivers(net)
            driver_cell = found[0][1] if len(found) == 1 else None
            if net is None:
                faults.append(f"{name} ({master}) clock {clock_pin} is open")
                clock = "open"
            elif driver_cell is None or driver_cell.buffer_kind() is None:
                found = [f"{plain(key[0])} ({cell.name})" for key, cell in found]
                found += [describe(key) for key in layout.nets[net] if key[0] == "PIN"]
                found = ", ".join(found) or "no cell"
                faults.append(f"{name} ({master}) clock {clock_pin} is on net {plain(net)}, driven by {found}, "
                              f"not by one clock buffer or inverter")
                clock = f"{plain(net)} bad"
            else:
                clock = f"{plain(net)} ({driver_cell.name})"

        # Outputs
        loads = 0
        for pin in sorted(cell.outputs):
            net = layout.pin_net.get((name, pin))
            if net is None:
                continue
            others = [key for key in layout.nets[net] if key != (name, pin)]
            if others:
                loads += len(others)
                faults.append(f"{name} ({master}) output {pin} drives {describe(others[0])} on net "
                              f"{plain(net)}" + (f" and {counted(len(others) - 1, 'more pin')}" if len(others) > 1 else ""))
        output = "open" if not loads else counted(loads, "load")

        if component.status in PLACED:
            where = (f"{component.x / units:.3f}", f"{component.y / units:.3f}")
        else:
            where = ("-", "-")
        rows.append((name, master, *where, component.orient or "-", component.status,
                     ", ".join([tie_state] + notes), clock, output))

    # SUMMARY
    by_master = {}
    for name in order:
        master = layout.components[name].master
        count, area = by_master.get(master, (0, 0.0))
        size = macros.get(master, {"size": (0.0, 0.0)})["size"]
        by_master[master] = (count + 1, area + size[0] * size[1])
    tie_area = sum(math.prod(macros[layout.components[name].master]["size"]) for name in ties
                   if layout.components[name].master in macros)
    spare_area = sum(area for count, area in by_master.values())
    cell_area = 0.0
    for component in layout.components.values():
        macro = macros.get(component.master)
        if macro and macro["class"].startswith("CORE") and macro["class"] != "CORE SPACER":
            cell_area += macro["size"][0] * macro["size"][1]
    members = {}
    for name in order:
        members.setdefault(spares[name][0], []).append(name)
    groups = sorted(members)
    kinds = {group: mix.kind(layout.components[name].master for name in members[group]) for group in groups}
    full_groups = [group for group in groups if kinds[group] == "full"]
    sites = [group for group in groups if kinds[group] == "repeater"]
    differing = [str(group) for group in groups if kinds[group] is None]

    # REGISTERS
    registers = []
    blocks = 0
    for name, component in layout.components.items():
        cell = cells.get(component.master)
        if name in spares or name in ties:
            continue
        if cell is None or cell.kind not in REGISTER_KINDS:
            if component.master not in macros:
                blocks += 1
            continue
        if component.master not in macros:
            fail(f"register {plain(name)} is a {component.master}, which the LEF lacks")
        if component.status not in PLACED:
            fail(f"register {plain(name)} ({component.master}) is {component.status}, no distance can be measured")
        registers.append((*center(component, macros, units), name))
    if not registers:
        fail(f"{args.def_file} holds no registers")

    # DISTANCES
    xs = [register[0] for register in registers]
    ys = [register[1] for register in registers]
    area = max((max(xs) - min(xs)) * (max(ys) - min(ys)), 1.0)
    distances = []
    for master in sorted(by_master):
        points = [(*center(layout.components[name], macros, units), name) for name in order
                  if layout.components[name].master == master and layout.components[name].status in PLACED]
        if not points:
            distances.append((master, 0, "-", "none placed", "-", "-"))
            continue
        buckets = Buckets(points, area)
        worst = None
        for x, y, name in registers:
            distance, point = buckets.nearest(x, y)
            if worst is None or distance > worst[0]:
                worst = (distance, name, x, y, point[2])
        distance, register, x, y, spare = worst
        distances.append((master, len(points), f"{distance:.1f}", plain(register), f"{x:.1f} {y:.1f}", spare))

    # CORRIDORS
    corridor_rows = []
    if corridors is not None:
        buffers = spare_buffers(layout, cells, macros)
        buffer_masters = sorted({layout.components[name].master for x, y, name in buffers})
        for corridor in corridors:
            count, start, end = corridor.stretch(buffers)
            over = end - start > mix.pitch
            if over or not count:
                faults.append(f"corridor {corridor.name}: {end - start:.1f} um from {start:.2f} to {end:.2f} without a "
                              f"spare repeater" + (", its whole length" if not count else "")
                              + (f", over the pitch of {mix.pitch:g} um" if over else ""))
            corridor_rows.append((corridor.name, corridor.axis, f"{corridor.low:.2f}", f"{corridor.high:.2f}",
                                  f"{corridor.length:.1f}", count, f"{end - start:.1f}", f"{start:.2f}", f"{end:.2f}",
                                  "FAIL" if over or not count else "PASS"))
        outside = [str(group) for group in sites
                   if not any(corridor.holds(x, y) for corridor in corridors for x, y, name in buffers
                              if spares[name][0] == group)]

    # REPORT
    if faults:
        verdict = f"FAIL spares {args.level}: {faults[0]}"
        if len(faults) > 1:
            verdict += f" ({counted(len(faults) - 1, 'more fault')})"
    else:
        verdict = (f"PASS spares {args.level}: {len(order)} spares in {len(groups)} groups, all placed, "
                   f"tied and with open outputs")
        if corridors is not None:
            verdict += (f", no stretch over {mix.pitch:g} um without a spare buffer in "
                        f"{counted(len(corridors), 'corridor')}")

    def table(header, body):
        widths = [max(len(str(row[column])) for row in [header] + body) for column in range(len(header))]
        return ["  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip() for row in [header] + body]

    summary = table(("master", "spares", "area um2"),
                    [(master, count, f"{area:.1f}") for master, (count, area) in sorted(by_master.items())]
                    + [("spare gates", len(order), f"{spare_area:.1f}"),
                       (f"tie cells {TIE_MASTER}", len(ties), f"{tie_area:.1f}"),
                       ("spares with tie cells", len(order) + len(ties), f"{spare_area + tie_area:.1f}")])
    reach = table(("master", "spares", "largest distance um", "register", "register at um", "nearest spare"),
                  distances)
    listing = table(("spare", "master", "x um", "y um", "orient", "status", "inputs", "clock", "outputs"), rows)
    report = [verdict,
              f"layout {args.def_file}",
              "",
              f"{len(order)} spare gates in {len(groups)} groups, each gate with its own tie cell. "
              f"{len(full_groups)} are full groups",
              f"with the full mix of {len(mix.full)} cells that {Path(args.mix).name} now gives, and "
              + (f"{len(sites)} are repeater sites with its" if mix.repeater else "none are repeater sites, as it"),
              (f"repeater mix of {len(mix.repeater)} cells." if mix.repeater else "gives no repeater mix.")
              + " Register groups and groups beside a unit hold the same mix and count",
              "together as full groups. A group that holds neither mix is listed, not failed, as the mixes",
              "may have changed since the layout was made.",
              *([f"Groups off the mixes: {' '.join(differing)}."] if differing else []),
              f"Spares with their tie cells take {spare_area + tie_area:.1f} um2, "
              f"{100 * (spare_area + tie_area) / cell_area:.2f} % of the {cell_area:.1f} um2 of all standard cells "
              f"but fill.",
              "",
              *summary,
              "",
              f"Largest distance from a register of {args.level} to the nearest spare of each master, measured",
              f"Manhattan between cell centers. The registers are the {len(registers)} standard cells with an ff",
              f"or latch group in {Path(args.lib).name}, spares aside. The {blocks} components whose",
              "masters the standard-cell LEF lacks, macros and blocks, are not counted.",
              "",
              *reach,
              "",
              "corridors:"]
    if corridors is None:
        report += [f"None given for {args.level}, so no corridor is judged."]
    else:
        report += [f"The {len(corridors)} corridors of {Path(args.corridors).name} against the repeater pitch of "
                   f"{mix.pitch:g} um that {Path(args.mix).name} gives.",
                   "A spare buffer is a spare gate whose master buffers by its Liberty function, in a repeater site",
                   "or a full group, and counts where its cell center lies in the corridor. A stretch runs along",
                   "the long axis from each end of the corridor to the nearest buffer and between neighbors.",
                   f"The spare masters that count so are {' and '.join(buffer_masters) or 'none'}.",
                   *([f"Repeater sites with no buffer in a corridor: {' '.join(outside)}."] if outside else []),
                   "",
                   *table(("corridor", "axis", "from um", "to um", "length um", "buffers", "longest stretch um",
                           "stretch from um", "stretch to um", "result"), corridor_rows)]
    if faults:
        report += ["", "faults:"] + [f"  {line}" for line in faults]
    report += ["", f"run time {time.monotonic() - started:.1f} s"]
    listing_text = ["", "spares:", "Place is the lower left corner. Inputs tied means every input but the clock on",
                    "the spare's own tie net, clock names the net and its driver, outputs open means no net",
                    "or a net with no other pin.", "", *listing]
    Path(args.out).parent.mkdir(parents=True, exist_ok=True)
    Path(args.out).write_text("\n".join(report + listing_text) + "\n")
    print("\n".join(report))
    if faults:
        print(verdict)
    return 1 if faults else 0


# BAD INPUT
def untie(args):
    if not Path(args.def_file).is_file():
        fail(f"missing file {args.def_file}")
    lines = Path(args.def_file).read_text().split("\n")
    connection = f" ( {args.spare} {args.pin} )"
    found = [number for number, line in enumerate(lines) if connection in line]
    if len(found) != 1:
        fail(f"{args.def_file}: {args.spare} {args.pin} is on {len(found)} lines, not one")
    number = found[0]
    lines[number] = lines[number].replace(connection, "", 1)
    where = "left open"
    if args.net:
        nets = next((index for index, line in enumerate(lines) if line.startswith("NETS ")), len(lines))
        pattern = re.compile(rf"^\s*- {re.escape(args.net)}(\s|$)")
        opening = [index for index in range(nets, len(lines)) if pattern.match(lines[index])]
        if len(opening) != 1:
            fail(f"{args.def_file}: net {args.net} opens {len(opening)} lines, not one")
        head = f"- {args.net}"
        lines[opening[0]] = lines[opening[0]].replace(head, head + connection, 1)
        where = f"moved onto net {args.net}"
    if not lines[number].strip():
        del lines[number]
    Path(args.out).parent.mkdir(parents=True, exist_ok=True)
    Path(args.out).write_text("\n".join(lines))
    print(f"{args.out}: {args.spare} {args.pin} taken off its tie net and {where}")
    return 0


# One group taken out: its components, their connections, and its tie nets
# once they are empty. The group is one whose removal alone turns a corridor
# from within the pitch to over it, for auto the repeater site that opens the
# longest stretch.
def remove(args):
    for path in (args.def_file, args.lef, args.lib, args.mix, args.corridors):
        if not Path(path).is_file():
            fail(f"missing file {path}")
    macros = read_macros(args.lef)
    cells = read_cells(args.lib)
    mix = Mix(args.mix)
    mix.require_repeaters()
    corridors = read_corridors(args.corridors)
    layout = read_def(args.def_file)

    # Groups
    members = {}
    for name in layout.components:
        match = SPARE.match(name) or SPARE_TIE.match(name)
        if match:
            members.setdefault(int(match.group(1)), []).append(name)
    if not members:
        fail(f"{args.def_file} holds no spares")

    def kind(group):
        return mix.kind(layout.components[name].master for name in members[group] if SPARE.match(name))

    buffers = spare_buffers(layout, cells, macros)

    # The corridor where the group's removal opens the longest stretch
    def opening(group):
        own = [buffer for buffer in buffers if int(SPARE.match(buffer[2]).group(1)) == group]
        kept = [buffer for buffer in buffers if int(SPARE.match(buffer[2]).group(1)) != group]
        best = None
        for corridor in corridors:
            inside = [corridor.along(x, y) for x, y, name in own if corridor.holds(x, y)]
            if not inside:
                continue
            before = corridor.stretch(buffers)
            after = corridor.stretch(kept)
            found = (after[2] - after[1], corridor, before, after, abs(sum(inside) / len(inside) - corridor.middle))
            if best is None or found[0] > best[0]:
                best = found
        return best

    def shows(found):
        length, corridor, before, after, offset = found
        return before[0] and before[2] - before[1] <= mix.pitch and length > mix.pitch

    if args.group == "auto":
        sites = [group for group in sorted(members) if kind(group) == "repeater"]
        if not sites:
            fail(f"{args.def_file} holds no repeater site, no group of the masters of spare_repeater_mix")
        found = [(group, opening(group)) for group in sites]
        found = [(group, opened) for group, opened in found if opened is not None and shows(opened)]
        if not found:
            fail(f"{args.def_file}: the removal of none of its {counted(len(sites), 'repeater site')} alone takes "
                 f"a corridor over the pitch of {mix.pitch:g} um")
        group, opened = max(found, key=lambda item: (item[1][0], item[1][1].length, -item[1][4], -item[0]))
    else:
        if not args.group.isdigit() or int(args.group) not in members:
            fail(f"{args.def_file} holds no spare group {args.group}")
        group = int(args.group)
        opened = opening(group)
        if opened is None:
            fail(f"group {group} has no spare buffer in a corridor")
        if not shows(opened):
            length, corridor, before, after, offset = opened
            fail(f"group {group}: corridor {corridor.name} has a longest stretch of {before[2] - before[1]:.1f} um "
                 f"with the group and {length:.1f} um without it, so its removal alone does not take it over "
                 f"the pitch of {mix.pitch:g} um")
    length, corridor, before, after, offset = opened
    names = set(members[group])
    nets = {net for net, keys in layout.nets.items()
            if net in {f"{name}_low" for name in names} and all(key[0] in names for key in keys)}

    # Statements of COMPONENTS and NETS
    lines = Path(args.def_file).read_text().split("\n")
    connection = re.compile(r" \( (\S+) (\S+)(?: \+ SYNTHESIZED)? \)")
    written = []
    section = None
    statement = []
    taken = {"COMPONENTS": 0, "NETS": 0}
    heads = {}
    for line in lines:
        words = line.split()
        if section is None:
            if words[:1] in (["COMPONENTS"], ["NETS"]) and len(words) == 3:
                section = words[0]
                heads[section] = len(written)
            written.append(line)
            continue
        if not statement and words == ["END", section]:
            section = None
            written.append(line)
            continue
        if not statement and not words:
            written.append(line)
            continue
        if not statement and (words[0] != "-" or len(words) < 2):
            fail(f"{args.def_file}: {section} holds a statement that does not open with - NAME: {line.strip()[:120]}")
        statement.append(line)
        if not line.rstrip().endswith(";"):
            continue
        name = statement[0].split()[1]
        if section == "COMPONENTS" and name in names or section == "NETS" and name in nets:
            taken[section] += 1
        else:
            if section == "NETS":
                edited = [connection.sub(lambda match: "" if match.group(1) in names else match.group(0), part)
                          for part in statement]
                statement = [part for part, old in zip(edited, statement) if part.strip() or not old.strip()]
            written.extend(statement)
        statement = []
    if section is not None or statement:
        fail(f"{args.def_file}: section {section} does not end")
    if taken["COMPONENTS"] != len(names) or taken["NETS"] != len(nets):
        fail(f"{args.def_file}: took {taken['COMPONENTS']} of {len(names)} components and {taken['NETS']} of "
             f"{len(nets)} tie nets of group {group}")
    for section, index in heads.items():
        count = int(written[index].split()[1]) - taken[section]
        written[index] = f"{section} {count} ;"
    output = "\n".join(written)
    left = re.search(rf"(?<![\w.\\])spare_{group}_\d+(?:_tie)?(?![\w\[\\])", output)
    if left:
        fail(f"{args.def_file}: {left.group(0)} is still named after the removal of group {group}")
    Path(args.out).parent.mkdir(parents=True, exist_ok=True)
    Path(args.out).write_text(output)

    # The copy reads back
    copy = read_def(args.out)
    if len(copy.components) != len(layout.components) - len(names) or len(copy.nets) != len(layout.nets) - len(nets):
        fail(f"{args.out} does not read back with group {group} taken out")
    described = {"repeater": "a repeater site", "full": "a full group", None: "a group off the mixes"}[kind(group)]
    print(f"{args.out}: group {group}, {described}, taken out with "
          f"{counted(len(names), 'component')} and {counted(len(nets), 'tie net')}. Corridor {corridor.name} then "
          f"has {length:.1f} um from {after[1]:.2f} to {after[2]:.2f} without a spare buffer, "
          f"{before[2] - before[1]:.1f} um at most before.")
    print(f"group: {group}")
    print(f"corridor: {corridor.name}")
    return 0


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    measure = commands.add_parser("check")
    measure.add_argument("--def", dest="def_file", required=True)
    measure.add_argument("--level", required=True)
    measure.add_argument("--lef", required=True)
    measure.add_argument("--lib", required=True)
    measure.add_argument("--mix", required=True)
    measure.add_argument("--corridors")
    measure.add_argument("--out", required=True)
    bad = commands.add_parser("untie")
    bad.add_argument("--def", dest="def_file", required=True)
    bad.add_argument("--spare", required=True)
    bad.add_argument("--pin", required=True)
    bad.add_argument("--net")
    bad.add_argument("--out", required=True)
    site = commands.add_parser("remove")
    site.add_argument("--def", dest="def_file", required=True)
    site.add_argument("--group", required=True)
    site.add_argument("--lef", required=True)
    site.add_argument("--lib", required=True)
    site.add_argument("--mix", required=True)
    site.add_argument("--corridors", required=True)
    site.add_argument("--out", required=True)
    args = parser.parse_args()
    try:
        return {"check": check, "untie": untie, "remove": remove}[args.command](args)
    except CheckFailure as failure:
        if args.command == "check":
            verdict = f"FAIL spares {args.level}: {failure}"
            Path(args.out).parent.mkdir(parents=True, exist_ok=True)
            Path(args.out).write_text(verdict + "\n")
        else:
            verdict = f"FAIL spares bad input: {failure}"
        print(verdict)
        return 1


if __name__ == "__main__":
    sys.exit(main())
