import argparse
import json
import math
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import analysis  # noqa: E402


class Unreadable(Exception):
    pass


KINDS = ("registers", "clock gates", "clock tree", "logic", "SRAMs", "partitions")
UNITS = {
    "part": ("u_load_est", "u_moment_acc", "u_gain_upd", "u_solver", "u_gain_apply",
             "u_blk0", "u_blk1", "u_blk2", "u_red", "u_black"),
    "top": ("u_ahb_regs", "u_sequencer", "u_edge_xchg", "u_mbist", "u_tap") + analysis.PARTS,
}
PARTS = analysis.PARTS
TOP_LEVEL = "(top level)"
SEVERAL = "several units"
NO_UNIT = "no unit"
LEVEL_NAMES = {"part": "Partition", "top": "Top"}
PARTITION_CELL = "irc_part"
SRAM_PREFIX = "RM_IHPSG13_"


def plain(name):
    return name.replace("\\", "")


# CELL LIBRARY
# Pin directions and functions, the sequential cells and the integrated clock
# gates of the standard cells, from their Liberty view.
GROUP = re.compile(r'^\s*(\w+)\s*\(\s*"?([^")]*?)"?\s*\)\s*\{')
ATTRIBUTE = re.compile(r'^\s*(\w+)\s*:\s*"?([^";]*?)"?\s*;')


def read_liberty(path):
    path = Path(path)
    if not path.is_file():
        raise Unreadable(f"{path} is missing")
    text = re.sub(r"/\*.*?\*/", "", path.read_text(), flags=re.S)
    cells = {}
    stack = []
    for line in text.splitlines():
        group = GROUP.match(line)
        opened = line.count("{")
        if group:
            kind, name = group.groups()
            stack.append((kind, name))
            opened -= 1
            outer = [entry for entry in stack if entry[0] == "cell"]
            if kind == "cell":
                cells[name] = {"pins": {}, "sequential": False, "clock_gate": False}
            elif outer and kind == "pin":
                cells[outer[-1][1]]["pins"][name] = {}
            elif outer and kind in ("ff", "latch"):
                cells[outer[-1][1]]["sequential"] = True
        else:
            attribute = ATTRIBUTE.match(line)
            if attribute and stack:
                key, value = attribute.groups()
                kind, name = stack[-1]
                cell = [entry for entry in stack if entry[0] == "cell"]
                if kind == "pin" and cell and key in ("direction", "function", "clock"):
                    cells[cell[-1][1]]["pins"][name][key] = value
                elif kind == "cell" and key == "clock_gating_integrated_cell":
                    cells[name]["clock_gate"] = True
        stack.extend([("", "")] * opened)
        for _ in range(line.count("}")):
            if stack:
                stack.pop()
    if not cells:
        raise Unreadable(f"{path}: no cells")
    for cell in cells.values():
        inputs = [name for name, pin in cell["pins"].items() if pin.get("direction") == "input"]
        outputs = [pin for pin in cell["pins"].values() if pin.get("direction") == "output"]
        function = re.sub(r"[\s()]", "", outputs[0].get("function", "")) if len(outputs) == 1 else ""
        cell["repeater"] = len(inputs) == 1 and function in (inputs[0], "!" + inputs[0])
    return cells


# LAYOUT
# The instances and their masters, and each net's pins, from the DEF that the
# power was computed on. A port is a pin of instance None.
class Layout:
    def __init__(self, path):
        path = Path(path)
        if not path.is_file():
            raise Unreadable(f"{path} is missing")
        self.path = path
        self.masters = {}
        self.nets = {}
        self.marked_clock = set()
        section = None
        net = None
        header = False
        with open(path) as text:
            for line in text:
                words = line.split()
                if not words:
                    continue
                if words[0] in ("COMPONENTS", "NETS") and section is None:
                    section = words[0]
                    continue
                if words[0] == "END" and words[1:2] == [section]:
                    section = None
                    continue
                if section == "COMPONENTS" and words[0] == "-":
                    self.masters[plain(words[1])] = words[2]
                elif section == "NETS":
                    if words[0] == "-" and net is None:
                        net = plain(words[1])
                        self.nets[net] = []
                        header = True
                        words = words[2:]
                    if net is None:
                        continue
                    if "+ USE CLOCK" in line:
                        self.marked_clock.add(net)
                    index = 0
                    while header and index < len(words):
                        word = words[index]
                        if word == "(" and index + 3 < len(words) and words[index + 3] == ")":
                            instance = None if words[index + 1] == "PIN" else plain(words[index + 1])
                            self.nets[net].append((instance, plain(words[index + 2])))
                            index += 4
                        elif word.startswith("+") or word == ";":
                            header = False
                        else:
                            raise Unreadable(f"{path}: unparsed connection of net {net}: {line.strip()}")
                    if line.rstrip().endswith(";"):
                        net = None
        if not self.masters or not self.nets:
            raise Unreadable(f"{path}: no components or nets")
        self.pin_net = {}
        for name, pins in self.nets.items():
            for instance, pin in pins:
                if instance is not None:
                    self.pin_net[(instance, pin)] = name

    def outputs(self, instance, cell):
        for pin, entry in cell["pins"].items():
            if entry.get("direction") == "output" and (instance, pin) in self.pin_net:
                yield self.pin_net[(instance, pin)]

    def sinks(self, net, library):
        for instance, pin in self.nets[net]:
            if instance is None:
                continue
            cell = library.get(self.masters.get(instance))
            if cell is None or cell["pins"].get(pin, {}).get("direction") == "input":
                yield instance, pin, cell


