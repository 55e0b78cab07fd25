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

[[timing.port]]
name = "hresetn"
input_ns = [0.0, 4.5]

# JTAG at 50 ns: the tester's budget is 40% of the period each way.
[[timing.port]]
name = ["tms", "tdi", "tdo"]
input_pct = [0, 40]
output_pct = [0, 40]

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_pct = [0, 40]
output_pct = [0, 40]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 4.3]
output_ns = [0.0, 3.5]

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"
lib = { slow = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib", typical = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_typ_1p20V_25C.lib", fast = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_fast_1p32V_m55C.lib" }

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"
lib = { slow = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_2P_512x32_c2_bm_bist_slow_1p08V_125C.lib", typical = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_2P_512x32_c2_bm_bist_typ_1p20V_25C.lib", fast = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_2P_512x32_c2_bm_bist_fast_1p32V_m55C.lib" }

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
