# Written by checks/eco2_frozen.py from ECO 2's plan; make eco2-frozen copies
# it here, and ECO 2's sign-off stops while the two differ.
[frozen]
start = "build/eco/final.def"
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

# The plan routes 220 nets again: those of the spares' inputs and outputs,
# their tie nets and the nets whose loads change. The detailed router may move
# as many neighbours again.
[[goal]]
figure = "nets_rerouted"
max = 440