# CLOCK TREE
# A buffer or inverter belongs to the tree when its input lies on a clock net:
# a net reached from a clock port through buffers, inverters and the clock
# inputs of integrated clock gates. The names and the DEF's USE CLOCK marks are
# only compared with the result.
def clock_tree(layout, library, ports):
    roots = [name for name, pins in layout.nets.items()
             if any(instance is None and pin in ports for instance, pin in pins)]
    if not roots:
        raise Unreadable(f"{layout.path}: no net of the clock ports {', '.join(ports)}")
    seen = set(roots)
    queue = list(roots)
    tree = set()
    while queue:
        net = queue.pop()
        for instance, pin, cell in layout.sinks(net, library):
            if cell is None:
                continue
            if cell["repeater"]:
                tree.add(instance)
            elif not (cell["clock_gate"] and cell["pins"][pin].get("clock") == "true"):
                continue
            for following in layout.outputs(instance, cell):
                if following not in seen:
                    seen.add(following)
                    queue.append(following)
    return tree, seen


# UNITS
# A unit is the first part of an instance name up to a '.' or '/', or the
# name itself for a partition instance. A cell whose name holds no unit stays
# at the top level, split by the units that its outputs reach through other
# such cells, up to the first register, macro or named cell.
def own_unit(name):
    found = re.match(r"([^./]+)[./]", name)
    if found:
        return found.group(1)
    return name if name in PARTS else None


def reached_units(layout, library):
    reach = {}
    state = {}
    for start in layout.nets:
        if start in reach:
            continue
        stack = [start]
        while stack:
            net = stack[-1]
            if state.get(net) is None:
                state[net] = "open"
                for instance, pin, cell in layout.sinks(net, library):
                    if own_unit(instance) or cell is None or cell["sequential"]:
                        continue
                    for following in layout.outputs(instance, cell):
                        if state.get(following) is None:
                            stack.append(following)
                continue
            stack.pop()
            if net in reach:
                continue
            found = set()
            for instance, pin, cell in layout.sinks(net, library):
                unit = own_unit(instance)
                if unit:
                    found.add(unit)
                elif cell is not None and not cell["sequential"]:
                    for following in layout.outputs(instance, cell):
                        found |= reach.get(following, set())
            reach[net] = frozenset(found)
    return reach


def via_unit(instance, layout, library, reach):
    cell = library.get(layout.masters.get(instance))
    if cell is None:
        return NO_UNIT
    found = set()
    for net in layout.outputs(instance, cell):
        found |= reach.get(net, set())
    if len(found) == 1:
        return next(iter(found))
    return SEVERAL if found else NO_UNIT


# POWER OF EACH INSTANCE
# Rows of (instance, internal, switching, leakage, total) in watts: the
# sign-off's table or openroad's report of every instance.
SIGNED_HEADER = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]


def read_signed_instances(path):
    path = Path(path)
    if not path.is_file():
        raise Unreadable(f"{path} is missing")
    lines = path.read_text().splitlines()
    if not lines or lines[0].split("\t") != SIGNED_HEADER:
        raise Unreadable(f"{path}: no header {' '.join(SIGNED_HEADER)}")
    rows = []
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        try:
            if len(fields) != 6:
                raise ValueError
            rows.append((plain(fields[0]), *(float(value) for value in fields[2:])))
        except ValueError:
            raise Unreadable(f"{path}, line {number}: unparsed: {line[:100]}")
    if not rows:
        raise Unreadable(f"{path}: an empty table")
    return rows


REPORT_HEADER = (["Internal", "Switching", "Leakage", "Total"], ["Power", "Power", "Power", "Power", "(Watts)"])


def read_reported_instances(path):
    path = Path(path)
    if not path.is_file():
        raise Unreadable(f"{path} is missing")
    lines = path.read_text().splitlines()
    if len(lines) < 3 or (lines[0].split(), lines[1].split()) != REPORT_HEADER or set(lines[2].strip()) != {"-"}:
        raise Unreadable(f"{path}: no report_power -instances header")
    rows = []
    for number, line in enumerate(lines[3:], 4):
        words = line.split()
        if not words:
            continue
        try:
            if len(words) != 5:
                raise ValueError
            rows.append((plain(words[4]), *(float(value) for value in words[:4])))
        except ValueError:
            raise Unreadable(f"{path}, line {number}: unparsed: {line[:100]}")
    if not rows:
        raise Unreadable(f"{path}: an empty table")
    return rows


