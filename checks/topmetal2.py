"""Verdict of the TopMetal2 spacing check (checks/topmetal2.drc) from its
KLayout report. judge passes only a report that holds the category TM2.bR
and no item; columns lists the 100 um columns of the items, for the bad
input of checks/topmetal2_case.py."""
import argparse
import re
import sys
import xml.etree.ElementTree as ElementTree

CATEGORY = "TM2.bR"
NUMBER = re.compile(r"-?\d+(?:\.\d+)?(?:e-?\d+)?")
LISTED = 20


class ReportError(Exception):
    pass


# Every item as its category and the box around its edge pair, in um.
def read_report(path):
    try:
        root = ElementTree.parse(path).getroot()
    except (OSError, ElementTree.ParseError) as error:
        raise ReportError(f"{path}: unreadable: {error}")
    categories = {element.findtext("name") for element in root.iter("category")}
    if CATEGORY not in categories:
        raise ReportError(f"{path}: the run did not reach {CATEGORY}")
    items = []
    for item in root.iter("item"):
        category = (item.findtext("category") or "").strip().strip("'")
        if category != CATEGORY:
            raise ReportError(f"{path}: an item of unknown category {category!r}")
        places = [value.text or "" for value in item.iter("value") if (value.text or "").startswith("edge-pair:")]
        if len(places) != 1:
            raise ReportError(f"{path}: an item of {CATEGORY} without one edge pair")
        numbers = [float(number) for number in NUMBER.findall(places[0].split(":", 1)[1])]
        if len(numbers) != 8:
            raise ReportError(f"{path}: an edge pair that does not read as four points: {places[0]}")
        xs, ys = numbers[0::2], numbers[1::2]
        items.append((min(xs), min(ys), max(xs), max(ys)))
    return items


def judge(arguments):
    try:
        items = read_report(arguments.report)
    except ReportError as error:
        sys.exit(f"topmetal2: {error}")
    verdict = "PASS" if not items else "FAIL"
    lines = [f"{verdict} TopMetal2 spacing beside lines wider than 5.0 um ({CATEGORY}) of {arguments.name}: "
             f"{len(items)} edge pairs", f"report {arguments.report}"]
    if items:
        lines += ["", "edge pairs closer than 5.0 um over more than 50.0 um, as boxes in um"]
        lines += [f"({x0:.2f}, {y0:.2f}) to ({x1:.2f}, {y1:.2f})" for x0, y0, x1, y1 in sorted(items)[:LISTED]]
        if len(items) > LISTED:
            lines.append(f"and {len(items) - LISTED} more")
    with open(arguments.out, "w") as out:
        out.write("\n".join(lines) + "\n")
    print(lines[0])
    if items:
        sys.exit(1)


def columns(arguments):
    try:
        items = read_report(arguments.report)
    except ReportError as error:
        sys.exit(f"topmetal2: {error}")
    print(" ".join(str(column) for column in sorted({int(x0 // 100) * 100 for x0, _, _, _ in items})))


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    judging = commands.add_parser("judge")
    judging.add_argument("--report", required=True)
    judging.add_argument("--name", required=True)
    judging.add_argument("--out", required=True)
    judging.set_defaults(run=judge)
    listing = commands.add_parser("columns")
    listing.add_argument("--report", required=True)
    listing.set_defaults(run=columns)
    arguments = parser.parse_args()
    arguments.run(arguments)


if __name__ == "__main__":
    main()
