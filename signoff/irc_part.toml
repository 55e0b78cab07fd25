# The partition at 115 MHz (the first speed grade).
include = ["signoff/irc_part.limits.toml", "signoff/irc_part.common.toml"]
design = "designs/irc_part.json"

[[mode]]
name = "func"
sdc = ["constraints/irc_part/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/irc_part/shift.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/irc_part/bist.sdc"]
