#!/usr/bin/env python3

import argparse
import re
import sys
import time
from pathlib import Path

PART_MASTER = "irc_part"
PARTS = ["u_part0", "u_part1", "u_part2", "u_part3"]
FIELDS = [("data", 16), ("row", 6), ("valid", 1)]
FACING = {"xe": "xw", "xw": "xe"}
SCAN_OUT = re.compile(r"^scan_out\[\d+\]$")
PART_CLOCK = "clk"


class CheckFailure(Exception):
    pass


def fail(message):
    raise CheckFailure(message)


def plain(name):
    return name.replace("\\", "")


def port_bits(side, way):
    bits = []
    for field, width in FIELDS:
        if width == 1:
            bits.append(f"{side}_{way}_{field}")
        else:
            bits.extend(f"{side}_{way}_{field}[{bit}]" for bit in range(width))
    return bits


# LIBERTY
TOKEN = re.compile(r'/\*.*?\*/|\\\n|"(?:[^"\\]|\\.)*"|[{}();:,]|[^\s{}();:,"]+', re.S)


class Group:
    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.attributes = {}
        self.groups = []

    def find(self, kind):
        return [group for group in self.groups if group.kind == kind]


def parse_liberty(path):
    tokens = [token for token in TOKEN.findall(Path(path).read_text())
              if not token.startswith("/*") and token != "\\\n"]
    root = Group("file", [])
    stack = [root]
    position = 0
    while position < len(tokens):
        token = tokens[position]
        if token == "}":
            stack.pop()
            if not stack:
                fail(f"{path}: unbalanced braces")
            position += 1
            continue
        if position + 1 >= len(tokens):
            fail(f"{path}: ends inside a statement")
        following = tokens[position + 1]
        if following == ":":
            end = position + 2
            while end < len(tokens) and tokens[end] not in (";", "}"):
                end += 1
            value = " ".join(tokens[position + 2:end]).strip('"')
            stack[-1].attributes[token] = value
            position = end + 1 if end < len(tokens) and tokens[end] == ";" else end
            continue
        if following == "(":
            if ")" not in tokens[position + 2:position + 4096]:
                fail(f"{path}: unclosed parenthesis after {token}")
            end = tokens.index(")", position + 2)
            args = [arg.strip('"') for arg in tokens[position + 2:end] if arg != ","]
            if end + 1 < len(tokens) and tokens[end + 1] == "{":
                group = Group(token, args)
                stack[-1].groups.append(group)
                stack.append(group)
                position = end + 2
            else:
                position = end + 2 if end + 1 < len(tokens) and tokens[end + 1] == ";" else end + 1
            continue
        fail(f"{path}: unexpected token {token!r}")
    if len(stack) != 1:
        fail(f"{path}: unbalanced braces")
    return root


def names_in(expression):
    return set(re.findall(r"[A-Za-z_][A-Za-z0-9_]*", expression))


class Cell:
    def __init__(self, name):
        self.name = name
        self.kind = "logic"
        self.inputs = set()
        self.outputs = {}          # output pin to the inputs its function reads
        self.clock = None
        self.rising = True
        self.data = set()
        self.scan = set()
        self.gated_clock = None
        self.value = None
        self.function = ""

    def buffer_kind(self):
        if self.kind != "logic" or len(self.inputs) != 1 or len(self.outputs) != 1:
            return None
        source = next(iter(self.inputs))
        function = self.function.replace(" ", "").replace("(", "").replace(")", "")
        return {source: "buffer", "!" + source: "inverter"}.get(function)


