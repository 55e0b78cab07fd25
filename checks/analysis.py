import argparse
import json
import math
import re
import struct
import sys
import tomllib
import zlib
from pathlib import Path


class Unreadable(Exception):
    pass


# FIGURE FILES
# A session writes one figure a line, a name and its value, and path lines.
def read_figures(path):
    path = Path(path)
    if not path.is_file():
        raise Unreadable(f"{path} is missing")
    figures = {}
    paths = []
    for line in path.read_text().splitlines():
        words = line.split()
        if not words:
            continue
        if words[0] == "path":
            if len(words) != 6:
                raise Unreadable(f"{path}: unparsed path line: {line}")
            paths.append({"check": words[1], "slack": float(words[2]), "clock": words[3],
                          "start": words[4], "end": words[5]})
        elif len(words) == 2:
            figures[words[0]] = words[1]
        else:
            raise Unreadable(f"{path}: unparsed line: {line}")
    return figures, paths


def number(figures, name, source):
    try:
        return float(figures[name])
    except (KeyError, ValueError):
        raise Unreadable(f"{source}: no number for {name}")


# FLAT TIMING
def flat_timing(arguments):
    lines = ["Flat timing of irc_top, the partition's netlist and parasitics under u_part0 to u_part3", ""]
    rows = []
    worst = []
    faults = []
    for source in arguments.figures:
        try:
            figures, paths = read_figures(source)
            row = {name: figures[name] for name in ("mode", "corner", "parasitics", "unannotated")}
            row["partially_annotated"] = figures.get("partially_annotated", "0")
            for name in ("setup_wns", "setup_tns", "hold_wns", "hold_tns", "cells", "partition_cells"):
                row[name] = number(figures, name, source)
        except (Unreadable, KeyError) as error:
            faults.append(f"{source}: {error}")
            continue
        reasons = []
        if row["setup_wns"] < 0:
            reasons.append("setup")
        if row["hold_wns"] < 0:
            reasons.append("hold")
        if row["parasitics"] == "none":
            reasons.append("no parasitics")
        elif row["unannotated"] != "0":
            reasons.append(f"{row['unannotated']} drivers unannotated")
        row["verdict"] = "PASS" if not reasons else "FAIL (" + ", ".join(reasons) + ")"
        rows.append(row)
        worst.extend((row["mode"], row["corner"], path) for path in paths)

    if rows:
        first = rows[0]
        lines.append(f"cells        {first['cells']:,.0f}, {first['partition_cells']:,.0f} in each partition")
        for corner in dict.fromkeys(row["corner"] for row in rows):
            read = {row["parasitics"] for row in rows if row["corner"] == corner}
            lines.append(f"parasitics   {corner}: {', '.join(sorted(read))}")
        for row in rows:
            if row.get("partially_annotated", "0") != "0":
                lines.append(f"note         {row['mode']} {row['corner']}: {row['partially_annotated']} drivers have loads "
                             "that the parasitics leave unjoined, timed with their pin loads")
        lines.append("slack in ns, against zero; the constraints set 5% derates")
        lines.append("setup takes every late check, recovery and path delay limits included, hold every early one")
        lines.append("")
        lines.append(f"{'mode':6} {'corner':6} {'setup WNS':>10} {'setup TNS':>12} {'hold WNS':>10} {'hold TNS':>12}  verdict")
        for row in rows:
            lines.append(f"{row['mode']:6} {row['corner']:6} {row['setup_wns']:10.3f} {row['setup_tns']:12.3f} "
                         f"{row['hold_wns']:10.3f} {row['hold_tns']:12.3f}  {row['verdict']}")
    lines.append("")
    lines.append("WORST PATHS, five endpoints of each check, in full in flat_timing/MODE_CORNER/")
    for mode, corner, path in worst:
        lines.append(f"{mode:6} {corner:6} {path['check']:6} {path['slack']:9.3f} {path['clock']:6} "
                     f"{path['start']} -> {path['end']}")
    for fault in faults:
        lines.append(f"cannot judge {fault}")
    passed = not faults and rows and all(row["verdict"] == "PASS" for row in rows)
    lines.append("")
    lines.append(f"FLAT TIMING {'PASS' if passed else 'FAIL'}")
    Path(arguments.out).write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 0 if passed else 1


# CLOCK REPORT
LEVEL_NAMES = {"part": "partition", "top": "top", "flat": "flat"}
PLANNED_UTILIZATION = {"part": 0.53}


def read_clock_figures(path):
    path = Path(path)
    if not path.is_file():
        raise Unreadable(f"{path} is missing")
    session = {"areas": {}, "sinks": [], "clocks": {}, "unclocked": [], "figures": {}}
    for line in path.read_text().splitlines():
        words = line.split()
        if not words:
            continue
        pairs = dict(word.split("=", 1) for word in words[1:] if "=" in word)
        if words[0] == "sinks":
            entry = {"clock": pairs["clock"], "group": pairs["group"].replace("+", " "), "count": int(pairs["count"])}
            for name in ("min", "mean", "max"):
                entry[name] = float(pairs[name]) if name in pairs else None
            session["sinks"].append(entry)
        elif words[0] == "clock":
            session["clocks"][words[1]] = {name: float(value) for name, value in pairs.items()}
        elif words[0] == "unclocked":
            session["unclocked"].append(" ".join(words[1:]))
        elif words[0].startswith("area_") and len(words) == 2:
            session["areas"][words[0][5:]] = float(words[1])
        elif len(words) == 2:
            session["figures"][words[0]] = words[1]
        else:
            raise Unreadable(f"{path}: unparsed line: {line}")
    for name in ("level", "corner", "macro_pins_unclocked"):
        if name not in session["figures"]:
            raise Unreadable(f"{path}: no {name}")
    return session


# Sign-off holds the registers on port paths to 2% of the period or 300 ps of
# the mean, and to 3% or 500 ps where the level holds macros, as both do. The
# looser of the two applies.
def port_bound(period):
    return max(0.03 * period, 0.5)


