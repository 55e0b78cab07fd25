# What both speed grades of the partition share: the files judged, the port
# budgets, the macros and the inserted scan ports. irc_part.toml (115 MHz) and
# irc_part_140.toml (140 MHz) add the grade's limits, design and modes.
[files]
synth = "build/irc_part/synth.v"
def = "build/irc_part/final.def"
gds = "build/irc_part/final.gds"

# Every partition port is registered at its edge, so the top's wiring gets 60%
# of the period on each side (doc/flow.rst).
[[timing.port]]
name = "*"
input_pct = [0, 60]
output_pct = [0, 60]
driver = "sg13g2_buf_4"
load_ff = 20

# The kit's macro files as they lie, around the project's own behavioral
# cores, which equal the kit's (make sram-model-check) and can carry one stuck
# cell that the bench plants (tb/README.rst).
[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"
lib = { slow = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib", typical = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_typ_1p20V_25C.lib", fast = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_fast_1p32V_m55C.lib" }
model = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v", "tb/sram/irc_sram_1p_core.sv"]

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"
lib = { slow = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_2P_512x32_c2_bm_bist_slow_1p08V_125C.lib", typical = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_2P_512x32_c2_bm_bist_typ_1p20V_25C.lib", fast = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_2P_512x32_c2_bm_bist_fast_1p32V_m55C.lib" }
model = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_2P_512x32_c2_bm_bist.v", "tb/sram/irc_sram_2p_core.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched by location after global placement; the RTL ties scan_out low"

[[allow]]
what = "unread_input"
names = ["test_mode"]
reason = "test_mode bypasses the top's reset synchronizer, and the partition, which has none, keeps the port of the interface"

# No [[crossing]] entry: rst_n arrives synchronized from the top and the
# constraints time it by recovery and removal against clk, and the partition
# holds no synchronizer of its own.

# The supplies are fed over the TopMetal1 pin shapes, the default. The top's
# TopMetal2 straps cross every one of them through vias each 16 um, at places
# that differ between the four copies.
