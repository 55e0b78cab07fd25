#!/usr/bin/env python3

import argparse
import re
import sys
from collections import Counter
from pathlib import Path

FILLER = re.compile(r"^sg13g2_fill_\d+$")
PLACE = re.compile(r"\+\s+(?:PLACED|FIXED|FIRM|LOCKED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")
PIN = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")


class FigureError(Exception):
    pass


# DEF
# The components with master, place and orientation, and each net's pins and
# wiring, the wiring as the sorted set of its statements.
def read_def(path):
    components = {}
    nets = {}
    section = None
    statement = []
    for line in Path(path).read_text().splitlines():
        words = line.split()
        if not words:
            continue
        if words[0] in ("COMPONENTS", "NETS") and section is None:
            section = words[0]
            continue
        if words[0] == "END" and len(words) > 1 and words[1] == section:
            section = None
            continue
        if section is None:
            continue
        statement.append(line.strip())
        if not line.rstrip().endswith(";"):
            continue
        text = " ".join(statement)
        statement = []
        if not text.startswith("- "):
            continue
        if section == "COMPONENTS":
            name, master = text[2:].split()[:2]
            match = PLACE.search(text)
            components[name] = (master, (match.group(1), match.group(2), match.group(3)) if match else None)
        else:
            head, _, rest = text[2:].partition("+")
            name = head.split()[0]
            pins = frozenset(PIN.findall(head[len(name):]))
            wiring = frozenset(part.strip() for part in re.split(r"\bNEW\b|\+ ROUTED\b", "+" + rest)
                               if part.strip() and not part.strip().startswith("+ USE"))
            nets[name] = (pins, wiring)
    if not components or not nets:
        raise FigureError(f"{path}: no components or no nets")
    return components, nets


def read_figures(path):
    figures = {}
    for line in Path(path).read_text().splitlines():
        match = re.match(r"^(\S.*?)\s{2,}(-?[\d.]+)( ns)?$", line)
        if match:
            figures[match.group(1)] = float(match.group(2))
    return figures


