import argparse
import hashlib
import os
import re
import sys
import time
from collections import Counter

import klayout.db as db


class MaskError(Exception):
    pass


# LAYER NAMES
# The kit's layer properties name every layer and purpose; the stream map of
# the platform names the routing layers, and stands in where the first lacks a
# pair.
def layer_names(properties, stream_map):
    names = {}
    if stream_map:
        with open(stream_map) as lines:
            for line in lines:
                fields = line.split()
                if len(fields) != 4 or line.startswith("#") or not fields[2].isdigit() or not fields[3].isdigit():
                    continue
                key = (int(fields[2]), int(fields[3]))
                names.setdefault(key, f"{fields[0]} {fields[1].lower()}")
    if properties:
        with open(properties) as text:
            content = text.read()
        for block in re.findall(r"<properties>(.*?)</properties>", content, re.S):
            name = re.search(r"<name>([^<]*)</name>", block)
            source = re.search(r"<source>\s*(\d+)/(\d+)", block)
            if name and source and name.group(1).strip():
                names[(int(source.group(1)), int(source.group(2)))] = name.group(1).strip()
    return names


# LAYOUTS
def read_layout(path, top_name):
    if not os.path.isfile(path):
        raise MaskError(f"{path}: no such file")
    if os.path.getsize(path) == 0:
        raise MaskError(f"{path}: empty file")
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        raise MaskError(f"{path}: unreadable: {error}")
    cell = layout.cell(top_name)
    if cell is None:
        tops = ", ".join(top.name for top in layout.top_cells()) or "none"
        raise MaskError(f"{path}: no cell {top_name} (top cells: {tops})")
    return layout, cell


def md5(path):
    digest = hashlib.md5()
    with open(path, "rb") as data:
        for chunk in iter(lambda: data.read(1 << 24), b""):
            digest.update(chunk)
    return digest.hexdigest()


def layer_pairs(layout):
    pairs = {}
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        pairs[(info.layer, info.datatype)] = index
    return pairs


# XOR OF ONE LAYER
# Both top cells flattened and compared tile by tile on several threads. The
# tiles' pieces of the difference are merged again over the whole die, so
# that a shape that crosses a tile edge counts once.
def compare_layer(old, new, old_index, new_index, tile_um, threads):
    processor = db.TilingProcessor()
    processor.dbu = old[0].dbu
    processor.tile_size(tile_um, tile_um)
    processor.threads = threads
    empty = db.Region()
    if old_index is None:
        processor.input("a", empty)
    else:
        processor.input("a", old[1].begin_shapes_rec(old_index))
    if new_index is None:
        processor.input("b", empty)
    else:
        processor.input("b", new[1].begin_shapes_rec(new_index))
    difference = db.Region()
    processor.output("x", difference)
    processor.queue("_output(x, a ^ b)")
    processor.execute("mask comparison")
    difference.merge()
    area = difference.area() * old[0].dbu * old[0].dbu
    return area, difference.count()


# LABELS OF ONE LAYER
# A region holds no text, so the labels are compared as a multiset of string
# and place.
def labels(layout_cell, index):
    found = Counter()
    if index is None:
        return found
    for text in db.Texts(layout_cell[1].begin_shapes_rec(index)).each():
        found[(text.string, text.x, text.y)] += 1
    return found


def compare_labels(old, new, old_index, new_index):
    old_labels = labels(old, old_index)
    new_labels = labels(new, new_index)
    return sum(((old_labels - new_labels) + (new_labels - old_labels)).values())


# PLANTED DIFFERENCE
# A copy of a layout with one rectangle more in its top cell, for the check's
# bad input.
def plant(arguments):
    try:
        layout, cell = read_layout(arguments.gds, arguments.top)
    except MaskError as error:
        sys.exit(f"masks: {error}")
    layer, datatype = (int(value) for value in arguments.layer.split("/"))
    x0, y0, x1, y1 = (float(value) for value in arguments.box.split(","))
    cell.shapes(layout.layer(layer, datatype)).insert(db.DBox(x0, y0, x1, y1))
    layout.write(arguments.out)
    print(f"masks: {arguments.out} is {arguments.gds} with a box of {(x1 - x0) * (y1 - y0):.1f} um2 "
          f"on {layer}/{datatype} at ({x0:g}, {y0:g})")


