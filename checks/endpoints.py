"""Table of setup endpoints under a slack, by unit and cause.

Reads the lines that checks/endpoints.tcl writes (slack, startpoint,
endpoint) and groups them by the register (or port) that starts the worst
path and the register that ends it, with the bit and cell suffixes taken off.
Prints a table in reStructuredText, worst group first. Fails on a line that
it cannot read and on an empty input.
"""
import argparse
import re
import sys
from collections import defaultdict


def register(name):
    """u_gain_upd.partial_low[30]$_DFF_PN0_/D -> u_gain_upd.partial_low"""
    name = name.split("/")[0] if "/" in name else name
    name = re.sub(r"\$_[A-Z0-9_]+_?$", "", name)
    name = re.sub(r"\[\d+\]", "", name)
    name = re.sub(r"_copy\d+$", "", name)
    return name


def unit(name):
    first = name.split(".")[0]
    return first if first.startswith("u_") else "(ports and partition level)"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("tsv")
    parser.add_argument("--below", type=float, default=0.0, help="count endpoints under this slack, ns")
    args = parser.parse_args()
    groups = defaultdict(list)
    total = 0
    with open(args.tsv) as lines:
        for number, line in enumerate(lines, 1):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 3:
                sys.exit(f"{args.tsv}:{number}: not slack, startpoint, endpoint: {line!r}")
            try:
                slack = float(fields[0])
            except ValueError:
                sys.exit(f"{args.tsv}:{number}: slack is not a number: {fields[0]!r}")
            if slack >= args.below:
                continue
            end = register(fields[2])
            start = register(fields[1])
            groups[(unit(end), start, end)].append(slack)
            total += 1
    if not groups:
        sys.exit(f"{args.tsv}: no endpoint under {args.below} ns")
    print(".. list-table::\n   :header-rows: 1\n")
    print("   * - Unit\n     - From\n     - To\n     - Endpoints\n     - Worst slack (ns)")
    for (name, start, end), slacks in sorted(groups.items(), key=lambda item: min(item[1])):
        print(f"   * - {name}\n     - {start}\n     - {end}\n     - {len(slacks)}\n     - {min(slacks):+.3f}")
    print(f"\n{total} endpoints under {args.below:+.3f} ns in {len(groups)} groups")


if __name__ == "__main__":
    main()