def clock_report(arguments):
    sessions = []
    faults = []
    for source in arguments.figures:
        try:
            sessions.append(read_clock_figures(source))
        except (Unreadable, KeyError, ValueError) as error:
            faults.append(f"{source}: {error}")
    lines = ["Utilization, clock insertion delay and skew of each level", ""]

    lines.append("UTILIZATION, cells and macros over the core (fill, decap and tap cells apart)")
    lines.append(f"{'level':10} {'core um2':>12} {'cells um2':>12} {'macros um2':>12} {'fill um2':>10} "
                 f"{'utilization':>11}  {'cells over rows':>15}  plan")
    for session in sessions:
        level = session["figures"]["level"]
        areas = session["areas"]
        if not areas or session["figures"]["corner"] != "slow":
            continue
        utilization = (areas["cells"] + areas["macros"]) / areas["core"]
        plan = PLANNED_UTILIZATION.get(level)
        plan_text = f"{100 * plan:.0f}% at the floorplan" if plan else ""
        lines.append(f"{LEVEL_NAMES[level]:10} {areas['core']:12,.0f} {areas['cells']:12,.0f} {areas['macros']:12,.0f} "
                     f"{areas['physical']:10,.0f} {100 * utilization:10.1f}%  {100 * areas['cells'] / areas['rows']:14.1f}%  "
                     f"{plan_text}")
    lines.append("")

    lines.append("INSERTION DELAY, ns from the clock edge to the sink, the middle of early and late arrival")
    lines.append(f"{'level':10} {'corner':6} {'clock':5} {'sinks':26} {'count':>6} {'min':>8} {'mean':>8} {'max':>8} {'skew':>7}")
    for session in sessions:
        level = LEVEL_NAMES[session["figures"]["level"]]
        for entry in session["sinks"]:
            if not entry["count"]:
                continue
            lines.append(f"{level:10} {session['figures']['corner']:6} {entry['clock']:5} {entry['group']:26} "
                         f"{entry['count']:6d} {entry['min']:8.3f} {entry['mean']:8.3f} {entry['max']:8.3f} "
                         f"{entry['max'] - entry['min']:7.3f}")
    lines.append("")

    lines.append("PORT-PATH REGISTERS, furthest from the mean arrival of all registers of their clock")
    lines.append("The partition and the top are held to the sign-off's bound, the flat view is shown alone.")
    lines.append(f"{'level':10} {'corner':6} {'clock':5} {'count':>6} {'mean':>8} {'furthest':>9} {'bound':>7}  verdict")
    verdicts = []
    for session in sessions:
        level = session["figures"]["level"]
        corner = session["figures"]["corner"]
        groups = {(entry["clock"], entry["group"]): entry for entry in session["sinks"]}
        for clock, figures in session["clocks"].items():
            registers = groups.get((clock, "registers"))
            ports = groups.get((clock, "port registers"))
            if not registers or not registers["count"] or not ports or not ports["count"]:
                continue
            furthest = max(abs(ports["min"] - registers["mean"]), abs(ports["max"] - registers["mean"]))
            bound = port_bound(figures["period"])
            if level == "flat":
                verdict = "shown"
            else:
                verdict = "PASS" if furthest <= bound else "FAIL"
                verdicts.append(verdict)
            lines.append(f"{LEVEL_NAMES[level]:10} {corner:6} {clock:5} {ports['count']:6d} {registers['mean']:8.3f} "
                         f"{furthest:9.3f} {bound:7.3f}  {verdict}")
    lines.append("")

    lines.append("TREES, sinks on a net with more loads than the fanout limit of 8, and sinks that no clock reaches")
    for session in sessions:
        level = LEVEL_NAMES[session["figures"]["level"]]
        corner = session["figures"]["corner"]
        for clock, figures in session["clocks"].items():
            crowded = int(figures["crowded"])
            unclocked = int(figures["unclocked"])
            lines.append(f"{level:10} {corner:6} {clock:5} crowded {crowded:6d}  unclocked {unclocked:6d}")
            if crowded or unclocked:
                verdicts.append("FAIL")
        macro_unclocked = int(session["figures"]["macro_pins_unclocked"])
        if macro_unclocked:
            lines.append(f"{level:10} {corner:6} macro clock pins that no clock reaches: {macro_unclocked}")
            verdicts.append("FAIL")
        for name in session["unclocked"][:10]:
            lines.append(f"{level:10} {corner:6} unclocked {name}")
    for fault in faults:
        lines.append(f"cannot judge {fault}")
    passed = not faults and sessions and verdicts and all(verdict == "PASS" for verdict in verdicts)
    lines.append("")
    lines.append(f"CLOCK REPORT {'PASS' if passed else 'FAIL'}")
    Path(arguments.out).write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 0 if passed else 1


# WORKLOAD ACTIVITY
# The bench's workload run prints the span of the solver's sweeps. A second
# run writes the switching activity of that span alone, which the power
# session lays on the final netlist's registers, ports and SRAM pins.
def sweep_window(arguments):
    text = Path(arguments.log).read_text()
    if "BENCH PASS" not in text:
        raise Unreadable(f"{arguments.log}: the workload run did not pass")
    found = dict(re.findall(r"^FIGURE (sweep_start_ns|sweep_end_ns) (\S+)$", text, re.M))
    if len(found) != 2:
        raise Unreadable(f"{arguments.log}: no sweep span")
    start, end = (round(float(found[name]) * 1000) for name in ("sweep_start_ns", "sweep_end_ns"))
    if end <= start:
        raise Unreadable(f"{arguments.log}: empty sweep span")
    Path(arguments.out).write_text(f"{start} {end}\n")
    return 0


def read_saif(path):
    nets = {}
    stack = []
    depth = 0
    duration = None
    for line in Path(path).read_text().splitlines():
        opened = line.count("(")
        instance = re.match(r"\s*\(INSTANCE (\S+)", line)
        net = re.match(r"\s*\((\S+) \(T0 (\d+)\) \(T1 (\d+)\) \(TX (\d+)\) \(TC (\d+)\)", line)
        if line.startswith("(DURATION"):
            duration = int(line.split()[1].rstrip(")"))
        elif instance:
            stack.append((instance.group(1).replace("\\", ""), depth + 1))
        elif net and stack:
            name = ".".join([entry[0] for entry in stack[2:]] + [net.group(1).replace("\\", "")])
            nets[name] = tuple(int(value) for value in net.groups()[1:])
        depth += opened - line.count(")")
        while stack and stack[-1][1] > depth:
            stack.pop()
    if not duration or not nets:
        raise Unreadable(f"{path}: no activity")
    return duration, nets


