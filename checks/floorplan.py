#!/usr/bin/env python3
"""Holds a placed partition or top DEF to the floorplan and scan targets."""

import argparse
import os
import re
import sys
from pathlib import Path

KIT = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2" / "libs.ref"
LEFS = [
    KIT / "sg13g2_stdcell/lef/sg13g2_stdcell.lef",
    KIT / "sg13g2_sram/lef/RM_IHPSG13_1P_512x64_c2_bm_bist.lef",
    KIT / "sg13g2_sram/lef/RM_IHPSG13_2P_512x32_c2_bm_bist.lef",
]

# TARGETS
UTILIZATION = (0.50, 0.56)          # cells and macros over the core at the floorplan
PLACED_UTILIZATION_MAX = 0.68       # after placement, repair and taps
SIGNAL_LAYERS = {"part": {"Metal2", "Metal3", "Metal4", "Metal5"},
                 "top": {"Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1"}}
HALO = 10.0
CHANNEL_MAX = 40.0
NOTCH_STRIP_MAX = 60.0               # strips along the notch's inner edges
TOP_MARGIN_X = 7.68                 # the top's die edge to its core, 16 sites
MACRO_FACING = {"u_red": "south", "u_black": "south", "u_blk0": "north",
                "u_blk1": "north", "u_blk2": "west"}
MACRO_EDGE = {"u_red": "north", "u_black": "north", "u_blk0": "south",
              "u_blk1": "south", "u_blk2": "east"}
PART_PIN_SIDES = [
    (r"^sin_", "north"), (r"^sout_", "south"), (r"^xw_", "west"), (r"^xe_", "east"),
    (r"^(cfg_|seq_|bist_|part_id|clk$|rst_n$)", "west"), (r"^(scan_|test_mode$)", "west"),
]
TOP_PIN_SIDES = [
    (r"^(ahb_|hclk$|hresetn$|tck$|tms$|tdi$|tdo$|trst_n$|frame_sync$|scan_|test_mode$)", "west"),
    (r"^(clk$|rst_n$)", "north"), (r"^sin[0-3]_", "north"), (r"^sout[0-3]_", "notch"),
]
PLAIN_FLOPS = re.compile(r"^sg13g2_dfrbp")


class Failures(list):
    def check(self, condition, message):
        if not condition:
            self.append(message)


def read_lef_sizes(paths):
    sizes = {}
    pin_boxes = {}
    for path in paths:
        text = Path(path).read_text()
        for match in re.finditer(r"^MACRO (\S+)(.*?)^END \1", text, re.S | re.M):
            name, body = match.group(1), match.group(2)
            size = re.search(r"SIZE ([\d.]+) BY ([\d.]+)", body)
            sizes[name] = (float(size.group(1)), float(size.group(2)))
            boxes = []
            for pin in re.finditer(r"^\s*PIN (\S+)(.*?)^\s*END \1", body, re.S | re.M):
                if re.search(r"USE (POWER|GROUND)", pin.group(2)):
                    continue
                for rect in re.finditer(r"RECT ([\d.-]+) ([\d.-]+) ([\d.-]+) ([\d.-]+)", pin.group(2)):
                    boxes.append(tuple(float(v) for v in rect.groups()))
            pin_boxes[name] = boxes
    return sizes, pin_boxes


def parse_def(path):
    text = Path(path).read_text()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [float(v) / units for v in re.findall(r"\( *(-?\d+) +(-?\d+) *\)",
           re.search(r"DIEAREA(.*?);", text, re.S).group(1)) for v in v]
    die_points = list(zip(die[0::2], die[1::2]))
    rows = []
    for match in re.finditer(r"^ROW \S+ (\S+) (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M):
        rows.append((float(match.group(2)) / units, float(match.group(3)) / units,
                     int(match.group(4)), int(match.group(5)), float(match.group(6)) / units))
    components = {}
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.S | re.M).group(1)
    for match in re.finditer(r"^\s*- (\S+) (\S+)(.*?);", section, re.S | re.M):
        name, master, rest = match.groups()
        place = re.search(r"\+ (PLACED|FIXED|COVER|FIRM) \( *(-?\d+) +(-?\d+) *\) (\S+)", rest)
        if place:
            components[name.replace("\\", "")] = (master, float(place.group(2)) / units,
                                                   float(place.group(3)) / units, place.group(4))
        else:
            components[name.replace("\\", "")] = (master, None, None, None)
    pins = {}
    section = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.S | re.M)
    for match in re.finditer(r"^\s*- (\S+) \+ NET \S+(.*?);", section.group(1), re.S | re.M):
        name, rest = match.groups()
        if re.search(r"\+ USE (POWER|GROUND)", rest):
            continue
        layer = re.search(r"\+ LAYER (\S+)", rest)
        place = re.search(r"\+ (PLACED|FIXED) \( *(-?\d+) +(-?\d+) *\)", rest)
        pins[name.replace("\\", "")] = (layer.group(1) if layer else None,
                                        float(place.group(2)) / units if place else None,
                                        float(place.group(3)) / units if place else None)
    return die_points, rows, components, pins


