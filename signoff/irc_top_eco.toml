# ECO 1 (eco/change.rst) on the routed top of release 1.1: the memory test
# started and read over AHB-Lite, at 115 MHz. The locked limits of the top
# hold unchanged.
# The supply taps are the grid stage's, copied beside the configuration.
# The frozen table, with the released routed top as its start, and the goals
# on its figures are written from the ECO's plan (make eco-frozen).
include = ["signoff/irc_top.limits.toml", "signoff/irc_top.sources.toml", "signoff/irc_top.common.toml", "signoff/irc_top.part.toml", "signoff/irc_top_eco.frozen.toml"]
design = "designs/irc_top_eco.json"

[files]
synth = "build/eco/synth.v"
def = "build/eco/final.def"
gds = "build/eco/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/irc_top/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/irc_top/shift.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/irc_top/bist.sdc"]
