# What the top's configurations share, at both speed grades and for the base,
# ECO 1 and ECO 2: time-outs, port budgets, the SRAMs, the inserted scan
# ports, the crossings, the allowed structure and the planted faults. Each
# configuration adds its grade's limits and partition, its design, files and
# modes.
# Without a passing run of the partition on its GDS the decks read the four
# partitions flat inside the top's 11.7 mm2; the tools' time-outs are
# stretched for it.
patience = 4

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

# CROSSINGS
[[crossing]]
scheme = "synchroniser"
from = ["frame_sync"]
to = ["u_frame_sync.stage1"]
reason = "frame_sync is the timing controller's vertical blanking marker, asynchronous to clk, taken through a two-stage synchronizer (specification, Roles, flags and frame_sync)"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_core_rst.stage1", "u_core_rst.stage2"]
reason = "rst_n is asserted asynchronously and released through the reset synchronizer (specification, Resets)"

[[crossing]]
scheme = "synchroniser"
from = ["u_core_rst.stage2"]
to = ["u_ahb_regs.u_core_ready_sync.stage1"]
reason = "the core's reset state is copied into hclk for the AHB half, which hresetn resets, so that a core access during the core reset ends with ERROR (interface, Requests that meet)"

[[crossing]]
scheme = "synchroniser"
from = ["u_ahb_regs.host_req"]
to = ["u_ahb_regs.u_req_sync.stage1"]
reason = "the AHB half's request to the core half of the registers (interface, AHB-Lite registers)"

[[crossing]]
scheme = "synchroniser"
from = ["u_ahb_regs.core_ack"]
to = ["u_ahb_regs.u_ack_sync.stage1"]
reason = "the core half's acknowledge back to the AHB half; its synchronizer resets to one, so a new request waits for an old acknowledge to fall"

[[crossing]]
scheme = "qualified"
from = ["u_ahb_regs.host_addr", "u_ahb_regs.host_write", "u_ahb_regs.host_data"]
reason = "address, write flag and write data of an access are hclk registers without reset, loaded only at the start of a new access while hresetn is high, so they hold while the request is high and through an hresetn assertion until the core half has dropped the request (interface, Requests that meet); the core half takes them only with the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_ahb_regs.core_rdata"]
to = ["u_ahb_regs.host_data"]
reason = "the read data is held in the core half until the request falls; the AHB half takes it only with the synchronized acknowledge"

[[crossing]]
scheme = "synchroniser"
from = ["u_tap.bist_req"]
to = ["u_bist_req_sync.stage1"]
reason = "the TAP's memory test start request, held in tck until the core acknowledges it (interface, Test access port)"

[[crossing]]
scheme = "synchroniser"
from = ["u_mbist.start_ack", "u_mbist.busy", "u_mbist.done"]
to = ["u_tap.u_ack_sync.stage1", "u_tap.u_busy_sync.stage1", "u_tap.u_done_sync.stage1"]
reason = "the memory test's acknowledge and status, read back in tck"

[[crossing]]
scheme = "qualified"
from = ["u_mbist.fail_flags"]
to = ["u_tap.dr_shift"]
reason = "the fail flags change only as done rises and are captured only while the synchronized done is set, else zero (interface, Test access port, BIST_STATUS)"

[[crossing]]
scheme = "other"
from = ["trst_n"]
reason = "trst_n resets the TAP asynchronously, as IEEE 1149.1 expects; the TAP leaves Test-Logic-Reset only with TMS low at a tck edge, so its release needs no synchronizer (specification, Resets)"

[[crossing]]
scheme = "static"
from = ["scan_in"]
to = ["u_part*.scan_in"]
reason = "the partitions' scan inputs select nothing while scan_en is held low in this mode; scan data moves only in scan shift, where it is timed against its chain's clock"

# STRUCTURE
[[allow]]
what = "unread_input"
names = ["ahb_hburst", "ahb_hprot", "ahb_htrans[0]"]
reason = "the registers answer by htrans[1] alone, which tells NONSEQ and SEQ from IDLE and BUSY, and read neither the burst nor the protection (interface, AHB-Lite registers)"

# PLANTED FAULTS, each caught by a bench run
[[fault]]
patch = "tests/faults/bist_portb_write.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/exchange_row.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/gain_limit.patch"
fails = "bench"