def oriented_box(master_size, x, y, orient):
    width, height = master_size
    if orient in ("N", "S", "FN", "FS"):
        return (x, y, x + width, y + height)
    return (x, y, x + height, y + width)


def transform(point, size, orient):
    # DEF places the oriented bounding box's lower-left corner at (x, y)
    px, py = point
    width, height = size
    table = {
        "N": (px, py), "S": (width - px, height - py),
        "FN": (width - px, py), "FS": (px, height - py),
        "W": (height - py, px), "E": (py, width - px),
        "FW": (py, px), "FE": (height - py, width - px),
    }
    return table[orient]


def facing(size, boxes, orient):
    width, height = size
    xs = [(b[0] + b[2]) / 2 for b in boxes]
    ys = [(b[1] + b[3]) / 2 for b in boxes]
    cx, cy = transform((sum(xs) / len(xs), sum(ys) / len(ys)), size, orient)
    w, h = (width, height) if orient in ("N", "S", "FN", "FS") else (height, width)
    distance = {"south": cy, "north": h - cy, "west": cx, "east": w - cx}
    return min(distance, key=distance.get)


def side_of(x, y, outline, tolerance=1.0):
    xs = [p[0] for p in outline]
    ys = [p[1] for p in outline]
    if abs(y - max(ys)) <= tolerance:
        return "north"
    if abs(x - min(xs)) <= tolerance:
        return "west"
    if abs(x - max(xs)) <= tolerance:
        return "east"
    if abs(y - min(ys)) <= tolerance:
        return "south"
    return "inner"


def polygon(points):
    if len(points) == 2:
        (x0, y0), (x1, y1) = points
        return [(x0, y0), (x1, y0), (x1, y1), (x0, y1)]
    return points


def on_boundary(x, y, points, tolerance=1.0):
    ring = polygon(points)
    for (ax, ay), (bx, by) in zip(ring, ring[1:] + ring[:1]):
        if ax == bx and abs(x - ax) <= tolerance and min(ay, by) - tolerance <= y <= max(ay, by) + tolerance:
            return True
        if ay == by and abs(y - ay) <= tolerance and min(ax, bx) - tolerance <= x <= max(ax, bx) + tolerance:
            return True
    return False


def check_partition(def_path, stage, failures):
    sizes, pin_boxes = read_lef_sizes(LEFS)
    die, rows, components, pins = parse_def(def_path)
    core_x0 = min(r[0] for r in rows)
    core_y0 = min(r[1] for r in rows)
    core_x1 = max(r[0] + r[2] * r[4] for r in rows)
    row_height = sizes.get("sg13g2_inv_1", (0, 3.78))[1]
    core_y1 = max(r[1] for r in rows) + row_height

    # MACROS
    macro_area = 0.0
    cell_area = 0.0
    macros = {}
    for name, (master, x, y, orient) in components.items():
        size = sizes.get(master)
        failures.check(size is not None, f"{name}: master {master} is not in the kit's LEF")
        if size is None:
            continue
        area = size[0] * size[1]
        if master.startswith("RM_IHPSG13"):
            macro_area += area
            macros[name] = (master, x, y, orient)
        elif not master.startswith(("sg13g2_fill", "sg13g2_decap")):
            cell_area += area
    for instance in MACRO_FACING:
        found = [name for name in macros if name == instance or name.startswith(instance + "/")
                 or name.startswith(instance + ".")]
        failures.check(len(found) == 1, f"{instance}: {len(found)} macros found")
        if len(found) != 1:
            continue
        master, x, y, orient = macros[found[0]]
        box = oriented_box(sizes[master], x, y, orient)
        side = facing(sizes[master], pin_boxes[master], orient)
        failures.check(side == MACRO_FACING[instance],
                       f"{instance}: pins face {side}, the plan says {MACRO_FACING[instance]}")
        edge = MACRO_EDGE[instance]
        reach = {"north": core_y1 - box[3], "south": box[1] - core_y0,
                 "east": core_x1 - box[2], "west": box[0] - core_x0}[edge]
        failures.check(-0.01 <= reach <= row_height + 0.01,
                       f"{instance}: {reach:.2f} um from the core's {edge} edge")

    # KEEP-OUTS
    boxes = {name: oriented_box(sizes[m], x, y, o) for name, (m, x, y, o) in macros.items()}
    intruders = 0
    for name, (master, x, y, orient) in components.items():
        if master.startswith("RM_IHPSG13") or x is None or master not in sizes:
            continue
        cx = x + sizes[master][0] / 2
        cy = y + sizes[master][1] / 2
        for box in boxes.values():
            if box[0] - HALO < cx < box[2] + HALO and box[1] - HALO < cy < box[3] + HALO:
                intruders += 1
                break
    failures.check(intruders == 0, f"{intruders} cells inside a macro's {HALO} um keep-out")

    # UTILIZATION
    utilization = (cell_area + macro_area) / ((core_x1 - core_x0) * (core_y1 - core_y0))
    if stage == "floorplan":
        failures.check(UTILIZATION[0] <= utilization <= UTILIZATION[1],
                       f"utilization {utilization:.3f} outside {UTILIZATION}")
    else:
        failures.check(utilization <= PLACED_UTILIZATION_MAX,
                       f"placed utilization {utilization:.3f} over {PLACED_UTILIZATION_MAX}")

    # PINS
    check_pins(pins, die, PART_PIN_SIDES, SIGNAL_LAYERS["part"], failures)

    # SCAN
    if stage != "floorplan":
        plain = [name for name, (master, *_rest) in components.items() if PLAIN_FLOPS.match(master)]
        failures.check(not plain, f"{len(plain)} flops without scan, e.g. {plain[:3]}")
    return utilization


