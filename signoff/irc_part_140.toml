# The partition at 140 MHz, the speed grade for a 120 Hz panel (specification,
# Clocking), judged on the same files as irc_part.toml. Scan shift keeps its
# 25 MHz constraints.
include = ["signoff/irc_part_140.limits.toml", "signoff/irc_part.common.toml"]
design = "designs/irc_part_140.json"

[[mode]]
name = "func"
sdc = ["constraints/irc_part/func_140.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/irc_part/shift.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/irc_part/bist_140.sdc"]