# The SRAM pins that each wrapper drives from a net of its own
def macro_ports(wrappers):
    ports = []
    for wrapper in wrappers:
        text = Path(wrapper).read_text()
        for master, instance, body in re.findall(r"(RM_IHPSG13_\w+)\s+(\w+)\s*\((.*?)\);", text, re.S):
            for pin, net in re.findall(r"\.(\w+)\s*\(\s*([A-Za-z_]\w*)\s*\)", body):
                ports.append((master, instance, pin, net))
    if not ports:
        raise Unreadable("no SRAM port map in the wrappers")
    return ports


def workload_activity(arguments):
    start, end = (int(value) for value in Path(arguments.window).read_text().split())
    duration, nets = read_saif(arguments.saif)
    if duration != end - start:
        raise Unreadable(f"{arguments.saif} spans {duration} ps, the sweeps {end - start} ps")
    cycles = duration / (arguments.period * 1000)
    ports = macro_ports(arguments.wrappers)
    for level, out in (("part", arguments.part), ("top", arguments.top)):
        with open(out, "w") as table:
            table.write(f"cycles {cycles:.1f}\n")
            for master, instance, pin, net in ports:
                table.write(f"macro {master} {instance} {pin} {net}\n")
            for name, (low, high, unknown, toggles) in sorted(nets.items()):
                head = name.split(".")[0]
                if level == "part":
                    if head != arguments.partition:
                        continue
                    name = name[len(head) + 1:]
                elif head in PARTS:
                    continue
                duty = high / (low + high) if low + high else 0.5
                table.write(f"net {name} {toggles / cycles:.6g} {duty:.6g}\n")
    print(f"{len(nets)} nets over {cycles:.0f} cycles of the sweeps")
    return 0


# LOAD CASES
# Each case's power per instance, in watts, at the typical corner, from
# openroad's report of every instance.
PARTS = ("u_part0", "u_part1", "u_part2", "u_part3")
FLAT_CASES = ("workload", "shift", "memtest")


def read_instance_power(path):
    path = Path(path)
    if not path.is_file():
        raise Unreadable(f"{path} is missing")
    powers = {}
    for line in path.read_text().splitlines():
        words = line.split()
        if len(words) != 5:
            continue
        try:
            powers[words[4]] = float(words[3])
        except ValueError:
            continue
    if not powers:
        raise Unreadable(f"{path}: no instance power")
    return powers


# The sign-off's power check runs the workload on the final netlist and
# averages the whole run, streaming before and after the sweeps included.
def read_signed_power(folder):
    report = Path(folder) / "report.json"
    if not report.is_file():
        raise Unreadable(f"{folder} holds no sign-off report")
    figure = json.loads(report.read_text()).get("checks", {}).get("power", {}).get("figures", {}).get("power_mw")
    if not isinstance(figure, dict) or not isinstance(figure.get("value"), (int, float)):
        raise Unreadable(f"{report}: the power check gave no power")
    return figure["value"]


def load_cases(arguments):
    cases = {}
    faults = []

    def case(name, title, source, build):
        try:
            cases[name] = {"title": title, "source": source, **build()}
        except (Unreadable, KeyError, ValueError) as error:
            faults.append(f"{title}: {error}")

    # Every register needs the run's activity, as the rest follows from them.
    def workload():
        for folder in (arguments.part_workload, arguments.top_workload):
            figures, _ = read_figures(Path(folder) / "workload.txt")
            covered = number(figures, "registers_with_activity", folder) / max(1.0, number(figures, "registers", folder))
            if covered < 0.95:
                raise Unreadable(f"{folder}: only {100 * covered:.1f}% of the registers have the run's activity")
        part = read_instance_power(Path(arguments.part_workload) / "workload_instances.txt")
        top = read_instance_power(Path(arguments.top_workload) / "workload_instances.txt")
        part_total = sum(part.values())
        own = {name: power for name, power in top.items() if name not in PARTS}
        entry = {"part": part, "part_mw": 1e3 * part_total,
                 "top": {**own, **{name: part_total for name in PARTS}}, "top_own_mw": 1e3 * sum(own.values())}
        for level, folder in (("part", arguments.part_signed), ("top", arguments.top_signed)):
            try:
                entry[f"signed_{level}_mw"] = read_signed_power(folder)
            except (Unreadable, KeyError, ValueError) as error:
                entry[f"signed_{level}_mw"] = None
                print(f"no sign-off power: {error}")
        return entry

    def shift():
        part = read_instance_power(Path(arguments.part_shift) / "shift_instances.txt")
        top = read_instance_power(Path(arguments.top_shift) / "shift_instances.txt")
        part_total = sum(part.values())
        own = {name: power for name, power in top.items() if name not in PARTS}
        return {"part": part, "part_mw": 1e3 * part_total,
                "top": {**own, **{name: part_total for name in PARTS}},
                "top_own_mw": 1e3 * sum(own.values())}

    # The partition under test averages its read and write cycles. The other
    # partitions and the top idle with the clock running.
    def memtest():
        folder = Path(arguments.part_memtest)
        read = read_instance_power(folder / "read_instances.txt")
        write = read_instance_power(folder / "write_instances.txt")
        active = {name: (read[name] + write.get(name, 0.0)) / 2 for name in read}
        active_total = sum(active.values())
        idle = read_instance_power(folder / "idle_instances.txt")
        idle_total = sum(idle.values())
        top = read_instance_power(Path(arguments.top_memtest) / "idle_instances.txt")
        own = {name: power for name, power in top.items() if name not in PARTS}
        parts = {name: active_total if name == arguments.tested else idle_total for name in PARTS}
        return {"part": active, "part_idle": idle, "part_mw": 1e3 * active_total, "part_idle_mw": 1e3 * idle_total,
                "top": {**own, **parts}, "top_own_mw": 1e3 * sum(own.values())}

    case("workload", "functional workload, sweeps", "openroad, the workload run's activity in its sweeps", workload)
    case("shift", "scan shift, random fill", "openroad, half the scan flops toggling", shift)
    case("memtest", f"memory test on {arguments.tested}", "openroad, March C- on five SRAMs", memtest)

    summary = {"scale": arguments.scale, "faults": faults, "cases": {}, "peak": {}}
    for name, entry in cases.items():
        top_mw = 1e3 * sum(entry["top"].values())
        summary["cases"][name] = {"title": entry["title"], "source": entry["source"], "part_mw": entry["part_mw"],
                                  "top_own_mw": entry["top_own_mw"], "top_mw": top_mw,
                                  "part_idle_mw": entry.get("part_idle_mw"),
                                  "signed_part_mw": entry.get("signed_part_mw"),
                                  "signed_top_mw": entry.get("signed_top_mw")}
    out = Path(arguments.out)
    out.mkdir(parents=True, exist_ok=True)
    for level, figure in (("part", "part_mw"), ("top", "top_mw")):
        if not cases:
            break
        peak = max(summary["cases"], key=lambda name: summary["cases"][name][figure])
        summary["peak"][level] = peak
        with open(out / f"{level}_loads.tsv", "w") as table:
            for name, power in sorted(cases[peak][level].items()):
                table.write(f"{name}\t{power * arguments.scale:.6e}\n")

    # Every case loads the flat die: the top's own cells, and each partition's
    # cells under its instance, the partition under test at its own power and
    # the others idle.
    for name in FLAT_CASES:
        path = out / f"flat_{name}.tsv"
        path.unlink(missing_ok=True)
        if name not in cases:
            continue
        entry = cases[name]
        with open(path, "w") as table:
            for instance, power in sorted(entry["top"].items()):
                if instance not in PARTS:
                    table.write(f"{instance}\t{power * arguments.scale:.6e}\n")
            for part in PARTS:
                loads = entry["part_idle"] if "part_idle" in entry and part != arguments.tested else entry["part"]
                for instance, power in sorted(loads.items()):
                    table.write(f"{part}/{instance}\t{power * arguments.scale:.6e}\n")
    (out / "loads.json").write_text(json.dumps(summary, indent=1) + "\n")
    for fault in faults:
        print(f"cannot compute {fault}")
    print(json.dumps(summary, indent=1))
    return 0


