import argparse
import re
import sys


# The plan's count of the nets that the change routes again, on a line of its
# own such as 'nets to route again    57'. Exactly one such line must stand.
def planned_nets(path, label):
    pattern = re.compile(rf"^\s*{re.escape(label)}\s*:?\s+(\d+)\s*$", re.IGNORECASE)
    try:
        with open(path) as plan:
            found = [int(match.group(1)) for match in map(pattern.match, plan) if match]
    except OSError as error:
        sys.exit(f"eco2_frozen: {error}")
    if len(found) != 1:
        sys.exit(f"eco2_frozen: {len(found)} lines '{label} N' in {path}, one expected")
    if found[0] == 0:
        sys.exit(f"eco2_frozen: {path} plans no net to reroute")
    return found[0]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--plan", required=True)
    parser.add_argument("--label", default="nets to route again")
    parser.add_argument("--start", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    nets = planned_nets(args.plan, args.label)
    text = f"""# Written by checks/eco2_frozen.py from ECO 2's plan; make eco2-frozen copies
# it here, and ECO 2's sign-off stops while the two differ.
[frozen]
start = "{args.start}"
keep = ["base_layers", "ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
reason = "ECO 2 (eco/change2.rst) on the routed top of ECO 1: a change in metal alone on the spare cells that the top already holds, so every cell, fill cell, port, pin and clock leaf of ECO 1 stays as it was, and no name needs an exception"

# The spares are rewired where they stand, with no cell created, removed,
# resized or moved.
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

# The plan routes {nets} nets again: those of the spares' inputs and outputs,
# their tie nets and the nets whose loads change. The detailed router may move
# as many neighbours again.
[[goal]]
figure = "nets_rerouted"
max = {2 * nets}
"""
    with open(args.out, "w") as out:
        out.write(text)
    print(f"eco2_frozen: no exception, cells added, removed, resized and moved <= 0, nets_rerouted <= {2 * nets}")


if __name__ == "__main__":
    main()
