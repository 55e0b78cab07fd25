# ECO 2 (eco/change2.rst) on the routed top of ECO 1, release 1.2: the ID
# register reads 0x49524302, and FLAGS[1] holds a failed memory test until it
# is written with one. The change is made in metal alone on the top's spare
# cells. The locked limits of the top hold unchanged, and the supply taps are
# the grid stage's, copied beside the configuration. The frozen table, with
# ECO 1's routed top as its start, and the goals on its figures are written
# from ECO 2's plan (make eco2-frozen).
include = ["signoff/irc_top.limits.toml", "signoff/irc_top.sources.toml", "signoff/irc_top.common.toml", "signoff/irc_top.part.toml", "signoff/irc_top_eco2.frozen.toml"]
design = "designs/irc_top_eco2.json"

[files]
synth = "build/eco2/synth.v"
def = "build/eco2/final.def"
gds = "build/eco2/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/irc_top/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/irc_top/shift.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/irc_top/bist.sdc"]