# The top's taps, from the grid's list in the sign-off's form, as openroad's
# source files: a square of the strap's width on each point.
def tap_sources(arguments):
    taps = tomllib.loads(Path(arguments.taps).read_text())["power"]["sources"]
    out = Path(arguments.out)
    out.mkdir(parents=True, exist_ok=True)
    for net, voltage in (("VDD", arguments.voltage), ("VSS", 0.0)):
        points = taps[net]
        if not points:
            raise Unreadable(f"{arguments.taps}: no taps of {net}")
        with open(out / f"{net}.vsrc", "w") as sources:
            for layer, x, y in points:
                sources.write(f"{x}, {y}, {arguments.size}, {voltage}\n")
    return 0


# IR DROP AND CURRENT DENSITY
DENSITY_SHARE = 0.6                                # of the technology LEF's DC limit
VIA_REACH = 5.0                                    # um from a via to the nodes that it joins


# The LEF's DCCURRENTDENSITY AVERAGE of each layer, read as mA per um of width
# on a routing layer and mA per cut on a cut layer, and the layers in order.
def read_lef_limits(path):
    limits = {}
    order = []
    kinds = {}
    layer = None
    for line in Path(path).read_text().splitlines():
        words = line.split()
        if len(words) >= 2 and words[0] == "LAYER":
            layer = words[1]
            order.append(layer)
        elif layer and words[:1] == ["TYPE"]:
            kinds[layer] = words[1].rstrip(";")
        elif layer and words[:2] == ["DCCURRENTDENSITY", "AVERAGE"]:
            limits[layer] = float(words[2].rstrip(";"))
        elif layer and words[:2] == ["END", layer]:
            layer = None
    cut_between = {}
    routing = [name for name in order if kinds.get(name) == "ROUTING"]
    for lower, upper in zip(routing, routing[1:]):
        between = order[order.index(lower) + 1:order.index(upper)]
        cuts = [name for name in between if kinds.get(name) == "CUT"]
        if len(cuts) == 1:
            cut_between[(lower, upper)] = cuts[0]
    return limits, cut_between


class Boxes:
    def __init__(self, step=20.0):
        self.step = step
        self.cells = {}
        self.items = []

    def add(self, box, item):
        index = len(self.items)
        self.items.append((box, item))
        x0, y0, x1, y1 = (int(math.floor(value / self.step)) for value in box)
        for x in range(x0, x1 + 1):
            for y in range(y0, y1 + 1):
                self.cells.setdefault((x, y), []).append(index)

    def at(self, x, y, tolerance=1e-3):
        seen = set()
        for cell_x in range(int(math.floor((x - tolerance) / self.step)), int(math.floor((x + tolerance) / self.step)) + 1):
            for cell_y in range(int(math.floor((y - tolerance) / self.step)), int(math.floor((y + tolerance) / self.step)) + 1):
                for index in self.cells.get((cell_x, cell_y), ()):
                    (x0, y0, x1, y1), item = self.items[index]
                    if index not in seen and x0 - tolerance <= x <= x1 + tolerance and y0 - tolerance <= y <= y1 + tolerance:
                        seen.add(index)
                        yield (x0, y0, x1, y1), item


def read_shapes(path):
    wires = {}
    vias = {}
    for line in Path(path).read_text().splitlines():
        words = line.split()
        if words[0] == "wire":
            wires.setdefault(words[1], Boxes()).add(tuple(map(float, words[2:6])), None)
        elif words[0] == "via":
            vias.setdefault((words[1], words[2]), Boxes()).add(tuple(map(float, words[4:8])), int(words[3]))
    return wires, vias


