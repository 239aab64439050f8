{
  "top": "codling_bhd",
  "files": [
    "rtl/bhd_clock_gate.sv",
    "rtl/bhd_reset_sync.sv",
    "rtl/bhd_sram_512x64.sv",
    "rtl/bhd_sram_256x64.sv",
    "rtl/bhd_read_gate.sv",
    "rtl/bhd_timebase.sv",
    "rtl/bhd_station_in.sv",
    "rtl/bhd_pair_unit.sv",
    "rtl/bhd_matcher.sv",
    "rtl/bhd_config.sv",
    "rtl/bhd_occupancy.sv",
    "rtl/bhd_mask_builder.sv",
    "rtl/bhd_decision.sv",
    "rtl/codling_bhd.sv"
  ],
  "inc": [],
  "clocks": [{"port": "clk", "period_ns": 8.32, "target_ns": 8.32}],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "bench": {
    "top": "codling_bhd_tb",
    "files": ["tb/codling_bhd_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 10,
    "plusargs": ["+case=workload", "+case=reset", "+case=marker", "+case=mask", "+case=config", "+case=random_a", "+case=random_b", "+case=input_error", "+case=template_burst"]
  },
  "spec": "doc/specification.rst",
  "model": "model/bhd_model.py",
  "macros": ["RM_IHPSG13_1P_512x64_c2_bm_bist", "RM_IHPSG13_1P_256x64_c2_bm_bist"],
  "platform": "ihp-sg13g2",
  "flow": {"config": "flow/config.mk", "sdc": ["flow/codling_bhd_func.sdc"]},
  "goal": {"figure": null, "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