def check_pins(pins, die, sides, layers, failures, notch=None):
    outline = polygon(die)
    for name, (layer, x, y) in pins.items():
        failures.check(x is not None, f"pin {name} is not placed")
        if x is None:
            continue
        failures.check(layer in layers, f"pin {name} on {layer}, outside {sorted(layers)}")
        failures.check(on_boundary(x, y, die), f"pin {name} at ({x:.1f}, {y:.1f}) is not on the outline")
        for pattern, side in sides:
            if re.match(pattern, name):
                where = side_of(x, y, outline)
                if side == "notch":
                    failures.check(notch is not None and notch(x, y),
                                   f"pin {name} at ({x:.1f}, {y:.1f}) is not on the notch's inner edges")
                else:
                    failures.check(where == side, f"pin {name} on the {where} side, the plan says {side}")
                break
        else:
            failures.append(f"pin {name} has no planned side")


def check_top(def_path, failures):
    sizes, _ = read_lef_sizes(LEFS)
    die, rows, components, pins = parse_def(def_path)
    failures.check(len(die) == 6, f"the die outline has {len(die)} corners, an L has 6")
    parts = {name: value for name, value in components.items() if value[0] == "irc_part"}
    failures.check(sorted(parts) == [f"u_part{p}" for p in range(4)], f"partitions found: {sorted(parts)}")
    if len(die) != 6 or len(parts) != 4:
        return
    for name, (_master, _x, _y, orient) in parts.items():
        failures.check(orient == "N", f"{name} is {orient}, the plan says R0")
    xs = sorted({p[0] for p in die})
    ys = sorted({p[1] for p in die})
    # the notch corner is the die corner that is neither on the bounding box's edges
    inner = [p for p in die if p[0] not in (xs[0], xs[-1]) and p[1] not in (ys[0], ys[-1])]
    failures.check(len(inner) == 1, "no single inner corner of the L")
    if len(inner) != 1:
        return
    notch_x, notch_y = inner[0]

    def notch(x, y, tolerance=1.0):
        return (abs(y - notch_y) <= tolerance and x <= notch_x + tolerance) or \
               (abs(x - notch_x) <= tolerance and y <= notch_y + tolerance)

    check_pins(pins, die, TOP_PIN_SIDES, SIGNAL_LAYERS["top"], failures, notch)
    position = {name: (value[1], value[2]) for name, value in parts.items()}
    width = position["u_part1"][0] - position["u_part0"][0]
    failures.check(position["u_part0"][1] == position["u_part1"][1] == position["u_part2"][1],
                   "u_part0 to u_part2 do not share one row")
    failures.check(abs(position["u_part3"][0] - position["u_part2"][0]) < 0.01,
                   "u_part3 is not under u_part2")
    failures.check(position["u_part3"][1] < position["u_part2"][1], "u_part3 is not in the leg")
    failures.check(abs(position["u_part2"][0] - position["u_part1"][0] - width) < 0.01,
                   "the two channels of the arm differ")
    failures.check(notch_x <= position["u_part3"][0] - 1.0 and notch_y <= position["u_part0"][1] - 1.0,
                   "the notch reaches under a partition")
    failures.check(position["u_part3"][0] - notch_x <= NOTCH_STRIP_MAX + TOP_MARGIN_X + 0.01,
                   f"the strip west of u_part3 is {position['u_part3'][0] - notch_x:.1f} um wide")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("level", choices=["part", "top"])
    parser.add_argument("def_file")
    parser.add_argument("--stage", choices=["floorplan", "placed"], default="placed")
    args = parser.parse_args()

    failures = Failures()
    if args.level == "part":
        utilization = check_partition(args.def_file, args.stage, failures)
        print(f"utilization {utilization:.3f}")
    else:
        check_top(args.def_file, failures)
    for line in failures:
        print(f"FAIL {line}")
    print(f"floorplan {args.level}: {'FAIL' if failures else 'PASS'} ({len(failures)} faults)")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
