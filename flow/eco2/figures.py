#!/usr/bin/env python3

import argparse
import re
import sys
from pathlib import Path

LAYERS = ["Metal1", "Via1", "Metal2", "Via2", "Metal3", "Via3", "Metal4", "Via4", "Metal5",
          "TopVia1", "TopMetal1", "TopVia2", "TopMetal2"]
TIMING = ["worst setup slack, slow", "total negative setup slack, slow", "worst hold slack, slow",
          "worst setup slack, fast", "worst hold slack, fast", "total negative hold slack, fast",
          "clk skew at the registers, slow", "clk skew at the registers, fast"]


class FigureError(Exception):
    pass


# VIAS
# The layers that each via of the technology LEF and of the DEF draws on.
def lef_vias(path):
    vias = {}
    name = None
    for line in Path(path).read_text().splitlines():
        words = line.split()
        if len(words) >= 2 and words[0].upper() == "VIA":
            name = words[1]
            vias[name] = []
        elif name and len(words) >= 2 and words[0] == "LAYER" and words[1].rstrip(";") not in vias[name]:
            vias[name].append(words[1].rstrip(";"))
        elif name and len(words) >= 2 and words[0] == "END" and words[1] == name:
            name = None
    return vias


# DEF
# Cells by name with master, place and orientation, the special nets as text,
# and each net's pins and the shapes of its wiring. A wire is a pair of points
# on a layer, a via a name at a point and a patch a box on a layer.
class Layout:
    def __init__(self, path, vias):
        self.path = path
        self.cells = {}
        self.special = []
        self.pins = {}
        self.shapes = {}
        self.vias = dict(vias)
        self.read(Path(path).read_text())

    def read(self, text):
        section = None
        statement = []
        for line in text.splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] in ("COMPONENTS", "NETS", "SPECIALNETS", "VIAS") and section is None:
                section = words[0]
                continue
            if words[0] == "END" and len(words) > 1 and words[1] == section:
                section = None
                continue
            if section is None:
                continue
            if section == "SPECIALNETS":
                self.special.append(line.strip())
                continue
            statement.extend(words)
            if words[-1] == ";":
                self.statement(section, statement)
                statement = []
        if not self.cells or not self.shapes:
            raise FigureError(f"{self.path}: no cells or no nets")

    def statement(self, section, words):
        if words[0] != "-":
            raise FigureError(f"{self.path}: cannot read {' '.join(words[:6])}")
        name = words[1]
        if section == "COMPONENTS":
            match = re.search(r"\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", " ".join(words))
            place = match.groups()[1:] if match else ("unplaced",)
            self.cells[name] = (words[2],) + tuple(place)
        elif section == "VIAS":
            text = " ".join(words)
            match = re.search(r"\+ LAYERS (\S+) (\S+) (\S+)", text)
            self.vias[name] = list(match.groups()) if match else sorted(set(re.findall(r"\+ RECT (\S+)", text)))
        else:
            self.net(name, words[2:])

    def net(self, name, words):
        pins = set()
        shapes = set()
        at = 0
        while at < len(words) and words[at] == "(":
            pins.add((words[at + 1], words[at + 2]))
            at += 4
        layer = None
        point = None
        while at < len(words):
            word = words[at]
            if word in ("ROUTED", "FIXED", "COVER", "NOSHIELD", "NEW"):
                layer = words[at + 1]
                point = None
                at += 2
                while at < len(words) and words[at] in ("TAPER", "TAPERRULE", "STYLE"):
                    at += 1 if words[at] == "TAPER" else 2
            elif word == "(" and layer:
                end = words.index(")", at)
                values = words[at + 1:end]
                x = point[0] if values[0] == "*" else int(values[0])
                y = point[1] if values[1] == "*" else int(values[1])
                if point is not None:
                    shapes.add(("wire", layer, point, (x, y)))
                point = (x, y)
                at = end + 1
            elif word == "RECT":
                values = [int(value) for value in words[at + 2:at + 6]]
                shapes.add(("patch", layer, point, tuple(values)))
                at += 7
            elif word == "VIRTUAL":
                end = words.index(")", at)
                values = words[at + 2:end]
                point = (point[0] if values[0] == "*" else int(values[0]), point[1] if values[1] == "*" else int(values[1]))
                at = end + 1
            elif word == "MASK":
                at += 2
            elif word == "+" or word == ";":
                if word == "+" and at + 1 < len(words) and words[at + 1] not in ("ROUTED", "FIXED", "COVER", "NOSHIELD"):
                    layer = None
                at += 1
            elif layer and point is not None and re.match(r"^[A-Za-z]\w*$", word):
                # The path goes on from a via on its other metal.
                shapes.add(("via", word, point))
                metals = [name for name in self.vias.get(word, ()) if not re.match(r"^(Cont|Via|TopVia)", name)]
                if layer in metals and len(metals) == 2:
                    layer = metals[1 - metals.index(layer)]
                at += 1
                if at < len(words) and words[at] in ("N", "S", "E", "W", "FN", "FS", "FE", "FW"):
                    at += 1
            else:
                at += 1
        self.pins[name] = pins
        self.shapes[name] = shapes


