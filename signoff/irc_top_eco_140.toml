# irc_top_eco.toml at 140 MHz, the speed grade for a 120 Hz panel (specification,
# Clocking), judged on the same files. Scan shift keeps its 25 MHz constraints.
include = ["signoff/irc_top_140.limits.toml", "signoff/irc_top.sources.toml", "signoff/irc_top.common.toml", "signoff/irc_top.part_140.toml", "signoff/irc_top_eco.frozen.toml"]
design = "designs/irc_top_eco_140.json"

[files]
synth = "build/eco/synth.v"
def = "build/eco/final.def"
gds = "build/eco/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/irc_top/func_140.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/irc_top/shift.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/irc_top/bist_140.sdc"]
