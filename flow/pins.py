"""Writes the partition's pin table from the PINS of a DEF, for the floorplan to place them as they stood."""
import argparse
import re
import sys

PIN = re.compile(r"^\s*-\s+(\S+)\s+\+\s+NET\s+(\S+)")
LAYER = re.compile(r"\+\s+LAYER\s+(\S+)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)")
PLACED = re.compile(r"\+\s+(PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--source", required=True, help="what the DEF is, for the table's first line")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    text = open(arguments.def_file).read()
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    section = re.search(r"^PINS (\d+) ;(.*?)^END PINS", text, re.S | re.M)
    if not units or not section:
        sys.exit(f"pins: {arguments.def_file} has no UNITS or PINS section")
    scale = float(units.group(1))

    rows = []
    current = None
    for line in section.group(2).splitlines():
        match = PIN.match(line)
        if match:
            current = {"name": match.group(1)}
            rows.append(current)
            continue
        match = LAYER.search(line)
        if match and current is not None:
            current["layer"] = match.group(1)
            current["box"] = [int(match.group(index)) for index in range(2, 6)]
        match = PLACED.search(line)
        if match and current is not None:
            if match.group(4) != "N":
                sys.exit(f"pins: {current['name']} is placed {match.group(4)}, where only N is read")
            current["at"] = (int(match.group(2)), int(match.group(3)))
    if len(rows) != int(section.group(1)):
        sys.exit(f"pins: {len(rows)} pins read, the section holds {section.group(1)}")

    with open(arguments.out, "w") as table:
        table.write(f"# Written by flow/pins.py from {arguments.source}: port, layer, centre x and y, width and height in um\n")
        for row in sorted(rows, key=lambda entry: entry["name"]):
            if "layer" not in row or "at" not in row:
                sys.exit(f"pins: {row['name']} has no layer or place")
            x0, y0, x1, y1 = row["box"]
            x, y = row["at"]
            table.write("{} {} {:.3f} {:.3f} {:.3f} {:.3f}\n".format(
                row["name"], row["layer"], (x + (x0 + x1) / 2) / scale, (y + (y0 + y1) / 2) / scale,
                (x1 - x0) / scale, (y1 - y0) / scale))


if __name__ == "__main__":
    main()