def read_cells(path):
    cells = {}
    library = parse_liberty(path).find("library")
    if len(library) != 1:
        fail(f"{path}: no library group")
    for group in library[0].find("cell"):
        cell = Cell(group.args[0])
        cells[cell.name] = cell
        pins = {}
        for pin in group.find("pin"):
            for name in pin.args:
                pins[name] = pin.attributes
        functions = {}
        for name, attributes in pins.items():
            direction = attributes.get("direction")
            if direction == "input":
                cell.inputs.add(name)
            elif direction == "output":
                functions[name] = attributes.get("function", attributes.get("state_function", ""))
                functions[name] += " " + attributes.get("three_state", "")
            elif direction not in ("internal", "inout"):
                fail(f"{path}: {cell.name} pin {name} has direction {direction}")
        cell.outputs = {name: names_in(function) for name, function in functions.items()}
        cell.function = next(iter(functions.values()), "").strip()
        registers = group.find("ff")
        if group.attributes.get("clock_gating_integrated_cell"):
            cell.kind = "clock_gate"
            clock = [name for name, attributes in pins.items() if attributes.get("clock_gate_clock_pin") == "true"]
            gated = [name for name, attributes in pins.items() if attributes.get("clock_gate_out_pin") == "true"]
            if len(clock) != 1 or len(gated) != 1:
                fail(f"{path}: clock gate {cell.name} has no single clock and output pin")
            cell.clock, cell.gated_clock = clock[0], gated[0]
        elif registers:
            cell.kind = "register"
            clocked_on = registers[0].attributes.get("clocked_on", "").replace(" ", "")
            cell.rising = not clocked_on.startswith("!")
            cell.clock = clocked_on.lstrip("!")
            if cell.clock not in cell.inputs:
                fail(f"{path}: register {cell.name} is clocked on {clocked_on!r}")
            state = set(registers[0].args)
            for test in group.find("test_cell"):
                for pin in test.find("pin"):
                    if pin.attributes.get("signal_type") in ("test_scan_in", "test_scan_enable"):
                        cell.scan.update(pin.args)
            cell.data = names_in(registers[0].attributes.get("next_state", "")) - cell.scan
            for name, reads in cell.outputs.items():
                if not reads <= state:
                    fail(f"{path}: register {cell.name} output {name} reads {sorted(reads - state)}")
        elif group.find("latch") or group.find("statetable"):
            cell.kind = "latch"
        elif cell.outputs and not cell.inputs and all(value.strip() in ("0", "1") for value in functions.values()):
            cell.kind = "tie"
            cell.value = cell.function
        elif not cell.outputs:
            cell.kind = "no_output"
    return cells


# DEF
NUMBER = r"-?\d+"
POINT = rf"\( {NUMBER} {NUMBER} \)"
ORIENT = r"(?:N|S|E|W|FN|FS|FE|FW)"
COMPONENT_ATTRIBUTE = (rf"(?:\+ SOURCE (?:NETLIST|DIST|USER|TIMING)|\+ (?:PLACED|FIXED|COVER) {POINT} {ORIENT}"
                       rf"|\+ UNPLACED|\+ WEIGHT \d+)")
COMPONENT_START = re.compile(rf"^\s*- (\S+) (\S+)(?: {COMPONENT_ATTRIBUTE})*( ;)?\s*$")
COMPONENT_MORE = re.compile(rf"^\s*{COMPONENT_ATTRIBUTE}(?: {COMPONENT_ATTRIBUTE})*( ;)?\s*$")
PIN_ATTRIBUTE = re.compile(rf"^(?:\+ NET (\S+)|\+ SPECIAL|\+ DIRECTION (INPUT|OUTPUT|INOUT|FEEDTHRU)|\+ USE \w+"
                           rf"|\+ PORT|\+ LAYER \S+(?: MASK \d+)? {POINT} {POINT}|\+ (?:PLACED|FIXED|COVER) {POINT} {ORIENT})$")
PIN_START = re.compile(r"^\s*- (\S+)((?: \+ [^+;]+)*?)( ;)?\s*$")
PIN_MORE = re.compile(r"^\s*(\+ [^+;]+(?: \+ [^+;]+)*?)( ;)?\s*$")
CONNECTION = r"\( \S+ \S+(?: \+ SYNTHESIZED)? \)"
NET_ATTRIBUTE = r"\+ (?:USE \w+|NONDEFAULTRULE \S+|SOURCE \w+|WEIGHT \d+)"
NET_START = re.compile(rf"^\s*- (\S+)((?: {CONNECTION})*)((?: {NET_ATTRIBUTE})*)( ;)?\s*$")
NET_MORE = re.compile(rf"^\s*((?:{CONNECTION})(?: {CONNECTION})*|)((?:\s*{NET_ATTRIBUTE})*)( ;)?\s*$")
WIRE_POINT = rf"\( (?:{NUMBER}|\*) (?:{NUMBER}|\*)(?: {NUMBER})? \)"
ROUTE = re.compile(rf"^\s*(?:\+ (?:ROUTED|FIXED|COVER|NOSHIELD)|NEW) \S+(?: TAPER| TAPERRULE \S+| STYLE \d+)?"
                   rf"(?: {WIRE_POINT}| RECT \( {NUMBER} {NUMBER} {NUMBER} {NUMBER} \)| MASK \d+| [A-Za-z_]\w*)*\s*?( ;)?\s*$")
