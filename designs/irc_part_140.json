{
  "top": "irc_part",
  "files": [
    "rtl/irc_pkg.sv",
    "rtl/irc_sync.sv",
    "rtl/irc_clock_gate.sv",
    "rtl/irc_sram_sp.sv",
    "rtl/irc_sram_tp.sv",
    "rtl/irc_load_est.sv",
    "rtl/irc_moment_acc.sv",
    "rtl/irc_gain_upd.sv",
    "rtl/irc_solver.sv",
    "rtl/irc_gain_apply.sv",
    "rtl/irc_part.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 7.143,
      "target_ns": 7.143
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "irc_tb",
    "files": [
      "rtl/irc_pkg.sv",
      "rtl/irc_reset_sync.sv",
      "rtl/irc_ahb_regs.sv",
      "rtl/irc_sequencer.sv",
      "rtl/irc_edge_xchg.sv",
      "rtl/irc_mbist.sv",
      "rtl/irc_tap.sv",
      "rtl/irc_top.sv",
      "tb/irc_sram_fault_pkg.sv",
      "tb/irc_tb_pkg.sv",
      "tb/irc_tb_ahb.sv",
      "tb/irc_tb_tap.sv",
      "tb/irc_tb_monitor.sv",
      "tb/irc_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=image",
      "+test=partial",
      "+test=edges",
      "+test=overrun",
      "+test=sizes",
      "+test=gaps",
      "+test=rst_core",
      "+test=rst_ahb",
      "+test=bist",
      "+test=bist_fail"
    ],
    "instance": "dut.u_part0",
    "timescale": "1ns/1ps"
  },
  "spec": "doc/specification.rst",
  "model": "model/irc_model.py",
  "macros": [
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "RM_IHPSG13_2P_512x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/irc_part/func_140.sdc"
    ]
  },
  "goal": {
    "figure": "bench_pixels_per_cycle",
    "claimed": 8.0
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