def compare(arguments):
    start = time.time()
    try:
        for path in [arguments.layers] + ([arguments.map] if arguments.map else []):
            if not os.path.isfile(path):
                raise MaskError(f"{path}: no such file")
        names = layer_names(arguments.layers, arguments.map)
        if not names:
            raise MaskError(f"{arguments.layers}: no layer names")
        old = read_layout(arguments.old, arguments.top)
        new = read_layout(arguments.new, arguments.top)
    except MaskError as error:
        sys.exit(f"masks: {error}")
    if abs(old[0].dbu - new[0].dbu) > 1e-12:
        sys.exit(f"masks: database units differ, {old[0].dbu} and {new[0].dbu} um")

    # LAYERS OF EITHER FILE
    old_pairs = layer_pairs(old[0])
    new_pairs = layer_pairs(new[0])
    differing = []
    equal = []
    for pair in sorted(set(old_pairs) | set(new_pairs)):
        old_index = old_pairs.get(pair)
        new_index = new_pairs.get(pair)
        old_empty = old_index is None or old[1].bbox_per_layer(old_index).empty()
        new_empty = new_index is None or new[1].bbox_per_layer(new_index).empty()
        name = names.get(pair, "unnamed")
        if old_empty and new_empty:
            continue
        old_index = None if old_empty else old_index
        new_index = None if new_empty else new_index
        area, count = compare_layer(old, new, old_index, new_index, arguments.tile, arguments.threads)
        texts = compare_labels(old, new, old_index, new_index)
        note = "" if not (old_empty or new_empty) else (" (only in the new file)" if old_empty else " (only in the old file)")
        row = (name, pair, area, count, texts, note)
        (differing if count or texts else equal).append(row)
        print(f"masks: {name} {pair[0]}/{pair[1]}: {'differs' if count or texts else 'equal'}", flush=True)

    # REPORT
    lines = [
        "MASK COMPARISON",
        f"old file      {arguments.old}  md5 {md5(arguments.old)}",
        f"new file      {arguments.new}  md5 {md5(arguments.new)}",
        f"top cell      {arguments.top}, flattened",
        f"method        XOR per layer and datatype in tiles of {arguments.tile:g} um on {arguments.threads} threads,",
        "              labels by string and place; shapes are the merged pieces of the difference",
        f"layers        {len(differing) + len(equal)} compared, {len(differing)} differ, {len(equal)} equal",
        f"run time      {time.time() - start:.0f} s",
        "",
        "LAYERS THAT DIFFER",
    ]
    if differing:
        lines.append(f"{'layer':<24} {'gds':>8} {'area um2':>14} {'shapes':>8} {'labels':>8}")
        for name, pair, area, count, texts, note in differing:
            lines.append(f"{name:<24} {pair[0]:>4}/{pair[1]:<3} {area:14.3f} {count:8d} {texts:8d}{note}")
    else:
        lines.append("none")
    lines += ["", "LAYERS THAT ARE EQUAL"]
    if equal:
        for name, pair, _, _, _, _ in equal:
            lines.append(f"{name:<24} {pair[0]:>4}/{pair[1]:<3}")
    else:
        lines.append("none")
    with open(arguments.out, "w") as out:
        out.write("\n".join(lines) + "\n")
    print("\n".join(lines[:8]))


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    comparison = commands.add_parser("compare")
    comparison.add_argument("--old", required=True)
    comparison.add_argument("--new", required=True)
    comparison.add_argument("--top", required=True)
    comparison.add_argument("--layers", required=True, help="the kit's layer properties (.lyp)")
    comparison.add_argument("--map", default="", help="the platform's stream map")
    comparison.add_argument("--threads", type=int, default=4)
    comparison.add_argument("--tile", type=float, default=400.0, help="tile side in um")
    comparison.add_argument("--out", required=True)
    planting = commands.add_parser("plant")
    planting.add_argument("--gds", required=True)
    planting.add_argument("--top", required=True)
    planting.add_argument("--layer", required=True, help="layer/datatype")
    planting.add_argument("--box", required=True, help="x0,y0,x1,y1 in um")
    planting.add_argument("--out", required=True)
    arguments = parser.parse_args()
    if arguments.command == "compare":
        compare(arguments)
    else:
        plant(arguments)


if __name__ == "__main__":
    main()