def shape_layers(shape, vias):
    if shape[0] == "via":
        if shape[1] not in vias:
            raise FigureError(f"no layers for the via {shape[1]}")
        return set(vias[shape[1]])
    return {shape[1]}


def read_figures(path):
    values = {}
    for line in Path(path).read_text().splitlines():
        match = re.match(r"^(\S.*?)\s{2,}(-?[\d.]+)( ns)?$", line)
        if match:
            values[match.group(1)] = float(match.group(2))
    return values


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--before", required=True)
    parser.add_argument("--after", required=True)
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--before-timing")
    parser.add_argument("--after-timing")
    parser.add_argument("--plan")
    parser.add_argument("--touched", required=True)
    parser.add_argument("--runtimes", nargs="*", default=[])
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()
    try:
        lines, faults = figures(arguments)
    except (FigureError, OSError, ValueError) as error:
        sys.exit(f"figures: {error}")
    Path(arguments.out).write_text("\n".join(lines) + "\n")
    if faults:
        sys.exit("figures: " + "\n".join(faults[:40]))


def figures(arguments):
    vias = lef_vias(arguments.tech_lef)
    before = Layout(arguments.before, vias)
    after = Layout(arguments.after, vias)
    vias.update(before.vias)
    vias.update(after.vias)
    touched = set(Path(arguments.touched).read_text().split())
    faults = []

    # CELLS
    added = sorted(set(after.cells) - set(before.cells))
    removed = sorted(set(before.cells) - set(after.cells))
    resized = sorted(name for name in set(before.cells) & set(after.cells) if before.cells[name][0] != after.cells[name][0])
    moved = sorted(name for name in set(before.cells) & set(after.cells) if before.cells[name][1:] != after.cells[name][1:])
    for label, names in (("added", added), ("removed", removed), ("resized", resized), ("moved", moved)):
        if names:
            faults.append(f"{len(names)} cells {label}: {' '.join(names[:10])}")

    # NETS
    # A net whose pins or wiring changed must be one that the ECO routed
    # anew. Layers count where a shape of such a net came or went.
    new_nets = sorted(set(after.shapes) - set(before.shapes))
    gone_nets = sorted(set(before.shapes) - set(after.shapes))
    if gone_nets:
        faults.append(f"{len(gone_nets)} nets are gone: {' '.join(gone_nets[:10])}")
    repinned = sorted(name for name in after.pins if name in before.pins and after.pins[name] != before.pins[name])
    rerouted = sorted(name for name in after.shapes if after.shapes[name] != before.shapes.get(name, set()))
    outside = sorted(set(rerouted) - touched)
    if outside:
        faults.append(f"{len(outside)} nets changed that the ECO did not route: {' '.join(outside[:10])}")
    if before.special != after.special:
        faults.append("the special nets changed")
    removed_length = {}
    added_length = {}
    changed_layers = set()
    for name in rerouted:
        old = before.shapes.get(name, set())
        new = after.shapes[name]
        for shapes, totals in ((old - new, removed_length), (new - old, added_length)):
            for shape in shapes:
                for layer in shape_layers(shape, vias):
                    changed_layers.add(layer)
                    if shape[0] == "wire" and layer == shape[1]:
                        (x1, y1), (x2, y2) = shape[2], shape[3]
                        totals[layer] = totals.get(layer, 0.0) + (abs(x2 - x1) + abs(y2 - y1)) / 1000.0
                    elif shape[0] == "via" and layer.startswith(("Via", "TopVia")):
                        totals[layer] = totals.get(layer, 0.0) + 1

    lines = [f"before  {arguments.before}", f"after   {arguments.after}", ""]
    for label, value in (("cells added", len(added)), ("cells removed", len(removed)), ("cells resized", len(resized)),
                         ("cells moved", len(moved)), ("new nets", len(new_nets)), ("nets with changed pins", len(repinned)),
                         ("nets rerouted", len(rerouted)), ("nets routed by the ECO", len(touched)),
                         ("nets changed outside them", len(outside))):
        lines.append(f"{label:<44} {value:8d}")
    lines.append("")
    lines.append("LAYERS")
    lines.append(f"  {'layer':<12} {'changed':<9} {'removed':>12} {'added':>12}")
    for layer in LAYERS:
        unit = "cuts" if "Via" in layer else "um"
        lines.append(f"  {layer:<12} {'yes' if layer in changed_layers else 'no':<9} "
                     f"{removed_length.get(layer, 0):>9.1f} {unit:<3}{added_length.get(layer, 0):>9.1f} {unit}")
    others = sorted(changed_layers - set(LAYERS))
    if others:
        lines.append(f"  other layers changed: {' '.join(others)}")
    lines.append(f"masks changed  {' '.join(layer for layer in LAYERS if layer in changed_layers)}")
    lines.append(f"masks kept     {' '.join(layer for layer in LAYERS if layer not in changed_layers)}")

    # TIMING
    if arguments.before_timing and arguments.after_timing:
        old = read_figures(arguments.before_timing)
        new = read_figures(arguments.after_timing)
        lines.append("")
        lines.append(f"TIMING {'':<38} {'before':>9} {'after':>9}")
        for label in TIMING:
            if label not in old or label not in new:
                raise FigureError(f"no figure '{label}' in the timing reports")
            lines.append(f"  {label:<44} {old[label]:9.3f} {new[label]:9.3f} ns")

    # PLAN
    if arguments.plan:
        lines.append("")
        lines.append("PLAN")
        for line in Path(arguments.plan).read_text().splitlines():
            if re.match(r"^\S.*\s\d+$", line):
                lines.append(f"  {line}")
        spares = re.search(r"SPARES NEEDED BY MASTER, AND FREE BEFORE\n((?:  .*\n)+)", Path(arguments.plan).read_text())
        if spares:
            lines.append("  spares needed by master, and free before")
            lines.extend(f"  {line}" for line in spares.group(1).rstrip().splitlines())

    # RUN TIMES
    if arguments.runtimes:
        lines.append("")
        lines.append("RUN TIMES")
        total = 0.0
        for path in arguments.runtimes:
            for line in Path(path).read_text().splitlines():
                match = re.match(r"^(\S+)\s+([\d.]+) s$", line)
                if match:
                    total += float(match.group(2))
                    lines.append(f"  {match.group(1):<20} {float(match.group(2)):9.1f} s")
        lines.append(f"  {'in all':<20} {total:9.1f} s")
    return lines, faults


if __name__ == "__main__":
    main()
