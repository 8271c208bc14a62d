{
  "top": "cfr",
  "files": [
    "build/cfr_1v4/tree/rtl/cfr_sync.sv",
    "build/cfr_1v4/tree/rtl/cfr_reset_sync.sv",
    "build/cfr_1v4/tree/rtl/cfr_cfg_port.sv",
    "build/cfr_1v4/tree/rtl/cfr_regs.sv",
    "build/cfr_1v4/tree/rtl/cfr_budget.sv",
    "build/cfr_1v4/tree/rtl/cfr_sram_kernel.sv",
    "build/cfr_1v4/tree/rtl/cfr_sram_delay.sv",
    "build/cfr_1v4/tree/rtl/cfr_clock_gate.sv",
    "build/cfr_1v4/tree/rtl/cfr_detector.sv",
    "build/cfr_1v4/tree/rtl/cfr_allocator.sv",
    "build/cfr_1v4/tree/rtl/cfr_cpg.sv",
    "build/cfr_1v4/tree/rtl/cfr_pulse_sum.sv",
    "build/cfr_1v4/tree/rtl/cfr_delay_line.sv",
    "build/cfr_1v4/tree/rtl/cfr_stage.sv",
    "build/cfr_1v4/tree/rtl/cfr.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk_core", "period_ns": 6.510, "target_ns": 6.510},
    {"port": "clk_cfg", "period_ns": 20, "target_ns": 20}
  ],
  "reset": {"port": "rst_core_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "rst_cfg_n", "active": "low", "sync": false}
  ],
  "bench": {
    "top": "cfr_tb",
    "files": [
      "build/cfr_1v4/tree/tests/tb/cfr_tb_cases.sv",
      "build/cfr_1v4/tree/tests/tb/cfr_tb_host.sv",
      "build/cfr_1v4/tree/tests/tb/cfr_tb_monitor.sv",
      "build/cfr_1v4/tree/tests/tb/cfr_tb.sv"
    ],
    "inc": [],
    "data": ["build/cfr_1v4/tree/tests/cases"],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=bypass",
      "+test=single_peak",
      "+test=peak_dense",
      "+test=guard",
      "+test=modes",
      "+test=cfg_port",
      "+test=resets",
      "+test=budget",
      "+test=saturation",
      "+test=workload",
      "+test=missed"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "build/cfr_1v4/tree/model/cfr_model.py",
  "macros": ["RM_IHPSG13_1P_256x48_c2_bm_bist", "RM_IHPSG13_2P_256x32_c2_bm_bist"],
  "platform": "ihp-sg13g2",
  "flow": {"config": "flow/config.mk", "sdc": ["constraints/cfr_func.sdc"]},
  "goal": null,
  "lineage": {"kind": "own", "documents": []}
}