def read_counts(path):
    counts = {}
    for line in Path(path).read_text().splitlines():
        match = re.match(r"^\s*(\S.*?)\s{2,}(\d+)$", line)
        if match:
            counts[match.group(1)] = int(match.group(2))
    return counts


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--released", required=True)
    parser.add_argument("--patched", required=True)
    parser.add_argument("--released-timing", required=True)
    parser.add_argument("--patched-timing", required=True)
    parser.add_argument("--plan", required=True)
    parser.add_argument("--patch", required=True)
    parser.add_argument("--runtimes", nargs="+", required=True)
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    try:
        before, before_nets = read_def(arguments.released)
        after, after_nets = read_def(arguments.patched)
    except FigureError as error:
        sys.exit(f"figures: {error}")
    plan = read_counts(arguments.plan)
    patch = read_counts(arguments.patch)

    # CELLS
    def cells(components):
        return {name: entry for name, entry in components.items() if not FILLER.match(entry[0])}

    old_cells = cells(before)
    new_cells = cells(after)
    added = sorted(set(new_cells) - set(old_cells))
    removed = sorted(set(old_cells) - set(new_cells))
    kept = set(old_cells) & set(new_cells)
    resized = sorted(name for name in kept if old_cells[name][0] != new_cells[name][0])
    moved = sorted(name for name in kept if old_cells[name][1] != new_cells[name][1])
    fillers_before = {name: entry for name, entry in before.items() if name not in old_cells}
    fillers_after = {name: entry for name, entry in after.items() if name not in new_cells}
    fillers_kept = sum(1 for name, entry in fillers_before.items() if fillers_after.get(name) == entry)

    # NETS
    added_nets = sorted(set(after_nets) - set(before_nets))
    removed_nets = sorted(set(before_nets) - set(after_nets))
    common = set(before_nets) & set(after_nets)
    repinned = sorted(name for name in common if before_nets[name][0] != after_nets[name][0])
    rerouted = sorted(name for name in common if before_nets[name][1] != after_nets[name][1])

    # BOUNDS
    # The layout holds every planned cone cell and register, and loses the
    # routed cells that the plan foresaw, the unused copies of leaf signals
    # and nothing else.
    faults = []
    # The repeaters on stretched nets and the buffers on slow nets are no
    # cone cells.
    cone = [name for name in added if name.startswith("eco_")
            and not re.match(r"^eco_((fanout|partition_diode|clock)_\d+|repeater\d+|slow_net\d+)$", name)]
    if len(cone) != plan["new cone cells"]:
        faults.append(f"{len(cone)} cone cells in the layout, the plan has {plan['new cone cells']}")
    registers = [name for name in added if "$_" in name]
    if len(registers) != plan["new registers"]:
        faults.append(f"{len(registers)} new registers in the layout, the plan has {plan['new registers']}")
    expected = plan["routed cells that the sweep removes"] + plan["removed registers"] + patch["of them unused copies of leaf signals"]
    if len(removed) != expected:
        faults.append(f"{len(removed)} cells removed from the layout, the plan and the patch give {expected}")

    # TIMING
    released = read_figures(arguments.released_timing)
    patched = read_figures(arguments.patched_timing)
    rows = ["worst setup slack, slow", "total negative setup slack, slow", "worst hold slack, fast",
            "total negative hold slack, fast", "worst setup slack, fast", "worst hold slack, slow",
            "clk skew at the registers, slow", "clk skew at the registers, fast"]
    for row in rows:
        if row not in released or row not in patched:
            faults.append(f"no figure '{row}' in the timing reports")
    if patched.get("worst setup slack, slow", -1) < 0 or patched.get("worst hold slack, fast", -1) < 0:
        faults.append("timing is not met on the extracted wires")

    # RUN TIME
    seconds = 0.0
    stages = []
    for path in arguments.runtimes:
        for line in Path(path).read_text().splitlines():
            match = re.match(r"^(eco-\S+)\s+([\d.]+) s$", line)
            if match:
                stages.append((match.group(1), float(match.group(2))))
                seconds += float(match.group(2))

    with open(arguments.out, "w") as report:
        report.write(f"released layout  {arguments.released}\npatched layout   {arguments.patched}\n\n")
        for label, value in [("cells added", len(added)), ("cells removed", len(removed)),
                             ("cells resized", len(resized)), ("cells moved", len(moved)),
                             ("fill cells before", len(fillers_before)), ("fill cells after", len(fillers_after)),
                             ("fill cells kept as they were", fillers_kept),
                             ("nets added", len(added_nets)), ("nets removed", len(removed_nets)),
                             ("nets with other pins", len(repinned)), ("nets rerouted", len(rerouted))]:
            report.write(f"{label:<44} {value:9d}\n")
        report.write(f"\n{'timing, extracted wires':<44} {'released':>9} {'patched':>9}\n")
        for row in rows:
            report.write(f"{row:<44} {released.get(row, float('nan')):9.3f} {patched.get(row, float('nan')):9.3f}\n")
        report.write(f"\n{'run time of the ECO stages':<44} {seconds:9.1f} s\n")
        for stage, value in stages:
            report.write(f"  {stage:<42} {value:9.1f} s\n")
        report.write("\nCELLS ADDED BY MASTER\n")
        for master, count in sorted(Counter(new_cells[name][0] for name in added).items()):
            report.write(f"  {master:<28} {count:5d}\n")
        report.write("\nCELLS REMOVED BY MASTER\n")
        for master, count in sorted(Counter(old_cells[name][0] for name in removed).items()):
            report.write(f"  {master:<28} {count:5d}\n")
        for title, names in [("CELLS RESIZED", resized), ("CELLS MOVED", moved), ("CELLS ADDED", added),
                             ("CELLS REMOVED", removed), ("NETS REROUTED", rerouted)]:
            report.write(f"\n{title}\n")
            for name in names:
                report.write(f"  {name}\n")
        if faults:
            report.write("\nFAULTS\n" + "".join(f"  {fault}\n" for fault in faults))
    print(Path(arguments.out).read_text().split("\nCELLS ADDED BY MASTER")[0])
    if faults:
        sys.exit("figures: " + "; ".join(faults))


if __name__ == "__main__":
    main()
