include = "signoff/irc_top.limits.toml"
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

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

[[macro]]
name = "irc_part"
lef = "build/irc_part/views/irc_part.lef"
gds = "build/irc_part/final.gds"
lib = { slow = "build/irc_part/views/irc_part_slow.lib", typical = "build/irc_part/views/irc_part_typ.lib", fast = "build/irc_part/views/irc_part_fast.lib" }
report = "build/signoff/irc_part/report.json"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched by location after global placement; the RTL ties scan_out low"
