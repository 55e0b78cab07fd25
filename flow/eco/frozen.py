"""Writes the frozen table and the goals of the ECO's sign-off from its patch report."""

import argparse
import sys


def sections(path):
    counts = {}
    removed = []
    new_registers = []
    part = None
    with open(path) as report:
        for line in report:
            text = line.rstrip("\n")
            if not text.strip():
                continue
            if not text.startswith(" ") and text.isupper():
                part = text
                continue
            if part is None:
                words = text.rsplit(None, 1)
                if len(words) == 2 and words[1].isdigit() and not text.startswith(" "):
                    counts[words[0].strip()] = int(words[1])
            elif part == "REMOVED CELLS":
                fields = text.split()
                if len(fields) != 2:
                    sys.exit(f"frozen: unread line in {path}: {text}")
                removed.append(fields[0])
            elif part == "NEW REGISTERS" and ": clock from " in text:
                new_registers.append(text.split(":")[0].strip())
    return counts, removed, new_registers


def added_clock_cells(path):
    with open(path) as added:
        return [name.strip() for name in added if name.strip().startswith("eco_clock_")]


def toml_list(names):
    return "[\n" + "".join(f'  "{name}",\n' for name in names) + "]"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--patch", required=True)
    parser.add_argument("--added", required=True)
    parser.add_argument("--all-added", required=True)
    parser.add_argument("--start", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    counts, removed, new_registers = sections(args.patch)
    needed = ["cone cells added", "cells added in all", "cells removed in all", "nets with changed pins"]
    missing = [name for name in needed if name not in counts]
    if missing:
        sys.exit(f"frozen: {args.patch} lacks {', '.join(missing)}")
    if len(removed) != counts["cells removed in all"]:
        sys.exit(f"frozen: {len(removed)} removed cells listed, {counts['cells removed in all']} counted")
    if not new_registers:
        sys.exit(f"frozen: no new registers in {args.patch}")
    clock_cells = added_clock_cells(args.added)

    cone = counts["cone cells added"]
    with open(args.all_added) as listing:
        all_added = [name.strip() for name in listing if name.strip()]
    planned_nets = counts["nets with changed pins"] + len(all_added)
    text = f"""# Written by flow/eco/frozen.py from the ECO's patch report; make eco-frozen
# copies it here, and the ECO's sign-off stops while the two differ.
[frozen]
start = "{args.start}"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
# The {len(removed)} cells of the old fan-in cones of the changed registers, which
# the patch removes, the {len(new_registers)} new registers and the clock leaf
# buffer that drives them.
except = {toml_list(removed + new_registers + clock_cells)}
reason = "ECO 1 (eco/change.rst) on the routed top of release 1.1: the changed registers' cones are replaced, the new scan flops join the clk tree on a leaf buffer of their own, and every other released cell stays where it was"

# The patch's synthesized logic is the {cone} cells of the new cones. Added
# cells may be at most twice that: the cones with their repair buffers,
# diodes and the new registers' clock leaf.
[[goal]]
figure = "cells_added"
max = {2 * cone}

# Every released cell is locked while the new ones are placed.
[[goal]]
figure = "cells_moved"
max = 0

# The patch changes the pins of {counts['nets with changed pins']} nets, and the patch, the repeaters on
# stretched nets and the repair add {len(all_added)} cells, each driving a net. The
# detailed router may move as many neighbours again.
[[goal]]
figure = "nets_rerouted"
max = {2 * planned_nets}
"""
    with open(args.out, "w") as out:
        out.write(text)
    print(f"frozen: {len(removed)} removed and {len(new_registers) + len(clock_cells)} clock-tree cells excepted, "
          f"cells_added <= {2 * cone}, cells_moved <= 0, nets_rerouted <= {2 * planned_nets}")


if __name__ == "__main__":
    main()
