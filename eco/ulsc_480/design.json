{
  "top": "ulsc",
  "files": [
    "build/ulsc_480/src/rtl/ulsc_sram_512x64.sv",
    "build/ulsc_480/src/rtl/ulsc_sram_512x32.sv",
    "build/ulsc_480/src/rtl/ulsc_clock_gate.sv",
    "build/ulsc_480/src/rtl/ulsc_reset_sync.sv",
    "build/ulsc_480/src/rtl/ulsc_est_rx.sv",
    "build/ulsc_480/src/rtl/ulsc_combiner.sv",
    "build/ulsc_480/src/rtl/ulsc_profile_slice.sv",
    "build/ulsc_480/src/rtl/ulsc_profile.sv",
    "build/ulsc_480/src/rtl/ulsc_peak.sv",
    "build/ulsc_480/src/rtl/ulsc_first_path.sv",
    "build/ulsc_480/src/rtl/ulsc_loop.sv",
    "build/ulsc_480/src/rtl/ulsc_cmd_tx.sv",
    "build/ulsc_480/src/rtl/ulsc_oam.sv",
    "build/ulsc_480/src/rtl/ulsc_axil.sv",
    "build/ulsc_480/src/rtl/ulsc.sv",
    "build/ulsc_480/src/tb/ulsc_480_bind.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 7.518,
      "target_ns": 7.518
    },
    {
      "port": "axil_clk",
      "period_ns": 15.036,
      "target_ns": 15.036
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "axil_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "ulsc_tb",
    "files": [
      "build/ulsc_480/src/tb/ulsc_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/ulsc_480"
    ],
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
      "+test=random",
      "+test=edges",
      "+test=pause"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "build/ulsc_480/src/model/ulsc_model.py",
  "macros": [
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "RM_IHPSG13_1P_512x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/ulsc_480/settings.mk",
    "sdc": [
      "constraints/ulsc_480_func.sdc"
    ]
  },
  "goal": {
    "figure": "cells",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