TOTAL_LINE = re.compile(r"^Total\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s+\S+%$", re.M)


def reported_totals(path, count):
    path = Path(path)
    if not path.is_file():
        raise Unreadable(f"{path} is missing")
    totals = [float(found[3]) for found in TOTAL_LINE.findall(path.read_text())]
    if len(totals) != count:
        raise Unreadable(f"{path}: {len(totals)} Total lines of report_power, not {count}")
    return totals


def signed_total(folder):
    report = Path(folder) / "report.json"
    if not report.is_file():
        raise Unreadable(f"{report} is missing")
    figure = json.loads(report.read_text()).get("checks", {}).get("power", {}).get("figures", {}).get("power_mw", {})
    if not isinstance(figure.get("value"), (int, float)):
        raise Unreadable(f"{report}: the power check gave no power_mw")
    return figure["value"] / 1e3


# TABLES
class Case:
    def __init__(self, level, name, title, source, rows, layout, reported, partitions=None):
        self.level = level
        self.name = name
        self.title = title
        self.source = source
        self.rows = rows
        self.layout = layout
        self.reported = reported
        self.partitions = partitions or {}

    def tabulate(self, library, tree, reach):
        layout = self.layout
        if len(self.rows) != len(layout.masters):
            raise Unreadable(f"{self.source}: {len(self.rows)} instances, the layout {layout.path} holds "
                             f"{len(layout.masters)}")
        self.table = {}
        self.kinds = {kind: [0.0, 0.0] for kind in KINDS}
        for instance, _, _, leakage, total in self.rows:
            master = layout.masters.get(instance)
            if master is None:
                raise Unreadable(f"{self.source}: {instance} is not in {layout.path}")
            if master == PARTITION_CELL:
                if instance not in self.partitions:
                    raise Unreadable(f"{self.source}: no power given for the partition {instance}")
                total, leakage = self.partitions[instance]
                kind = "partitions"
            elif master.startswith(SRAM_PREFIX):
                kind = "SRAMs"
            elif master not in library:
                raise Unreadable(f"{self.source}: the cell {master} of {instance} is in no library")
            elif library[master]["clock_gate"]:
                kind = "clock gates"
            elif library[master]["sequential"]:
                kind = "registers"
            elif instance in tree:
                kind = "clock tree"
            else:
                kind = "logic"
            unit = own_unit(instance)
            row = (unit,) if unit else (TOP_LEVEL, via_unit(instance, layout, library, reach))
            entry = self.table.setdefault(row, {name: [0.0, 0.0] for name in KINDS})
            entry[kind][0] += total
            entry[kind][1] += leakage
            self.kinds[kind][0] += total
            self.kinds[kind][1] += leakage
        self.total = sum(value[0] for value in self.kinds.values())
        self.leakage = sum(value[1] for value in self.kinds.values())
        self.difference = (self.total - self.reported) / self.reported if self.reported else math.inf
        return self


def milliwatts(value):
    return f"{1e3 * value:.2f}"


def simple_table(header, rows, first):
    widths = [max(len(str(line[index])) for line in [header] + rows) for index in range(len(header))]
    widths[0] = max(widths[0], first)
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(f"{text:<{width}}" if index == 0 else f"{text:>{width}}"
                             for index, (text, width) in enumerate(zip(header, widths))), rule]
    for line in rows:
        lines.append("  ".join(f"{text:<{width}}" if index == 0 else f"{text:>{width}}"
                               for index, (text, width) in enumerate(zip(line, widths))))
    lines.append(rule)
    return lines


def case_lines(case):
    kinds = [kind for kind in KINDS if kind != "partitions" or case.level == "top"]
    header = ["unit"] + kinds + ["total", "leakage"]
    order = list(UNITS[case.level]) + sorted({row[0] for row in case.table if row[0] != TOP_LEVEL}
                                            - set(UNITS[case.level]))

    def row_of(label, entries):
        sums = [sum(entry[kind][0] for entry in entries) for kind in kinds]
        leakage = sum(entry[kind][1] for entry in entries for kind in kinds)
        return [label] + [milliwatts(value) for value in sums] + [milliwatts(sum(sums)), milliwatts(leakage)]

    rows = [row_of(unit, [case.table[(unit,)]]) for unit in order if (unit,) in case.table]
    unplaced = [row for row in case.table if row[0] == TOP_LEVEL]
    rows.append(row_of(TOP_LEVEL, [case.table[row] for row in unplaced]))
    vias = [unit for unit in order if (TOP_LEVEL, unit) in case.table] + \
        [name for name in (SEVERAL, NO_UNIT) if (TOP_LEVEL, name) in case.table]
    for via in vias:
        rows.append(row_of(f"  to {via}", [case.table[(TOP_LEVEL, via)]]))
    rows.append(row_of("total", list(case.table.values())))
    title = f"{LEVEL_NAMES[case.level]}, {case.title}"
    lines = [title, "~" * len(title), "", f"{case.source}.", "",
             f"Sum of the instances {1e3 * case.total:.3f} mW, the report's total {1e3 * case.reported:.3f} mW "
             f"({100 * case.difference:+.3f}%).", ""]
    return lines + simple_table(header, rows, 18) + [""]