def read_currents(path):
    path = Path(path)
    if not path.is_file():
        raise Unreadable(f"{path} is missing")
    rows = []
    with open(path) as table:
        next(table)
        for line in table:
            fields = line.rstrip().split(",")
            rows.append((fields[0], float(fields[1]), float(fields[2]), fields[3], float(fields[4]),
                         float(fields[5]), abs(float(fields[6]))))
    return rows


def distance(box, x, y):
    x0, y0, x1, y1 = box
    return math.hypot(max(x0 - x, 0.0, x - x1), max(y0 - y, 0.0, y - y1))


# Each wire segment against the width of the wire that holds both its ends,
# the narrowest where several do, and each via's current shared by its cuts.
# A segment that no special wire holds joins a cell's or a block's pin, which
# the grid does not own.
def current_densities(currents, wires, vias, limits, cut_between):
    layers = {}
    marks = []
    via_currents = {}
    for layer0, x0, y0, layer1, x1, y1, current in currents:
        if layer0 == layer1:
            widths = []
            for (bx0, by0, bx1, by1), _ in wires.get(layer0, Boxes()).at(x0, y0):
                if bx0 - 1e-3 <= x1 <= bx1 + 1e-3 and by0 - 1e-3 <= y1 <= by1 + 1e-3:
                    across = (by1 - by0) if abs(x1 - x0) >= abs(y1 - y0) else (bx1 - bx0)
                    widths.append(across)
            entry = layers.setdefault(layer0, {"kind": "wire", "judged": 0, "pins": 0, "worst": None})
            if not widths or layer0 not in limits:
                entry["pins"] += 1
                continue
            density = 1e3 * current / min(widths)
            ratio = density / (DENSITY_SHARE * limits[layer0])
            entry["judged"] += 1
            if entry["worst"] is None or ratio > entry["worst"][0]:
                entry["worst"] = (ratio, density, (x0 + x1) / 2, (y0 + y1) / 2)
            marks.append((x0, y0, x1, y1, ratio))
        else:
            pair = (layer0, layer1) if (layer0, layer1) in cut_between else (layer1, layer0)
            cut = cut_between.get(pair)
            # The nodes of a via may have been merged into neighbours on their
            # wires, up to a node pitch away, so the via is sought at either
            # end and then at the nearest place within a few microns.
            found = []
            if cut:
                boxes = vias.get(pair, Boxes())
                found = list(boxes.at(x0, y0)) or list(boxes.at(x1, y1))
                if not found:
                    near = list(boxes.at(x0, y0, VIA_REACH)) + list(boxes.at(x1, y1, VIA_REACH))
                    found = sorted(near, key=lambda item: min(distance(item[0], x0, y0), distance(item[0], x1, y1)))[:1]
            if not found:
                kind = "unmatched" if cut else "pin"
                layers.setdefault(f"{layer0}-{layer1}", {"kind": kind, "judged": 0, "pins": 0, "worst": None})["pins"] += 1
                continue
            box, cuts = min(found, key=lambda item: (item[0][2] - item[0][0]) * (item[0][3] - item[0][1]))
            via_currents.setdefault((cut, box, cuts), []).append((current, x0, y0))
    for (cut, box, cuts), flows in via_currents.items():
        entry = layers.setdefault(cut, {"kind": "via", "judged": 0, "pins": 0, "worst": None})
        current, x, y = max(flows)
        per_cut = 1e3 * current / max(1.0, cuts / len(flows))
        ratio = per_cut / (DENSITY_SHARE * limits[cut])
        entry["judged"] += len(flows)
        if entry["worst"] is None or ratio > entry["worst"][0]:
            entry["worst"] = (ratio, per_cut, x, y)
        marks.append((x, y, x, y, ratio))
    return layers, marks


def read_drops(log, net):
    return report_drops(Path(log).read_text() if Path(log).is_file() else "", net, log)


def report_drops(text, net, source):
    for block in text.split("########## IR report")[1:]:
        if re.search(rf"^Net\s*:\s*{net}\s*$", block, re.M):
            worst = re.search(r"Worstcase IR drop:\s*(\S+) V", block)
            power = re.search(r"Total power\s*:\s*(\S+) W", block)
            if worst and power:
                return float(worst.group(1)), float(power.group(1))
    raise Unreadable(f"{source}: no IR report of {net}")


def read_die(path):
    units = 1000.0
    with open(path) as layout:
        for line in layout:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            if line.startswith("DIEAREA"):
                values = [float(value) / units for value in re.findall(r"-?\d+", line)]
                points = list(zip(values[0::2], values[1::2]))
                if len(points) == 2:
                    (x0, y0), (x1, y1) = points
                    points = [(x0, y0), (x1, y0), (x1, y1), (x0, y1)]
                return points
    raise Unreadable(f"{path}: no DIEAREA")


def read_node_drops(path, net, voltage):
    drops = []
    blocks = {}
    with open(path) as table:
        next(table)
        for line in table:
            fields = line.rstrip().split(",")
            value = float(fields[5])
            drop = voltage - value if net == "VDD" else value
            drops.append((float(fields[3]), float(fields[4]), drop))
            if fields[0] in PARTS:
                blocks[fields[0]] = drop
    return drops, blocks


# MAPS
# Blue through green and yellow to red from nothing to the top of the scale,
# which is the limit or the worst value if that is higher. A black mark on the
# bar below shows the limit. White is die with nothing measured, grey is
# outside the die.
def colour(ratio):
    stops = [(0.0, (40, 60, 200)), (0.33, (40, 190, 220)), (0.55, (60, 200, 60)),
             (0.8, (240, 220, 40)), (1.0, (220, 30, 30))]
    ratio = min(max(ratio, 0.0), 1.0)
    for (low, low_colour), (high, high_colour) in zip(stops, stops[1:]):
        if ratio <= high:
            share = (ratio - low) / (high - low)
            return tuple(int(a + (b - a) * share) for a, b in zip(low_colour, high_colour))
    return stops[-1][1]


def inside(x, y, points):
    result = False
    for (ax, ay), (bx, by) in zip(points, points[1:] + points[:1]):
        if (ay > y) != (by > y) and x < ax + (y - ay) * (bx - ax) / (by - ay):
            result = not result
    return result


