include = "signoff/irc_part.limits.toml"
design = "designs/irc_part.json"

[files]
synth = "build/irc_part/synth.v"
def = "build/irc_part/final.def"
gds = "build/irc_part/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/irc_part/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/irc_part/shift.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/irc_part/bist.sdc"]

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched by location after global placement; the RTL ties scan_out low"