def summary_lines(level, cases):
    kinds = [kind for kind in KINDS if kind != "partitions" or level == "top"]
    header = ["case"] + kinds + ["total", "leakage uW"]
    rows = []
    for case in cases:
        rows.append([case.name] + [milliwatts(case.kinds[kind][0]) for kind in kinds] +
                    [milliwatts(case.total), f"{1e6 * case.leakage:.1f}"])
    title = f"{LEVEL_NAMES[level]}, summary by kind, mW"
    return [title, "~" * len(title), ""] + simple_table(header, rows, 12) + [""]


# SIGN-OFF AND LOAD CASES
class Inputs:
    def __init__(self, library_path, ports):
        self.library = read_liberty(library_path)
        self.ports = ports
        self.layouts = {}

    def layout(self, path):
        key = Path(path).resolve()
        if key not in self.layouts:
            layout = Layout(path)
            tree, nets = clock_tree(layout, self.library, self.ports)
            self.layouts[key] = (layout, tree, nets, reached_units(layout, self.library))
        return self.layouts[key]

    def tabulate(self, case):
        layout, tree, _, reach = self.layout(case.layout)
        case.layout = layout
        return case.tabulate(self.library, tree, reach)


def signed_cases(inputs, part_folder, top_folders):
    part_folder = Path(part_folder)
    part = inputs.tabulate(Case("part", "workload", f"workload, sign-off ({part_folder.name})",
                                f"Sign-off's power check of {part_folder}, the average of the whole workload run",
                                read_signed_instances(part_folder / "power" / "instances.tsv"),
                                part_folder / "layout" / "final.def", signed_total(part_folder)))
    cases = [part]
    for folder in map(Path, top_folders):
        cases.append(inputs.tabulate(Case(
            "top", "workload" if len(top_folders) == 1 else f"workload, {folder.name}",
            f"workload, sign-off ({folder.name})",
            f"Sign-off's power check of {folder}, the average of the whole workload run, each partition at the "
            f"partition's own figure",
            read_signed_instances(folder / "power" / "instances.tsv"), folder / "layout" / "final.def",
            signed_total(folder), {name: (part.total, part.leakage) for name in PARTS})))
    return cases


# The load cases of the IR check. The memory test reports the idle partition
# first, then the read and the write cycles of the partition under test, as
# power_case.tcl writes them, and the top once, idle.
def load_cases(inputs, folder, part_def, top_def, tested):
    folder = Path(folder)
    cases = []
    rows = read_reported_instances(folder / "part_shift" / "shift_instances.txt")
    shift = inputs.tabulate(Case("part", "shift", "scan shift, random fill",
                                 f"Load case of the IR check, {folder / 'part_shift'}", rows, part_def,
                                 reported_totals(folder / "part_shift" / "power.log", 1)[0]))
    cases.append(shift)
    idle_total, read_total, write_total = reported_totals(folder / "part_memtest" / "power.log", 3)
    read = dict((row[0], row[1:]) for row in read_reported_instances(folder / "part_memtest" / "read_instances.txt"))
    write = dict((row[0], row[1:]) for row in read_reported_instances(folder / "part_memtest" / "write_instances.txt"))
    if read.keys() != write.keys():
        raise Unreadable(f"{folder / 'part_memtest'}: the read and write reports hold other instances")
    rows = [(name, *((a + b) / 2 for a, b in zip(read[name], write[name]))) for name in read]
    memtest = inputs.tabulate(Case("part", "memtest", "memory test, the partition under test",
                                   f"Load case of the IR check, {folder / 'part_memtest'}, the mean of its read and "
                                   f"write cycles", rows, part_def, (read_total + write_total) / 2))
    idle = inputs.tabulate(Case("part", "memtest idle", "memory test, a partition not under test",
                                f"Load case of the IR check, {folder / 'part_memtest'}, the idle report",
                                read_reported_instances(folder / "part_memtest" / "idle_instances.txt"), part_def,
                                idle_total))
    cases += [memtest, idle]
    top_shift = Case("top", "shift", "scan shift, random fill",
                     f"Load case of the IR check, {folder / 'top_shift'}, each partition at its shift figure",
                     read_reported_instances(folder / "top_shift" / "shift_instances.txt"), top_def,
                     reported_totals(folder / "top_shift" / "power.log", 1)[0],
                     {name: (shift.total, shift.leakage) for name in PARTS})
    parts = {name: (memtest.total, memtest.leakage) if name == tested else (idle.total, idle.leakage) for name in PARTS}
    top_memtest = Case("top", "memtest", f"memory test on {tested}",
                       f"Load case of the IR check, {folder / 'top_memtest'}, the top idle, {tested} under test and "
                       f"the other partitions idle",
                       read_reported_instances(folder / "top_memtest" / "idle_instances.txt"), top_def,
                       reported_totals(folder / "top_memtest" / "power.log", 1)[0], parts)
    for case in (top_shift, top_memtest):
        inputs.tabulate(case)
        # openroad leaves the partitions at zero, so its total is the top's own
        case.reported += sum(total for total, _ in case.partitions.values())
        case.difference = (case.total - case.reported) / case.reported
        cases.append(case)
    return cases