CONNECTION_ITEMS = re.compile(r"\( (\S+) (\S+)(?: \+ SYNTHESIZED)? \)")


class Layout:
    def __init__(self):
        self.design = None
        self.masters = {}
        self.ports = {}            # port to (net, direction)
        self.nets = {}             # net to its connections
        self.pin_net = {}          # (component, pin) to net
        self.net_lines = {}        # net to (first line, last line) of its connections


def read_def(path):
    lines = Path(path).read_text().split("\n")
    layout = Layout()
    sections = {}
    index = 0
    while index < len(lines):
        line = lines[index]
        match = re.match(r"^(COMPONENTS|PINS|NETS) (\d+) ;\s*$", line)
        if match:
            name = match.group(1)
            end = index + 1
            while end < len(lines) and lines[end].strip() != f"END {name}":
                end += 1
            if end == len(lines):
                fail(f"{path}: section {name} has no END {name}")
            sections[name] = (index + 1, end, int(match.group(2)))
            index = end
        else:
            design = re.match(r"^DESIGN (\S+) ;\s*$", line)
            if design:
                layout.design = design.group(1)
        index += 1
    for name in ("COMPONENTS", "PINS", "NETS"):
        if name not in sections:
            fail(f"{path}: no {name} section")

    def unparsed(number):
        fail(f"{path}: unparsed line {number + 1} in {section}: {lines[number].strip()[:100]}")

    # COMPONENTS
    section = "COMPONENTS"
    first, end, count = sections[section]
    inside = False
    for number in range(first, end):
        match = COMPONENT_START.match(lines[number])
        if match and not inside:
            layout.masters[match.group(1)] = match.group(2)
            inside = not match.group(3)
            continue
        match = COMPONENT_MORE.match(lines[number])
        if match and inside:
            inside = not match.group(1)
            continue
        unparsed(number)
    if inside or len(layout.masters) != count:
        fail(f"{path}: COMPONENTS holds {len(layout.masters)} of {count} components")

    # PINS
    section = "PINS"
    first, end, count = sections[section]
    current = None
    for number in range(first, end):
        match = PIN_START.match(lines[number])
        if match and current is None:
            current = match.group(1)
            layout.ports[current] = [None, None]
            parts, closed = match.group(2), match.group(3)
        else:
            match = PIN_MORE.match(lines[number])
            if not match or current is None:
                unparsed(number)
            parts, closed = " " + match.group(1), match.group(2)
        for part in re.findall(r"\+ [^+]+", parts):
            item = PIN_ATTRIBUTE.match(part.strip())
            if not item:
                unparsed(number)
            if item.group(1):
                layout.ports[current][0] = item.group(1)
            if item.group(2):
                layout.ports[current][1] = item.group(2)
        if closed:
            if None in layout.ports[current]:
                fail(f"{path}: pin {current} has no net or direction")
            current = None
    if current is not None or len(layout.ports) != count:
        fail(f"{path}: PINS holds {len(layout.ports)} of {count} pins")

    # NETS
    section = "NETS"
    first, end, count = sections[section]
    current = None
    state = None
    for number in range(first, end):
        line = lines[number]
        match = NET_START.match(line) if current is None else None
        if match:
            current = match.group(1)
            if current in layout.nets:
                fail(f"{path}: net {plain(current)} appears twice")
            layout.nets[current] = []
            layout.net_lines[current] = [number, number]
            connections, attributes, closed = match.group(2), match.group(3), match.group(4)
            state = "attributes" if attributes else "connections"
        elif current is not None and ROUTE.match(line):
            state = "route"
            if ROUTE.match(line).group(1):
                current = None
            continue
        elif current is not None:
            match = NET_MORE.match(line)
            if not match or not (match.group(1) or match.group(2) or match.group(3)):
                unparsed(number)
            connections, attributes, closed = match.group(1), match.group(2), match.group(3)
            if connections and state != "connections":
                unparsed(number)
            if connections:
                layout.net_lines[current][1] = number
            if attributes:
                state = "attributes"
        else:
            unparsed(number)
        for component, pin in CONNECTION_ITEMS.findall(" " + connections.strip()):
            if component == "*":
                unparsed(number)
            key = ("PIN", pin) if component == "PIN" else (component, pin)
            if key in layout.pin_net:
                fail(f"{path}: {plain(key[0])} {key[1]} is on nets {plain(layout.pin_net[key])} and {plain(current)}")
            layout.pin_net[key] = current
            layout.nets[current].append(key)
        if closed:
            current = None
    if current is not None or len(layout.nets) != count:
        fail(f"{path}: NETS holds {len(layout.nets)} of {count} nets")
    for key in layout.pin_net:
        if key[0] == "PIN" and key[1] not in layout.ports:
            fail(f"{path}: net {plain(layout.pin_net[key])} names port {key[1]}, which PINS lacks")
        if key[0] != "PIN" and key[0] not in layout.masters:
            fail(f"{path}: net {plain(layout.pin_net[key])} names {plain(key[0])}, which is no component")
    return layout


