{
  "top": "mce_top",
  "files": [
    "build/reset/src/rtl/mce_pkg.sv",
    "build/reset/src/rtl/mce_clock_gate.sv",
    "build/reset/src/rtl/mce_sram_2p.sv",
    "build/reset/src/rtl/mce_corr.sv",
    "build/reset/src/rtl/mce_cordic.sv",
    "build/reset/src/rtl/mce_sincos.sv",
    "build/reset/src/rtl/mce_kernel_buffer.sv",
    "build/reset/src/rtl/mce_rotator.sv",
    "build/reset/src/rtl/mce_accumulator.sv",
    "build/reset/src/rtl/mce_slice.sv",
    "build/reset/src/rtl/mce_sync.sv",
    "build/reset/src/rtl/mce_reset_sync.sv",
    "build/reset/src/rtl/mce_clock_mux.sv",
    "build/reset/src/rtl/mce_clock_divider.sv",
    "build/reset/src/rtl/mce_distributor.sv",
    "build/reset/src/rtl/mce_sequencer.sv",
    "build/reset/src/rtl/mce_collector.sv",
    "build/reset/src/rtl/mce_regfile.sv",
    "build/reset/src/rtl/mce_mbist.sv",
    "build/reset/src/rtl/mce_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 8.68,
      "target_ns": 8.68
    },
    {
      "port": "scan_clk",
      "period_ns": 50.0,
      "target_ns": 50.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "axi_aresetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "mce_tb",
    "files": [
      "build/reset/src/tb/models/RM_IHPSG13_2P_512x32_c2_bm_bist.sv",
      "build/reset/src/tb/mce_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/reset/src/tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=gaps",
      "+test=framing",
      "+test=extreme",
      "+test=mbist",
      "+test=mbist_fault +sram_fault=7",
      "+test=mbist_fault +sram_fault_mask=f7f",
      "+test=reset_core",
      "+test=reset_axi",
      "+test=reset_both",
      "+test=axi",
      "+test=test_mode"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/spec.rst",
  "model": "build/reset/src/model/mce_model.py",
  "macros": [
    "RM_IHPSG13_2P_512x32_c2_bm_bist",
    "mce_slice"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/mce_top/config.mk",
    "sdc": [
      "constraints/mce_top/func.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "Evaluating Sinusoidal Functions by a Low Complexity Cubic Spline Interpolator with Error Optimization (Mitra and Dhillon)"
    ]
  }
}