def clock_lines(inputs):
    lines = ["Clock tree", "~~~~~~~~~~", "",
             "A buffer or inverter is counted as clock tree when its input lies on a net that a clock port reaches "
             "through buffers, inverters and the clock pins of integrated clock gates. The DEF's USE CLOCK marks and "
             "the tree builder's names (clkbuf and clkload) are compared with that rule below.", ""]
    header = ["layout", "clock nets", "marked", "marked off tree", "tree cells", "named", "tree unnamed",
              "named off tree"]
    rows = []
    odd = []
    for layout, tree, nets, _ in inputs.layouts.values():
        named = {name for name in layout.masters if name.startswith(("clkbuf_", "clkload"))}
        rows.append([str(layout.path), str(len(nets)), str(len(layout.marked_clock)),
                     str(len(layout.marked_clock - nets)), str(len(tree)), str(len(named)), str(len(tree - named)),
                     str(len(named - tree))])
        odd += sorted((tree - named) | (named - tree))
    lines += simple_table(header, rows, 10) + [""]
    if odd:
        shown = sorted(set(odd))
        lines += [f"Cells where the rule and the names differ: {', '.join(shown[:12])}"
                  f"{', and more' if len(shown) > 12 else ''}.", ""]
    return lines


def judge(cases, tolerance):
    faults = []
    for case in cases:
        if abs(case.difference) > tolerance:
            faults.append(f"{LEVEL_NAMES[case.level]}, {case.name}: the instances sum to {1e3 * case.total:.3f} mW, "
                          f"the report gives {1e3 * case.reported:.3f} mW")
    return faults


def write_report(path, title, lines):
    text = [title, "=" * len(title), ""] + lines
    Path(path).parent.mkdir(parents=True, exist_ok=True)
    Path(path).write_text("\n".join(text) + "\n")


def tables(arguments):
    inputs = Inputs(arguments.lib, arguments.clock_ports)
    cases = signed_cases(inputs, arguments.signed_part, arguments.signed_tops)
    if arguments.cases:
        cases += load_cases(inputs, arguments.cases, arguments.part_def, arguments.top_def, arguments.tested)
    lines = ["Power at the typical corner, 1.20 V and 25 C, by unit and kind. A unit is the hierarchy of an "
             "instance's name. Cells whose names hold none stay at the top level, split by the one unit that their "
             "outputs reach, or several units, or none. The kinds add up to the total, and the leakage column is the "
             "share of it that leaks, not a further kind.", ""]
    for level in ("part", "top"):
        chosen = [case for case in cases if case.level == level]
        lines += summary_lines(level, chosen)
        for case in chosen:
            lines += case_lines(case)
    lines += clock_lines(inputs)
    faults = judge(cases, arguments.tolerance)
    write_report(arguments.out, "Power by unit and kind", lines)
    for fault in faults:
        print(f"FAIL {arguments.label}: {fault}")
    if faults:
        return 1
    print(f"PASS {arguments.label}: {len(cases)} tables in {arguments.out}, every total within "
          f"{100 * arguments.tolerance:.1f}% of its report")
    return 0


