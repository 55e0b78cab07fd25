#!/usr/bin/env python3
"""Reach of the spare cells on a long net, and the repeater pitch that follows.

For each spare output cell, the longest wire on which the far end still sees a
transition within the target, at the slow corner. The driver's output
transition comes from its Liberty tables at the wire's load and at an input
transition equal to the target (a chain of repeaters each at the target); the
wire adds its Elmore delay, 2.2 R (C / 2 + C_in), with R and C per micron of
the layer and C scaled by the ratio of sign-off's extraction to the flow's.
The load at the far end is the input of the repeater. The worst of the rise
and fall arcs of every input counts.

Writes the table and the pitch: a repeater must reach the one after next, so
that a repeater that is taken or out of the way leaves the net within reach.
A gate drives a long net through its own group's buffer.
"""

import argparse
import math
import re
import sys
from pathlib import Path


class CheckFailure(Exception):
    pass


def cell_text(library, name):
    """The group of cell NAME, braces matched."""
    match = re.search(rf"\bcell\s*\(\s*\"?{re.escape(name)}\"?\s*\)\s*\{{", library)
    if not match:
        raise CheckFailure(f"no cell {name}")
    depth, position = 1, match.end()
    while depth:
        if position >= len(library):
            raise CheckFailure(f"cell {name} has no end")
        depth += {"{": 1, "}": -1}.get(library[position], 0)
        position += 1
    return library[match.start():position]


def number_list(text):
    return [float(word) for word in text.replace('"', "").replace("\\", "").split(",") if word.strip()]


TABLE = re.compile(r"\b(rise_transition|fall_transition)\s*\([^)]*\)\s*\{\s*index_1\s*\(\s*\"([^\"]+)\"\s*\)\s*;"
                   r"\s*index_2\s*\(\s*\"([^\"]+)\"\s*\)\s*;\s*values\s*\((.*?)\)\s*;", re.S)


def tables(text, name):
    """Every output transition table of every timing arc of the cell."""
    found = []
    for match in TABLE.finditer(text):
        rows = [number_list(row) for row in re.findall(r'"([^"]+)"', match.group(4))]
        found.append((number_list(match.group(2)), number_list(match.group(3)), rows))
    if not found:
        raise CheckFailure(f"{name} has no transition table")
    return found


def input_capacitance(text, name):
    match = re.search(r"\bpin\s*\(\s*\"?A\"?\s*\)\s*\{[^{}]*?\bcapacitance\s*:\s*([\d.]+)", text)
    if not match:
        raise CheckFailure(f"{name} has no capacitance on input A")
    return float(match.group(1))


def lookup(table, slew, load):
    index_1, index_2, values = table

    def segment(axis, x):
        for k in range(len(axis) - 1):
            if x <= axis[k + 1]:
                return k
        return len(axis) - 2

    a, b = segment(index_1, slew), segment(index_2, load)
    fa = (slew - index_1[a]) / (index_1[a + 1] - index_1[a])
    fb = (load - index_2[b]) / (index_2[b + 1] - index_2[b])
    return (values[a][b] * (1 - fa) * (1 - fb) + values[a + 1][b] * fa * (1 - fb)
            + values[a][b + 1] * (1 - fa) * fb + values[a + 1][b + 1] * fa * fb)


def far_slew(arcs, length, ohms, farads, load, target):
    wire_c = farads * length              # pF
    wire_r = ohms * length                # kohm
    driver = max(lookup(table, target, wire_c + load) for table in arcs)
    return driver + 2.2 * wire_r * (wire_c / 2 + load)


def reach(arcs, ohms, farads, load, target, step=10):
    length = 0
    while far_slew(arcs, length + step, ohms, farads, load, target) <= target and length < 10000:
        length += step
    return length


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lib", required=True, help="slow-corner Liberty")
    parser.add_argument("--cells", required=True, nargs="+")
    parser.add_argument("--repeater", required=True)
    parser.add_argument("--rc", required=True, help="the platform's set_layer_rc file")
    parser.add_argument("--layers", required=True, nargs="+")
    parser.add_argument("--scale", type=float, required=True, help="sign-off capacitance over the flow's")
    parser.add_argument("--target", type=float, required=True, help="transition target, ns")
    parser.add_argument("--corridor", type=float, required=True, help="widest corridor, um")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    try:
        library = Path(args.lib).read_text()
        cells = {name: cell_text(library, name) for name in args.cells + [args.repeater]}
        load = input_capacitance(cells[args.repeater], args.repeater)
        values = {}
        for line in Path(args.rc).read_text().splitlines():
            match = re.match(r"^\s*set_layer_rc\s+-layer\s+(\S+)\s+-resistance\s+(\S+)\s+-capacitance\s+(\S+)", line)
            if match:
                values[match.group(1)] = (float(match.group(2)), float(match.group(3)))
        layers = []
        for name in args.layers:
            if name not in values:
                raise CheckFailure(f"{args.rc} gives no resistance and capacitance for {name}")
            ohms, farads = values[name]
            layers.append((name, ohms, farads * args.scale))
        lines = [f"Reach at the slow corner ({Path(args.lib).name}), far-end transition <= {args.target:.2f} ns,",
                 f"input transition {args.target:.2f} ns, far load {args.repeater} A ({load * 1000:.2f} fF),",
                 f"wire capacitance x {args.scale:.2f} (sign-off over flow).", "",
                 "cell".ljust(24) + "".join(f"{name:>12}" for name, _, _ in layers)]
        reaches = {}
        for name in args.cells:
            arcs = tables(cells[name], name)
            reaches[name] = [reach(arcs, ohms, farads, load, args.target) for _, ohms, farads in layers]
            lines.append(name.ljust(24) + "".join(f"{value:>9} um" for value in reaches[name]))
        # The pitch on the worst layer: a repeater reaches the one after next,
        # so that a net passes a repeater that is taken or out of its way.
        # A weak gate drives a long net through its group's buf_4, which lies
        # within a group's width of it.
        worst = max(range(len(layers)), key=lambda k: layers[k][2] * layers[k][1])
        arcs = tables(cells[args.repeater], args.repeater)
        repeater_reach = reach(arcs, layers[worst][1], layers[worst][2], load, args.target)
        pitch = math.floor(repeater_reach / 2 / 50) * 50
        first = repeater_reach - pitch / 2 - args.corridor / 2
        lines += ["",
                  f"worst layer {layers[worst][0]} (largest R x C); {args.repeater} reaches {repeater_reach} um on it",
                  f"repeater to the one after next: pitch <= {repeater_reach} / 2, rounded down to 50 um: {pitch} um",
                  f"a group's {args.repeater} then reaches the nearest repeater from {first:.0f} um off the corridor's",
                  f"{args.corridor:.0f} um width",
                  f"pitch {pitch} um"]
        if pitch <= 0:
            raise CheckFailure("no pitch: the weakest gate does not reach across the corridor")
        Path(args.out).parent.mkdir(parents=True, exist_ok=True)
        Path(args.out).write_text("\n".join(lines) + "\n")
        print("\n".join(lines))
        return 0
    except (CheckFailure, KeyError, IndexError, ValueError) as failure:
        print(f"FAIL spare reach: {failure}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