# Marks grow with their value, up to four pixels around, when spread is set,
# so that a few hot segments stay visible on a large die.
def draw_panels(panels, die, width, top, spread=False):
    xs = [x for x, _ in die]
    ys = [y for _, y in die]
    x0, y0 = min(xs), min(ys)
    scale = width / (max(xs) - x0)
    height = int((max(ys) - y0) * scale) + 1
    gap = 8
    bar = 14
    total_width = len(panels) * width + (len(panels) - 1) * gap
    rows = [bytearray(b"\x80" * (3 * total_width)) for _ in range(height + gap + bar)]
    for number, marks in enumerate(panels):
        left = number * (width + gap)
        values = {}
        for mx0, my0, mx1, my1, ratio in marks:
            grow = int(4 * ratio / top) if spread else 0
            px0, px1 = sorted((int((mx0 - x0) * scale), int((mx1 - x0) * scale)))
            py0, py1 = sorted((int((my0 - y0) * scale), int((my1 - y0) * scale)))
            px0, py0, px1, py1 = px0 - grow, py0 - grow, px1 + grow, py1 + grow
            for px in range(max(px0, 0), min(px1, width - 1) + 1):
                for py in range(max(py0, 0), min(py1, height - 1) + 1):
                    if values.get((px, py), -1.0) < ratio:
                        values[(px, py)] = ratio
        for py in range(height):
            row = rows[height - 1 - py]
            y = y0 + (py + 0.5) / scale
            for px in range(width):
                if (px, py) in values:
                    pixel = colour(values[(px, py)] / top)
                elif inside(x0 + (px + 0.5) / scale, y, die):
                    pixel = (255, 255, 255)
                else:
                    continue
                row[3 * (left + px):3 * (left + px) + 3] = bytes(pixel)
    mark = min(int(total_width / top), total_width - 2)
    for px in range(total_width):
        pixel = (0, 0, 0) if mark - 1 <= px <= mark + 1 else colour(px / total_width)
        for row in rows[height + gap:]:
            row[3 * px:3 * px + 3] = bytes(pixel)
    return total_width, rows


def write_png(path, width, rows):
    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)
    raw = b"".join(b"\x00" + bytes(row) for row in rows)
    Path(path).write_bytes(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", struct.pack(">IIBBBBB", width, len(rows), 8, 2, 0, 0, 0))
                           + chunk(b"IDAT", zlib.compress(raw, 9)) + chunk(b"IEND", b""))


# FLAT DIE
# One analysis of the whole die from the top's taps to every cell, with the
# partitions' grids joined to the top's at the top's own vias. The flat
# layout must hold each instance of the top and four of each partition's, and
# each session must have loaded and powered them all.
def def_components(path):
    announced = None
    masters = {}
    with open(path) as layout:
        for line in layout:
            words = line.split()
            if announced is None:
                if words[:1] == ["COMPONENTS"]:
                    announced = int(words[1])
                continue
            if words[:2] == ["END", "COMPONENTS"]:
                break
            if words[:1] == ["-"]:
                masters[words[2]] = masters.get(words[2], 0) + 1
    if announced is None or sum(masters.values()) != announced:
        raise Unreadable(f"{path}: unreadable COMPONENTS")
    return announced, masters


def read_flat_drops(path, net, voltage):
    points = []
    worst = {}
    with open(path) as table:
        next(table)
        for line in table:
            fields = line.rstrip().split(",")
            drop = voltage - float(fields[5]) if net == "VDD" else float(fields[5])
            points.append((float(fields[3]), float(fields[4]), drop))
            head, _, rest = fields[0].partition("/")
            group = head if rest and head in PARTS else "top"
            worst[group] = max(worst.get(group, 0.0), drop)
    if not points:
        raise Unreadable(f"{path}: no node voltages")
    return points, worst


def flat_die(arguments, summary, lines, verdicts, faults):
    lines.append(f"FLAT DIE, both levels' grids in one analysis fed at the top's taps alone, each case at "
                 f"{summary['scale']:.2f} times its own power")
    expected = None
    die = None
    try:
        die = read_die(arguments.top_def)
        figures, _ = read_figures(Path(arguments.flat) / "layout" / "flat.txt")
        top_count, top_masters = def_components(arguments.top_def)
        part_count, _ = def_components(arguments.part_def)
        partitions = top_masters.get(figures["partition"], 0)
        expected = top_count - partitions + partitions * part_count
        lines.append(f"instances  {expected:,}: {top_count - partitions:,} of the top's own and "
                     f"{partitions} x {part_count:,}, written {int(figures['components']):,}")
        if partitions != len(PARTS):
            faults.append(f"flat die: the top places {partitions} partitions, not {len(PARTS)}")
        joins = {name[len("joins_"):]: int(value) for name, value in figures.items() if name.startswith("joins_")}
        lines.append("joins      the top's vias from TopMetal2 onto each partition's TopMetal1: "
                     + ", ".join(f"{name} {count}" for name, count in joins.items()))
        if len(joins) != 2 * partitions:
            faults.append(f"flat die: {len(joins)} joins counted, not two for each of {partitions} partitions")
        for name, count in joins.items():
            if count == 0:
                faults.append(f"flat die: {name} is not joined to the top's grid")
    except (Unreadable, OSError, ValueError, KeyError) as error:
        faults.append(f"flat die: {error}")

    groups = PARTS + ("top",)
    lines.append("worst drop in mV from the taps to the cells of each partition and of the top's own cells")
    lines.append(f"{'case':9} {'rail':4} {'load mW':>8} {'drop mV':>8} {'drop %':>7} "
                 + " ".join(f"{name:>7}" for name in PARTS) + f" {'top own':>7}")
    worst = {}
    grid = Path(arguments.flat) / "grid"
    try:
        log = (grid / "grid.log").read_text()
    except OSError as error:
        faults.append(f"flat die: {error}")
        log = ""
    for warning in re.findall(r"^\[WARNING [A-Z]+-\d+\].*$", log, re.M)[:10]:
        faults.append(f"flat die: {warning}")
    reports = dict(re.findall(r"^LOAD CASE (\S+)\n(.*?)(?=^LOAD CASE |\Z)", log, re.M | re.S))
    for case in arguments.flat_cases:
        folder = grid / case
        try:
            session, _ = read_figures(folder / "figures.txt")
            for name, verb in (("instances", "read"), ("powered", "powered")):
                if expected is None or int(session[name]) != expected:
                    faults.append(f"flat die, {case}: {session[name]} instances {verb}, not {expected}")
            text = reports.get(case, "")
            for net in ("VDD", "VSS"):
                if f"All shapes on net {net} are connected" not in text:
                    faults.append(f"flat die, {case}: no proof that every shape of {net} is connected")
                drop, power = report_drops(text, net, f"{grid / 'grid.log'}, {case}")
                points, drops = read_flat_drops(folder / f"{net}_voltage.csv", net, arguments.voltage)
                drop = max([drop] + list(drops.values()))
                percent = 100 * drop / arguments.voltage
                lines.append(f"{case:9} {net:4} {1e3 * power:8.2f} {1e3 * drop:8.2f} {percent:7.3f} "
                             + " ".join(f"{1e3 * drops[name]:7.2f}" if name in drops else f"{'none':>7}"
                                        for name in groups))
                if net not in worst or percent > worst[net][0]:
                    worst[net] = (percent, case, points)
        except (Unreadable, OSError, ValueError, KeyError, StopIteration) as error:
            faults.append(f"flat die, {case}: {error}")

    panels = []
    limit_volts = arguments.flat_limit / 100 * arguments.voltage
    for net in ("VDD", "VSS"):
        if net not in worst:
            faults.append(f"flat die: no case judged on {net}")
            continue
        percent, case, points = worst[net]
        verdict = "PASS" if percent <= arguments.flat_limit else "FAIL"
        verdicts.append(verdict)
        title = summary["cases"].get(case, {}).get("title", case)
        lines.append(f"worst of the cases, {net}: {percent:.3f}% in the {title}, against {arguments.flat_limit:.2f}%  "
                     f"{verdict}")
        panels.append([(x, y, x, y, value / limit_volts) for x, y, value in points])
    return ("flat", die, panels, None) if die and len(panels) == 2 else None


