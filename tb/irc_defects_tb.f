rtl/irc_pkg.sv
rtl/irc_sync.sv
rtl/irc_reset_sync.sv
rtl/irc_clock_gate.sv
rtl/irc_sram_sp.sv
rtl/irc_sram_tp.sv
rtl/irc_load_est.sv
rtl/irc_moment_acc.sv
rtl/irc_gain_upd.sv
rtl/irc_solver.sv
rtl/irc_gain_apply.sv
rtl/irc_part.sv
rtl/irc_edge_xchg.sv
rtl/irc_sequencer.sv
rtl/irc_ahb_regs.sv
rtl/irc_tap.sv
rtl/irc_mbist.sv
rtl/irc_top.sv
${PDK_ROOT}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v
${PDK_ROOT}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_2P_512x32_c2_bm_bist.v
${PDK_ROOT}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v
${PDK_ROOT}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v
tb/irc_tb_pkg.sv
tb/irc_tb_ahb.sv
tb/irc_tb_monitor.sv
tb/irc_defects_tb.sv
