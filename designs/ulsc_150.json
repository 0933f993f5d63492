{
  "top": "ulsc",
  "files": [
    "rtl/ulsc_sram_256x64.sv",
    "rtl/ulsc_sram_256x32.sv",
    "rtl/ulsc_clock_gate.sv",
    "rtl/ulsc_reset_sync.sv",
    "rtl/ulsc_est_rx.sv",
    "rtl/ulsc_combiner.sv",
    "rtl/ulsc_profile_slice.sv",
    "rtl/ulsc_profile.sv",
    "rtl/ulsc_peak.sv",
    "rtl/ulsc_first_path.sv",
    "rtl/ulsc_loop.sv",
    "rtl/ulsc_cmd_tx.sv",
    "rtl/ulsc_oam.sv",
    "rtl/ulsc_axil.sv",
    "rtl/ulsc.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "core_clk", "period_ns": 6.666, "target_ns": 6.666},
    {"port": "axil_clk", "period_ns": 13.332, "target_ns": 13.332}
  ],
  "reset": {"port": "core_rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "axil_rst_n", "active": "low", "sync": false}],
  "bench": {
    "top": "ulsc_tb",
    "files": ["tb/ulsc_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=malformed",
      "+test=stall",
      "+test=oam_inflight",
      "+test=first_path",
      "+test=reset_core",
      "+test=reset_axil",
      "+test=reset_both",
      "+test=reset_phases",
      "+test=random"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/ulsc_model.py",
  "macros": ["RM_IHPSG13_1P_256x64_c2_bm_bist", "RM_IHPSG13_1P_256x32_c2_bm_bist"],
  "platform": "ihp-sg13g2",
  "flow": {"config": "flow/settings.mk", "sdc": ["constraints/ulsc_150_func.sdc"]},
  "goal": {"figure": "cells", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