def ir_check(arguments):
    summary = json.loads(Path(arguments.loads).read_text())
    limits, cut_between = read_lef_limits(arguments.lef)
    faults = list(f"cannot compute {fault}" for fault in summary["faults"])
    verdicts = []
    lines = ["Power, IR drop and current density under three load cases", ""]

    lines.append(f"LOAD CASES, power in mW at the typical corner, {arguments.voltage:.2f} V")
    lines.append(f"{'case':32} {'partition':>9} {'top own':>8} {'top':>8}  source")
    for name, case in summary["cases"].items():
        lines.append(f"{case['title']:32} {case['part_mw']:9.2f} {case['top_own_mw']:8.2f} {case['top_mw']:8.2f}  {case['source']}")
        if case.get("part_idle_mw") is not None:
            lines.append(f"{'  partitions not under test':32} {case['part_idle_mw']:9.2f}")
        if name == "workload":
            signed = [case.get("signed_part_mw"), case.get("signed_top_mw")]
            text = [f"{value:9.2f}" if value is not None else f"{'none':>9}" for value in signed]
            lines.append(f"{'  whole workload run':32} {text[0]} {'':8} {text[1]:>8}  sign-off power check, "
                         "the run's average")
    for level, peak in summary["peak"].items():
        lines.append(f"peak of the {LEVEL_NAMES[level]}: {summary['cases'][peak]['title']}, "
                     f"judged below at {summary['scale']:.2f} times its power")
    lines.append("")

    lines.append(f"IR DROP OF EACH LEVEL, static, at {summary['scale']:.2f} times its peak, against its share")
    lines.append(f"{'level':10} {'rail':4} {'load mW':>8} {'drop mV':>8} {'drop %':>7} {'limit %':>7}  verdict")
    level_limits = {"part": arguments.part_limit, "top": arguments.top_limit}
    level_percents = {}
    densities = []
    maps = []
    block_drops = []
    for level, folder in (("part", arguments.part), ("top", arguments.top)):
        if level not in summary["peak"]:
            continue
        folder = Path(folder)
        ir_panels = []
        density_panels = []
        try:
            die = read_die(arguments.part_def if level == "part" else arguments.top_def)
            for net in ("VDD", "VSS"):
                drop, power = read_drops(folder / "grid.log", net)
                drops, blocks = read_node_drops(folder / f"{net}_voltage.csv", net, arguments.voltage)
                # The report rounds the worst drop to three digits, and the
                # node voltages are given to the microvolt.
                drop = max([drop] + [value for _, _, value in drops])
                percent = 100 * drop / arguments.voltage
                level_percents[(level, net)] = percent
                verdict = "PASS" if percent <= level_limits[level] else "FAIL"
                verdicts.append(verdict)
                lines.append(f"{LEVEL_NAMES[level]:10} {net:4} {1e3 * power:8.2f} {1e3 * drop:8.2f} {percent:7.3f} "
                             f"{level_limits[level]:7.2f}  {verdict}")
                limit_volts = level_limits[level] / 100 * arguments.voltage
                ir_panels.append([(x, y, x, y, value / limit_volts) for x, y, value in drops])
                for name, value in sorted(blocks.items()):
                    block_drops.append(f"{net} {name} {1e3 * value:.2f} mV")
                wires, vias = read_shapes(folder / f"{net}_shapes.txt")
                layers, marks = current_densities(read_currents(folder / f"{net}_current.csv"), wires, vias,
                                                  limits, cut_between)
                densities.append((level, net, layers))
                density_panels.append(marks)
            maps.append((level, die, ir_panels, density_panels))
        except (Unreadable, OSError, ValueError, KeyError) as error:
            faults.append(f"{LEVEL_NAMES[level]}: {error}")
    if block_drops:
        lines.append("at the partitions' supply pins, where their own drop adds: " + ", ".join(block_drops))
    lines.append("")

    lines.append(f"BOTH LEVELS, the partition's figure and the top's added, against {arguments.sum_limit:.2f}%")
    lines.append(f"{'rail':4} {'partition %':>11} {'top %':>7} {'sum %':>7} {'limit %':>7}  verdict")
    for net in ("VDD", "VSS"):
        if ("part", net) not in level_percents or ("top", net) not in level_percents:
            faults.append(f"both levels, {net}: a level's figure is missing")
            continue
        part, top = level_percents[("part", net)], level_percents[("top", net)]
        verdict = "PASS" if part + top <= arguments.sum_limit else "FAIL"
        verdicts.append(verdict)
        lines.append(f"{net:4} {part:11.3f} {top:7.3f} {part + top:7.3f} {arguments.sum_limit:7.2f}  {verdict}")
    lines.append("")

    flat_map = flat_die(arguments, summary, lines, verdicts, faults)
    if flat_map:
        maps.append(flat_map)
    lines.append("")

    lines.append(f"CURRENT DENSITY at {summary['scale']:.2f} times the peak, against {100 * DENSITY_SHARE:.0f}% "
                 "of the LEF's DCCURRENTDENSITY")
    lines.append("wires in mA per um of width, vias in mA per cut")
    lines.append(f"{'level':10} {'rail':4} {'layer':9} {'judged':>8} {'worst':>9} {'limit':>8} {'ratio':>6}  {'at x, y um':20} verdict")
    for level, net, layers in densities:
        for layer, entry in sorted(layers.items()):
            if entry["kind"] == "pin" or entry["worst"] is None:
                continue
            ratio, value, x, y = entry["worst"]
            if value == 0.0:
                lines.append(f"{LEVEL_NAMES[level]:10} {net:4} {layer:9} {entry['judged']:8d} carries no current here: "
                             "the level's supply pins, fed whole")
                continue
            verdict = "PASS" if ratio <= 1.0 else "FAIL"
            verdicts.append(verdict)
            lines.append(f"{LEVEL_NAMES[level]:10} {net:4} {layer:9} {entry['judged']:8d} {value:9.4f} "
                         f"{DENSITY_SHARE * limits[layer]:8.3f} {ratio:6.3f}  {x:9.2f}, {y:9.2f}  {verdict}")
        pins = sum(entry["pins"] for entry in layers.values() if entry["kind"] != "unmatched")
        unmatched = sum(entry["pins"] for entry in layers.values() if entry["kind"] == "unmatched")
        lines.append(f"{LEVEL_NAMES[level]:10} {net:4} {pins} segments on cell and block pins, not the grid's, "
                     f"and {unmatched} between layers with no via found, not judged")
    lines.append("")

    out = Path(arguments.out).parent
    runs = Path(arguments.runs)
    runs.mkdir(parents=True, exist_ok=True)
    lines.append("MAPS, VDD left and VSS right, blue through green and yellow to red up to the top of the scale,")
    lines.append("the limit or the worst value if higher, with the limit marked black on the bar below")
    for level, die, ir_panels, density_panels in maps:
        for kind, panels in (("ir", ir_panels), ("current", density_panels)):
            if panels is None:
                continue
            top = max([1.0] + [mark[4] for panel in panels for mark in panel])
            unit = "the drop limit" if kind == "ir" else "the current density limit"
            for path, width in ((out / f"{kind}_{level}.png", arguments.width),
                                (runs / f"analysis_{kind}_{level}.png", arguments.small_width)):
                total_width, rows = draw_panels(panels, die, width, top, spread=kind == "current")
                write_png(path, total_width, rows)
                lines.append(f"{kind:8} {LEVEL_NAMES[level]:10} scale to {top:5.2f} times {unit:27} {path}")
    for fault in faults:
        lines.append(fault)
    passed = not faults and verdicts and all(verdict == "PASS" for verdict in verdicts)
    lines.append("")
    lines.append(f"IR CHECK {'PASS' if passed else 'FAIL'}")
    Path(arguments.out).write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 0 if passed else 1


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    timing = commands.add_parser("timing")
    timing.add_argument("--out", required=True)
    timing.add_argument("figures", nargs="+")
    timing.set_defaults(handler=flat_timing)
    clocks = commands.add_parser("clocks")
    clocks.add_argument("--out", required=True)
    clocks.add_argument("figures", nargs="+")
    clocks.set_defaults(handler=clock_report)
    window = commands.add_parser("window")
    window.add_argument("--log", required=True)
    window.add_argument("--out", required=True)
    window.set_defaults(handler=sweep_window)
    activity = commands.add_parser("activity")
    for name in ("saif", "window", "part", "top"):
        activity.add_argument(f"--{name}", required=True)
    activity.add_argument("--period", type=float, required=True)
    activity.add_argument("--partition", default="u_part0")
    activity.add_argument("--wrappers", nargs="+", required=True)
    activity.set_defaults(handler=workload_activity)
    loads = commands.add_parser("loads")
    for name in ("part-signed", "top-signed", "part-workload", "top-workload", "part-shift", "top-shift",
                 "part-memtest", "top-memtest", "out"):
        loads.add_argument(f"--{name}", required=True)
    loads.add_argument("--tested", default="u_part0")
    loads.add_argument("--scale", type=float, required=True)
    loads.set_defaults(handler=load_cases)
    sources = commands.add_parser("sources")
    sources.add_argument("--taps", required=True)
    sources.add_argument("--size", type=float, required=True)
    sources.add_argument("--voltage", type=float, required=True)
    sources.add_argument("--out", required=True)
    sources.set_defaults(handler=tap_sources)
    grid = commands.add_parser("ir")
    for name in ("loads", "lef", "part", "top", "part-def", "top-def", "flat", "out", "runs"):
        grid.add_argument(f"--{name}", required=True)
    grid.add_argument("--flat-cases", nargs="+", required=True)
    for name in ("voltage", "part-limit", "top-limit", "sum-limit", "flat-limit"):
        grid.add_argument(f"--{name}", type=float, required=True)
    grid.add_argument("--width", type=int, default=900)
    grid.add_argument("--small-width", type=int, default=400)
    grid.set_defaults(handler=ir_check)
    arguments = parser.parse_args()
    return arguments.handler(arguments)


if __name__ == "__main__":
    sys.exit(main())
