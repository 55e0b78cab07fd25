# The top at 115 MHz (the first speed grade). The supply taps are the grid
# stage's, copied beside the configuration.
include = ["signoff/irc_top.limits.toml", "signoff/irc_top.sources.toml", "signoff/irc_top.common.toml", "signoff/irc_top.part.toml"]
design = "designs/irc_top.json"

[files]
synth = "build/irc_top/synth.v"
def = "build/irc_top/final.def"
gds = "build/irc_top/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/irc_top/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/irc_top/shift.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/irc_top/bist.sdc"]