# NETLIST
class Netlist:
    def __init__(self, layout, cells):
        self.layout = layout
        self.cells = cells
        self.cones = {}
        self.reaches = {}
        self.pending_cones = set()
        self.pending_registers = set()
        self.fanins = {}
        self.pending_fanins = set()
        self.scan_ends = 0

    def master(self, component):
        return self.layout.masters[component]

    def cell(self, component):
        return self.cells.get(self.master(component))

    def describe(self, key):
        if key[0] == "PIN":
            return f"port {key[1]}"
        return f"{plain(key[0])} {key[1]} ({self.master(key[0])})"

    def is_driver(self, key):
        if key[0] == "PIN":
            return self.layout.ports[key[1]][1] == "INPUT"
        cell = self.cell(key[0])
        if cell is None:
            return self.master(key[0]) == PART_MASTER and "_tx_" in key[1]
        return key[1] in cell.outputs

    def driver(self, net):
        drivers = [key for key in self.layout.nets[net] if self.is_driver(key)]
        if len(drivers) != 1:
            fail(f"net {plain(net)} has {len(drivers)} drivers")
        return drivers[0]

    def cone(self, net, source):
        # Endpoints reached from a net through logic alone, with their path counts.
        if net in self.cones:
            return self.cones[net]
        if net in self.pending_cones:
            fail(f"combinational loop through net {plain(net)}")
        self.pending_cones.add(net)
        hits = {}

        def add(key, paths=1):
            hits[key] = hits.get(key, 0) + paths

        for key in self.layout.nets[net]:
            if key == source:
                continue
            if key[0] == "PIN":
                if self.layout.ports[key[1]][1] == "OUTPUT" and SCAN_OUT.match(key[1]):
                    add(("scan",))
                else:
                    add(("wrong", f"{self.describe(key)} on net {plain(net)}"))
                continue
            master = self.master(key[0])
            cell = self.cells.get(master)
            if master == PART_MASTER:
                add(("part", key[0], key[1]))
            elif cell is None:
                add(("wrong", f"{self.describe(key)}, a master without Liberty"))
            elif key[1] in cell.outputs:
                add(("wrong", f"{self.describe(key)} drives net {plain(net)} as well"))
            elif cell.kind == "register" and key[1] in cell.data:
                add(("register", key[0]))
            elif cell.kind == "register" and key[1] in cell.scan:
                add(("scan",))
            elif cell.kind == "logic" and not any(key[1] in reads for reads in cell.outputs.values()):
                add(("wrong", f"{self.describe(key)}, which no output reads"))
            elif cell.kind == "logic":
                for output, reads in cell.outputs.items():
                    onward = self.layout.pin_net.get((key[0], output))
                    if key[1] in reads and onward is None:
                        add(("wrong", f"{self.describe((key[0], output))}, which drives no net"))
                    elif key[1] in reads:
                        for hit, paths in self.cone(onward, (key[0], output)).items():
                            add(hit, paths)
            elif cell.kind != "no_output":
                add(("wrong", f"{self.describe(key)}"))
        self.pending_cones.discard(net)
        self.cones[net] = hits
        return hits

    def reach(self, register):
        # Endpoints after a register, each with its paths by the registers between.
        if register in self.reaches:
            return self.reaches[register]
        self.pending_registers.add(register)
        ends = {}
        passed = {register}
        for output in self.cell(register).outputs:
            net = self.layout.pin_net.get((register, output))
            if net is None:
                continue
            for hit, paths in self.cone(net, (register, output)).items():
                if hit[0] != "register":
                    merge(ends, hit, 0, paths)
                elif hit[1] in self.pending_registers and hit[1] != register:
                    fail(f"register loop through {plain(register)} and {plain(hit[1])}")
                elif hit[1] != register:
                    self.enter(hit[1], paths, ends, passed)
        self.pending_registers.discard(register)
        self.reaches[register] = (ends, passed)
        return ends, passed

    def enter(self, register, paths, ends, passed):
        after, behind = self.reach(register)
        passed |= behind
        if all(end[0] == "scan" for end in after):
            merge(ends, ("wrong", f"{plain(register)}, which passes the word to no pin"), 1, paths)
        for end, counts in after.items():
            for count, more in counts.items():
                merge(ends, end, count + 1, paths * more)

    def walk(self, net, source):
        ends = {}
        passed = set()
        for hit, paths in self.cone(net, source).items():
            if hit[0] == "register":
                self.enter(hit[1], paths, ends, passed)
            else:
                merge(ends, hit, 0, paths)
        return ends, passed

    def sources(self, net):
        # Registers, ports, partition pins and ties that drive a net through logic alone.
        if net in self.fanins:
            return self.fanins[net]
        if net in self.pending_fanins:
            fail(f"combinational loop through net {plain(net)}")
        self.pending_fanins.add(net)
        driver = self.driver(net)
        cell = self.cell(driver[0]) if driver[0] != "PIN" else None
        found = set()
        if cell is not None and cell.kind == "logic":
            for pin in sorted(cell.outputs[driver[1]]):
                onward = self.layout.pin_net.get((driver[0], pin))
                found |= self.sources(onward) if onward is not None else {("open", driver[0], pin)}
        elif cell is not None and cell.kind == "register":
            found.add(driver[0])
        elif cell is not None and cell.kind == "tie":
            found.add("tie")
        else:
            found.add(driver)
        self.pending_fanins.discard(net)
        self.fanins[net] = found
        return found

    def describe_source(self, source):
        if isinstance(source, str):
            return f"register {plain(source)}"
        if source[0] == "open":
            return f"the open input {plain(source[1])} {source[2]}"
        return self.describe(source)

    def clock_root(self, key):
        # Port, polarity and cells from a clock pin back to its source.
        origin = self.describe(key)
        inverted = False
        buffers = 0
        gates = 0
        seen = set()
        while True:
            net = self.layout.pin_net.get(key)
            if net is None:
                fail(f"clock of {origin} stops at {self.describe(key)}, which is on no net")
            if net in seen:
                fail(f"clock of {origin} runs in a loop")
            seen.add(net)
            driver = self.driver(net)
            if driver[0] == "PIN":
                return driver[1], inverted, buffers, gates
            cell = self.cell(driver[0])
            if cell is not None and cell.kind == "clock_gate" and driver[1] == cell.gated_clock:
                gates += 1
                key = (driver[0], cell.clock)
                continue
            kind = cell.buffer_kind() if cell is not None else None
            if kind is None:
                fail(f"clock of {origin} comes from {self.describe(driver)}, no buffer or clock gate")
            buffers += 1
            inverted ^= kind == "inverter"
            key = (driver[0], next(iter(cell.inputs)))