# WINDOWS OF THE WORKLOAD
# The gate-level run of the workload prints the span of the solve and, from
# the probe on the top's ports, the clock period, every frame_sync and the
# first and last beat of each line. Each window is taken inside one phase from
# these figures. The idle and streaming windows start and end on falling clock
# edges, half a cycle from the rising edges that take the beats.
def windows(arguments):
    text = Path(arguments.log).read_text()
    if "BENCH PASS" not in text:
        raise Unreadable(f"{arguments.log}: the workload run did not pass")
    measured = re.findall(r"^PROBE clock_period (\S+)$", text, re.M)
    if len(measured) != 1:
        raise Unreadable(f"{arguments.log}: no clock period from the probe")
    period = float(measured[0])
    if abs(period - arguments.period) > 0.001 * arguments.period:
        raise Unreadable(f"{arguments.log}: the clock runs at {period} ns, not {arguments.period} ns")
    figures = dict(re.findall(r"^FIGURE (sweep_start_ns|sweep_end_ns) (\S+)$", text, re.M))
    if len(figures) != 2:
        raise Unreadable(f"{arguments.log}: no span of the solve")
    solve = (float(figures["sweep_start_ns"]), float(figures["sweep_end_ns"]))
    syncs = [float(value) for value in re.findall(r"^PROBE frame_sync (\S+)$", text, re.M)]
    lines = [(float(first), float(last), int(beats))
             for first, last, beats in re.findall(r"^PROBE line (\S+) (\S+) (\d+)$", text, re.M)]
    if len(syncs) < 2 or not lines:
        raise Unreadable(f"{arguments.log}: no frame_sync or line figures of the probe")
    bounds = syncs + [math.inf]

    def frame_of(time):
        before = [index for index, sync in enumerate(syncs) if sync < time]
        if not before:
            raise Unreadable(f"{arguments.log}: no frame_sync before {time} ns")
        return before[-1]

    # Idle: from the first frame_sync, once the frame command has settled,
    # to the cycle before the first beat
    first_beat = min(first for first, _, _ in lines if first > syncs[0])
    idle_end = first_beat - 1.5 * period
    idle_cycles = math.floor((idle_end - syncs[0] - arguments.settle * period) / period)
    if idle_cycles < 1:
        raise Unreadable(f"{arguments.log}: no idle cycle between the first frame_sync and the first beat")
    idle = (idle_end - idle_cycles * period, idle_end)

    # Solve: the printed span, inside one frame's lines
    frame = frame_of(solve[0])
    if solve[1] <= solve[0] or solve[1] >= bounds[frame + 1]:
        raise Unreadable(f"{arguments.log}: the solve does not lie within one frame")

    # Stream: whole lines of the same frame after the solve, up to the start of
    # its last line
    after = [line for line in lines if solve[1] + period < line[0] < bounds[frame + 1]]
    if len(after) < 3:
        raise Unreadable(f"{arguments.log}: fewer than two whole lines follow the solve in its frame")
    steps = {round((later[0] - earlier[0]) / period, 3) for earlier, later in zip(after, after[1:])}
    beats = {line[2] for line in after}
    if len(steps) != 1 or len(beats) != 1:
        raise Unreadable(f"{arguments.log}: the lines after the solve differ in period or beats: {steps}, {beats}")
    stream = (after[0][0] - period / 2, after[-1][0] - period / 2)

    with open(arguments.out, "w") as out:
        out.write(f"period_ns {period}\n")
        out.write(f"line_cycles {steps.pop():g}\n")
        out.write(f"line_beats {beats.pop()}\n")
        for name, (start, end) in (("idle", idle), ("stream", stream), ("solve", solve)):
            out.write(f"window {name} {round(start * 1000)} {round(end * 1000)} {(end - start) / period:.1f}\n")
    print(Path(arguments.out).read_text(), end="")
    return 0


def read_windows(path):
    path = Path(path)
    if not path.is_file():
        raise Unreadable(f"{path} is missing")
    figures = {}
    spans = {}
    for line in path.read_text().splitlines():
        words = line.split()
        if words[:1] == ["window"] and len(words) == 5:
            spans[words[1]] = (int(words[2]), int(words[3]), float(words[4]))
        elif len(words) == 2:
            figures[words[0]] = float(words[1])
        else:
            raise Unreadable(f"{path}: unparsed line: {line}")
    return figures, spans


# ACTIVITY OF A WINDOW
# Each scope's nets as a density in toggles a nanosecond and a duty, for
# power_window.tcl. The partitions' own ports show that the window lies in
# its phase: beats on sin_tvalid, and sequencer commands on seq_cmd_valid.
PHASE_RULES = {
    "idle": {"beats": (0.0, 0.0), "commands": False},
    "stream": {"beats": (0.9, 1.0), "commands": False},
    "solve": {"beats": (0.9, 1.0), "commands": True},
}


def window_activity(arguments):
    _, spans = read_windows(arguments.windows)
    start, end, cycles = spans[arguments.window]
    log = Path(arguments.log).read_text()
    errors = re.findall(r"^(?:ERROR|FATAL|BENCH FAIL).*$", log, re.M)
    if errors:
        raise Unreadable(f"{arguments.log}: {errors[0]}")
    try:
        duration, nets = analysis.read_saif(arguments.saif)
    except analysis.Unreadable as error:
        raise Unreadable(str(error))
    if duration != end - start:
        raise Unreadable(f"{arguments.saif} spans {duration} ps, the window {end - start} ps")
    out = Path(arguments.out)
    out.mkdir(parents=True, exist_ok=True)
    rule = PHASE_RULES[arguments.window]
    figures = [f"window {arguments.window}", f"cycles {cycles:.1f}"]
    for entry in arguments.scopes:
        label, _, prefix = entry.partition("=")
        chosen = {}
        for name, counts in nets.items():
            if prefix and name.startswith(prefix + "."):
                chosen[name[len(prefix) + 1:]] = counts
            elif not prefix and name.split(".")[0] not in PARTS:
                chosen[name] = counts
        if not chosen:
            raise Unreadable(f"{arguments.saif}: no nets of {label}")
        unknown = sum(1 for counts in chosen.values() if counts[2])
        with open(out / f"{label}.txt", "w") as table:
            for name, (low, high, _, toggles) in sorted(chosen.items()):
                duty = high / (low + high) if low + high else 0.5
                table.write(f"net {name} {toggles / (duration / 1000):.6g} {duty:.6g}\n")
        figures.append(f"nets_{label} {len(chosen)}")
        figures.append(f"unknown_{label} {unknown}")
        if label in PARTS:
            low, high, _, _ = chosen["sin_tvalid"]
            share = high / (low + high)
            commands = chosen["seq_cmd_valid"][3]
            figures.append(f"beats_{label} {share:.4f}")
            figures.append(f"commands_{label} {commands}")
            lowest, highest = rule["beats"]
            if not lowest <= share <= highest or bool(commands) != rule["commands"]:
                raise Unreadable(f"{label} in the {arguments.window} window: beats in {100 * share:.1f}% of the cycles "
                                 f"and {commands} command toggles, which is not that phase")
    (out / "figures.txt").write_text("\n".join(figures) + "\n")
    print("\n".join(figures))
    return 0


# FRAME AVERAGE
# One frame of the product holds its active lines, each of its beats and
# horizontal blanking, and then the vertical blanking. The bench streams a
# line as the same beats and a short gap, so the power of a beat cycle is the
# stream window's with its gap cycles taken out at the idle window's power.
# The solve runs over the beats and the blanking of the lines alike, and adds
# the solve window's increment over the stream window to either.
def frame_phases(figures, arguments):
    frame = 1e9 / (arguments.frame_rate * arguments.period)
    line = frame / arguments.lines
    beats = arguments.line_beats
    bench = figures["line_cycles"]
    if figures["line_beats"] != beats or not beats <= bench < line:
        raise Unreadable(f"the bench's line of {figures['line_beats']:.0f} beats in {bench:.0f} cycles does not match "
                         f"the product's {beats} beats in {line:.1f} cycles")
    solve = arguments.sweep_cycles + arguments.walk_cycles
    active = arguments.active_lines
    if solve > active * line:
        raise Unreadable("the solve does not fit the product's lines")
    beat = {"stream": bench / beats, "idle": -(bench - beats) / beats}
    increment = {"solve": 1, "stream": -1}

    def mix(*parts):
        total = {}
        for part in parts:
            for name, weight in part.items():
                total[name] = total.get(name, 0) + weight
        return total

    return frame, [
        ("beats, solve running", solve * beats / line, mix(beat, increment)),
        ("beats", active * beats - solve * beats / line, beat),
        ("horizontal blanking, solve running", solve * (line - beats) / line, mix({"idle": 1}, increment)),
        ("horizontal blanking", active * (line - beats) - solve * (line - beats) / line, {"idle": 1}),
        ("vertical blanking", (arguments.lines - active) * line, {"idle": 1}),
    ]