def counted(number, word):
    return f"{number} {word}" + ("" if number == 1 else "s")


def merge(ends, end, count, paths):
    counts = ends.setdefault(end, {})
    counts[count] = counts.get(count, 0) + paths


def tie_value(netlist, net):
    seen = set()
    while net not in seen:
        seen.add(net)
        driver = netlist.driver(net)
        cell = netlist.cell(driver[0]) if driver[0] != "PIN" else None
        if cell is None:
            return None, driver
        if cell.kind == "tie":
            return cell.value, driver
        if cell.buffer_kind() != "buffer":
            return None, driver
        net = netlist.layout.pin_net.get((driver[0], next(iter(cell.inputs))))
    return None, driver


# CHECK
def check(args):
    started = time.monotonic()
    for path in (args.def_file, args.lib):
        if not Path(path).is_file():
            fail(f"missing file {path}")
    cells = read_cells(args.lib)
    layout = read_def(args.def_file)
    if layout.design != "irc_top":
        fail(f"{args.def_file} holds design {layout.design}, not irc_top")
    parts = sorted(name for name, master in layout.masters.items() if master == PART_MASTER)
    if parts != PARTS:
        fail(f"instances of {PART_MASTER} are {parts}, not {PARTS}")
    netlist = Netlist(layout, cells)
    failures = []

    # EXCHANGE PINS ON THE LAYOUT
    expected = {pin for side in FACING for way in ("tx", "rx") for pin in port_bits(side, way)}
    for part in PARTS:
        present = {pin for component, pin in layout.pin_net if component == part and re.match(r"^x[ew]_[tr]x_", pin)}
        if present != expected:
            failures.append(f"{part} exchange pins differ from the interface: "
                            f"missing {sorted(expected - present)[:4]}, extra {sorted(present - expected)[:4]}")

    # PARTITION AND REGISTER CLOCKS
    def clock_fault(key):
        try:
            port, inverted, buffers, gates = netlist.clock_root(key)
        except CheckFailure as failure:
            return str(failure), (0, 0)
        cell = netlist.cell(key[0])
        rising = (cell.rising if cell is not None else True) != inverted
        if port != "clk":
            return f"{netlist.describe(key)} is clocked from port {port}, not clk", (buffers, gates)
        if not rising:
            return f"{netlist.describe(key)} takes the falling edge of clk", (buffers, gates)
        return None, (buffers, gates)

    clock_cells = []
    clock_faults = 0
    for part in PARTS:
        fault, depth = clock_fault((part, PART_CLOCK))
        clock_cells.append(depth)
        if fault:
            clock_faults += 1
            failures.append(fault)

    # WALKS
    links = []
    for boundary in range(3):
        for direction, source, side in (("east", boundary, "xe"), ("west", boundary + 1, "xw")):
            target = boundary + 1 if direction == "east" else boundary
            links.append((boundary, direction, PARTS[source], side, PARTS[target], FACING[side]))
    rows = []
    clocked = set()
    valid_spread = 0
    fed_total = 0
    fed_inside = 0
    for boundary, direction, source, side, target, facing in links:
        counts = {}
        paths = 0
        passed = set()
        faults = len(failures)
        tx_bits = port_bits(side, "tx")
        rx_bits = port_bits(facing, "rx")
        for tx, rx in zip(tx_bits, rx_bits):
            net = layout.pin_net.get((source, tx))
            if net is None:
                failures.append(f"{source} {tx} is on no net")
                continue
            ends, behind = netlist.walk(net, (source, tx))
            passed |= behind
            allowed = set(rx_bits) if tx.endswith("_valid") else {rx}
            if tx.endswith("_valid") and any(end[0] == "part" and end[2] != rx for end in ends):
                valid_spread += 1
            reached = False
            for end, end_counts in ends.items():
                if end[0] == "scan":
                    netlist.scan_ends += sum(end_counts.values())
                    continue
                if end[0] == "wrong":
                    failures.append(f"{source} {tx} reaches {end[1]}")
                    continue
                if end[1] != target or end[2] not in allowed:
                    failures.append(f"{source} {tx} reaches {end[1]} {end[2]}, not {target} {rx}")
                    continue
                reached = reached or end[2] == rx
                for count, more in end_counts.items():
                    counts[count] = counts.get(count, 0) + more
                    paths += more
            if not reached:
                failures.append(f"{source} {tx} does not reach {target} {rx}")
        known = passed | {(source, tx) for tx in tx_bits} | {"tie"}
        inputs = [(target, rx) for rx in rx_bits]
        inputs += [(register, pin) for register in sorted(passed) for pin in sorted(netlist.cell(register).data)]
        for key in inputs:
            fed_total += 1
            net = layout.pin_net.get(key)
            if net is None:
                failures.append(f"{netlist.describe(key)} is on no net")
                continue
            try:
                foreign = sorted(netlist.sources(net) - known, key=str)
            except CheckFailure as failure:
                failures.append(f"{netlist.describe(key)}: {failure}")
                continue
            if foreign:
                failures.append(f"{netlist.describe(key)} is driven from outside its link, "
                                f"by {netlist.describe_source(foreign[0])}")
            else:
                fed_inside += 1
        for register in sorted(passed - clocked):
            clocked.add(register)
            fault, depth = clock_fault((register, netlist.cell(register).clock))
            clock_cells.append(depth)
            if fault:
                clock_faults += 1
                failures.append(fault)
        low = min(counts) if counts else None
        high = max(counts) if counts else None
        if low is not None and low != high:
            spread = ", ".join(f"{counted(counts[count], 'path')} through {count}" for count in sorted(counts))
            failures.append(f"{source} {side}_tx to {target} {facing}_rx: register counts differ, {spread}")
        elif low is not None and high + 1 > args.limit:
            failures.append(f"{source} {side}_tx to {target} {facing}_rx: {high + 1} clk cycles, limit {args.limit}")
        result = "PASS" if low is not None and len(failures) == faults else "FAIL"
        rows.append((f"{boundary}-{boundary + 1}", direction, f"{source} {side}_tx", f"{target} {facing}_rx",
                     len(tx_bits), paths, len(passed), low, high, result))

    # OUTER EDGES
    tied = 0
    outer_rx = 0
    outer_tx = 0
    outer_clear = 0
    tie_masters = set()
    for part, side in ((PARTS[0], "xw"), (PARTS[-1], "xe")):
        for rx in port_bits(side, "rx"):
            outer_rx += 1
            net = layout.pin_net.get((part, rx))
            if net is None:
                failures.append(f"{part} {rx} is on no net")
                continue
            try:
                value, driver = tie_value(netlist, net)
            except CheckFailure as failure:
                failures.append(f"{part} {rx}: {failure}")
                continue
            if value != "0":
                failures.append(f"{part} {rx} is driven by {netlist.describe(driver)}, not tied low")
            else:
                tied += 1
                tie_masters.add(netlist.master(driver[0]))
        for tx in port_bits(side, "tx"):
            outer_tx += 1
            net = layout.pin_net.get((part, tx))
            ends = netlist.walk(net, (part, tx))[0] if net is not None else {}
            loads = [end[1] if end[0] == "wrong" else f"{end[1]} {end[2]}" for end in ends if end[0] != "scan"]
            if loads:
                failures.append(f"outer {part} {tx} reaches {loads[0]}")
            else:
                outer_clear += 1

    # REPORT
    if failures:
        verdict = f"FAIL xchg latency: {failures[0]}"
        if len(failures) > 1:
            verdict += f" ({counted(len(failures) - 1, 'more fault')})"
    else:
        worst = max(row[8] for row in rows) + 1
        verdict = f"PASS xchg latency: 6 links, {worst} clk cycles at most, limit {args.limit}"

    def span(low, high, offset):
        if low is None:
            return "-"
        return f"{low + offset}" if low == high else f"{low + offset} to {high + offset}"

    table = [("boundary", "direction", "from", "to", "bits", "paths", "registers", "min", "max", "latency", "limit",
              "result")]
    for boundary, direction, source, target, bits, paths, registers, low, high, result in rows:
        table.append((boundary, direction, source, target, str(bits), str(paths), str(registers),
                      "-" if low is None else str(low), "-" if high is None else str(high), span(low, high, 1),
                      str(args.limit), result))
    widths = [max(len(row[column]) for row in table) for column in range(len(table[0]))]
    buffers = max(depth[0] for depth in clock_cells)
    gates = max(depth[1] for depth in clock_cells)
    report = [verdict,
              f"layout {args.def_file}",
              "",
              *("  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip() for row in table),
              "",
              "Latency counts clk edges. On edge t a partition's output register puts a word on its tx_ pin.",
              "Each top register on the way takes it one edge after the one before, and the neighbour's input",
              "register takes it from its rx_ pin one edge after the last top register. A link with n top",
              "registers on every path thus has a latency of n + 1 cycles.",
              "",
              "Paths are all paths from the link's tx_ bits through the top's cells to rx_ pins, entering",
              "registers at their data pins only. Min and max give the number of top registers on a path, the",
              "fewest and the most over all paths of the link, and registers the distinct top registers the",
              "link passes. The specification's Latency section gives two top pipeline registers and three",
              f"edges, within the {args.limit} cycles of the exchange budget.",
              "",
              f"Registers are the cells with an ff group in {Path(args.lib).name}. Their clock pin is the",
              "one that clocked_on names, and their data pins are those of next_state without the",
              f"test_scan_in and test_scan_enable pins of the test cell. {counted(netlist.scan_ends, 'path end')} on scan",
              "inputs and scan_out ports belong to the scan chains and are not counted, nor are the antenna",
              "diodes. A register's own output fed back to its data pin through its load enable holds the",
              "word and is not a path.",
              "",
              f"{fed_inside} of the {fed_total} rx_ pins and data pins of the links' registers are driven, through",
              "the top's cells, by their own link's tx_ pins and registers and by tie cells alone.",
              "",
              f"{valid_spread} of the 6 tx_valid bits also reach rx_row and rx_data bits of their link, through",
              "the load enables of the top's data registers, and these paths are in the link's counts.",
              "",
              f"The clk pins of the four partitions and the clock pins of the {len(clocked)} top registers",
              f"were traced back to their source. {len(clock_cells) - clock_faults} of {len(clock_cells)} reach port clk "
              f"on its rising edge,",
              f"through at most {buffers} buffers and inverters and {counted(gates, 'clock gate')}.",
              "",
              f"{tied} of the {outer_rx} outer rx_ pins, xw_rx of {PARTS[0]} and xe_rx of {PARTS[-1]}, are tied low"
              f" by {', '.join(sorted(tie_masters)) or 'no cell'}.",
              f"{outer_clear} of the {outer_tx} outer tx_ pins reach no register and no pin.",
              f"run time {time.monotonic() - started:.1f} s"]
    if failures:
        report[-1:-1] = ["", "faults:"] + [f"  {line}" for line in failures]
    Path(args.out).parent.mkdir(parents=True, exist_ok=True)
    Path(args.out).write_text("\n".join(report) + "\n")
    print("\n".join(report))
    if failures:
        print(verdict)
    return 1 if failures else 0


# BAD INPUT
def bypass(args):
    for path in (args.def_file, args.lib):
        if not Path(path).is_file():
            fail(f"missing file {path}")
    cells = read_cells(args.lib)
    layout = read_def(args.def_file)
    named = [name for name in layout.masters if plain(name) == args.register]
    if len(named) != 1:
        fail(f"register {args.register} is not in {args.def_file}")
    register = named[0]
    cell = cells.get(layout.masters[register])
    if cell is None or cell.kind != "register" or len(cell.data) != 1:
        fail(f"{args.register} is no register with one data pin")
    data_net = layout.pin_net.get((register, next(iter(cell.data))))
    output_nets = [layout.pin_net.get((register, output)) for output in cell.outputs]
    output_nets = [net for net in output_nets if net is not None]
    if data_net is None or len(output_nets) != 1:
        fail(f"{args.register} needs a data net and one output net")
    output_net = output_nets[0]
    moved = [key for key in layout.nets[output_net] if key[0] != register]
    if not moved:
        fail(f"{args.register} drives no load")
    lines = Path(args.def_file).read_text().split("\n")
    first, last = layout.net_lines[output_net]
    for number in range(first, last + 1):
        for component, pin in moved:
            lines[number] = lines[number].replace(f" ( {component} {pin} )", "")
    first, last = layout.net_lines[data_net]
    for number in range(first, last + 1):
        lines[number] = lines[number].replace(f" ( {register} {next(iter(cell.data))} )", "")
    opening = f"- {data_net}"
    if opening not in lines[first]:
        fail(f"net {plain(data_net)} does not open line {first + 1}")
    joined = "".join(f" ( {component} {pin} )" for component, pin in moved)
    lines[first] = lines[first].replace(opening, opening + joined, 1)
    Path(args.out).parent.mkdir(parents=True, exist_ok=True)
    Path(args.out).write_text("\n".join(lines))
    print(f"{args.out}: {args.register} bypassed, {len(moved)} loads of net {plain(output_net)} "
          f"moved to net {plain(data_net)}, the register taken off both")
    return 0


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    measure = commands.add_parser("check")
    measure.add_argument("--def", dest="def_file", required=True)
    measure.add_argument("--lib", required=True)
    measure.add_argument("--limit", type=int, required=True)
    measure.add_argument("--out", required=True)
    bad = commands.add_parser("bypass")
    bad.add_argument("--def", dest="def_file", required=True)
    bad.add_argument("--lib", required=True)
    bad.add_argument("--register", required=True)
    bad.add_argument("--out", required=True)
    args = parser.parse_args()
    sys.setrecursionlimit(20000)
    try:
        return check(args) if args.command == "check" else bypass(args)
    except CheckFailure as failure:
        verdict = f"FAIL xchg latency: {failure}"
        if args.command == "check":
            Path(args.out).parent.mkdir(parents=True, exist_ok=True)
            Path(args.out).write_text(verdict + "\n")
        print(verdict)
        return 1


if __name__ == "__main__":
    sys.exit(main())