def frame_power(arguments):
    figures, spans = read_windows(arguments.windows)
    inputs = Inputs(arguments.lib, arguments.clock_ports)
    folder = Path(arguments.power)
    powers = {}
    cases = []
    shown = []
    for name in PHASE_RULES:
        if name not in spans:
            raise Unreadable(f"{arguments.windows}: no {name} window")
        parts = {}
        for part in PARTS:
            path = folder / name / "part"
            case = inputs.tabulate(Case("part", name, f"{name} window, {part}",
                                        f"Gate-level workload, {name} window, {part}",
                                        read_reported_instances(path / f"{part}_instances.txt"), arguments.part_def,
                                        reported_totals(path / f"{part}_total.txt", 1)[0]))
            parts[part] = case
        path = folder / name / "top"
        top = inputs.tabulate(Case("top", name, f"{name} window",
                                   f"Gate-level workload, {name} window, each partition from its own activity",
                                   read_reported_instances(path / "top_instances.txt"), arguments.top_def,
                                   reported_totals(path / "top_total.txt", 1)[0],
                                   {part: (case.total, case.leakage) for part, case in parts.items()}))
        top.reported += sum(case.total for case in parts.values())
        top.difference = (top.total - top.reported) / top.reported
        own = top.total - sum(case.total for case in parts.values())
        powers[name] = {"part": parts[arguments.partition].total, "own": own, "die": top.total,
                        "parts": [parts[part].total for part in PARTS]}
        cases += list(parts.values()) + [top]
        shown += [parts[arguments.partition], top]

    frame, phases = frame_phases(figures, arguments)
    lines = [f"Average power of the die over one frame of {arguments.frame_rate:g} Hz at {arguments.period} ns, "
             f"{frame:,.0f} cycles, at the typical corner. Each window's activity is the gate-level run of the "
             f"workload on the routed netlists of the die. The partition column is {arguments.partition}, and the die "
             "is the top's own cells and all four partitions, each from its own activity.", "",
             "Windows", "~~~~~~~", ""]
    header = ["window", "from ns", "to ns", "cycles"] + [f"{part} mW" for part in PARTS] + ["top own mW", "die mW"]
    rows = []
    for name in PHASE_RULES:
        start, end, cycles = spans[name]
        rows.append([name, f"{start / 1000:.1f}", f"{end / 1000:.1f}", f"{cycles:,.1f}"] +
                    [f"{1e3 * value:.2f}" for value in powers[name]["parts"]] +
                    [f"{1e3 * powers[name]['own']:.2f}", f"{1e3 * powers[name]['die']:.2f}"])
    lines += simple_table(header, rows, 8) + [""]
    lines += [f"The bench streams a line as {figures['line_beats']:.0f} beats in {figures['line_cycles']:.0f} cycles, "
              f"and the product's line period is {frame / arguments.lines:.2f} cycles of {arguments.period} ns.", "",
              "Frame", "~~~~~", ""]
    header = ["phase", "cycles", "share", "partition mW", "top own mW", "die mW"]
    rows = []
    average = {"part": 0.0, "own": 0.0, "die": 0.0}
    counted = 0.0
    for title, cycles, mix in phases:
        values = {level: sum(weight * powers[name][level] for name, weight in mix.items()) for level in average}
        for level in average:
            average[level] += cycles * values[level] / frame
        counted += cycles
        rows.append([title, f"{cycles:,.0f}", f"{100 * cycles / frame:.2f}%"] +
                    [f"{1e3 * values[level]:.2f}" for level in ("part", "own", "die")])
    if abs(counted - frame) > 1:
        raise Unreadable(f"the phases hold {counted:,.0f} cycles, the frame {frame:,.0f}")
    rows.append(["frame average", f"{frame:,.0f}", "100.00%"] +
                [f"{1e3 * average[level]:.2f}" for level in ("part", "own", "die")])
    quiet = sum(cycles * sum(weight * powers["stream" if name == "idle" else name]["die"]
                             for name, weight in mix.items()) for _, cycles, mix in phases) / frame
    lines += simple_table(header, rows, 20) + [""]
    lines += ["Every phase is composed from the three windows. A beat cycle takes the stream window's power with "
              "its line gaps taken out at the idle window's power, and a cycle while the solve runs adds the solve "
              "window's increment over the stream window. The bench drives random data on tdata, tuser and tlast in "
              "every cycle without tvalid, so the idle window also holds the input registers and the load estimator "
              "taking that noise. With the blanking at the stream window's power instead, as for a source that holds "
              f"its data still, the die averages {1e3 * quiet:.2f} mW.", "",
              f"FRAME AVERAGE of the die {1e3 * average['die']:.2f} mW, {arguments.partition} "
              f"{1e3 * average['part']:.2f} mW, the top's own cells {1e3 * average['own']:.2f} mW", ""]
    for level in ("part", "top"):
        chosen = [case for case in shown if case.level == level]
        lines += summary_lines(level, chosen)
        for case in chosen:
            lines += case_lines(case)
    lines += clock_lines(inputs)
    faults = judge(cases, arguments.tolerance)
    write_report(arguments.out, "Frame average power", lines)
    for fault in faults:
        print(f"FAIL {arguments.label}: {fault}")
    if faults:
        return 1
    print(f"PASS {arguments.label}: die {1e3 * average['die']:.2f} mW over a frame, report in {arguments.out}")
    return 0


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    table = commands.add_parser("tables")
    table.add_argument("--lib", required=True)
    table.add_argument("--clock-ports", nargs="+", required=True)
    table.add_argument("--signed-part", required=True)
    table.add_argument("--signed-tops", nargs="+", default=[])
    table.add_argument("--cases")
    table.add_argument("--part-def")
    table.add_argument("--top-def")
    table.add_argument("--tested", default="u_part0")
    table.add_argument("--tolerance", type=float, required=True)
    table.add_argument("--out", required=True)
    table.set_defaults(handler=tables, label="power table")
    window = commands.add_parser("windows")
    window.add_argument("--log", required=True)
    window.add_argument("--period", type=float, required=True)
    window.add_argument("--settle", type=int, required=True)
    window.add_argument("--out", required=True)
    window.set_defaults(handler=windows, label="power windows")
    activity = commands.add_parser("activity")
    for name in ("saif", "windows", "log", "out"):
        activity.add_argument(f"--{name}", required=True)
    activity.add_argument("--window", choices=sorted(PHASE_RULES), required=True)
    activity.add_argument("--scopes", nargs="+", required=True)
    activity.set_defaults(handler=window_activity, label="window activity")
    frame = commands.add_parser("frame")
    for name in ("windows", "power", "lib", "part-def", "top-def", "out"):
        frame.add_argument(f"--{name}", required=True)
    frame.add_argument("--clock-ports", nargs="+", required=True)
    frame.add_argument("--partition", default="u_part0")
    for name in ("period", "frame-rate", "tolerance"):
        frame.add_argument(f"--{name}", type=float, required=True)
    for name in ("lines", "active-lines", "line-beats", "sweep-cycles", "walk-cycles"):
        frame.add_argument(f"--{name}", type=int, required=True)
    frame.set_defaults(handler=frame_power, label="frame power")
    arguments = parser.parse_args()
    try:
        return arguments.handler(arguments)
    except (Unreadable, OSError, ValueError, KeyError) as error:
        print(f"FAIL {arguments.label}: {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
