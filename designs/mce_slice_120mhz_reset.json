{
  "top": "mce_slice",
  "files": [
    "build/eco1_reset/src/rtl/mce_pkg.sv",
    "build/eco1_reset/src/rtl/mce_clock_gate.sv",
    "build/eco1_reset/src/rtl/mce_sram_2p.sv",
    "build/eco1_reset/src/rtl/mce_corr.sv",
    "build/eco1_reset/src/rtl/mce_cordic.sv",
    "build/eco1_reset/src/rtl/mce_sincos.sv",
    "build/eco1_reset/src/rtl/mce_kernel_buffer.sv",
    "build/eco1_reset/src/rtl/mce_rotator.sv",
    "build/eco1_reset/src/rtl/mce_accumulator.sv",
    "build/eco1_reset/src/rtl/mce_slice.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 8.333,
      "target_ns": 8.333
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "mce_tb",
    "files": [
      "build/eco1_reset/src/rtl/mce_sync.sv",
      "build/eco1_reset/src/rtl/mce_reset_sync.sv",
      "build/eco1_reset/src/rtl/mce_clock_mux.sv",
      "build/eco1_reset/src/rtl/mce_clock_divider.sv",
      "build/eco1_reset/src/rtl/mce_distributor.sv",
      "build/eco1_reset/src/rtl/mce_sequencer.sv",
      "build/eco1_reset/src/rtl/mce_collector.sv",
      "build/eco1_reset/src/rtl/mce_regfile.sv",
      "build/eco1_reset/src/rtl/mce_mbist.sv",
      "build/eco1_reset/src/rtl/mce_top.sv",
      "build/eco1_reset/src/tb/models/RM_IHPSG13_2P_512x32_c2_bm_bist.sv",
      "build/eco1_reset/src/tb/mce_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/eco1_reset/src/tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload +period_ns=8.333",
      "+test=gaps +period_ns=8.333",
      "+test=framing +period_ns=8.333",
      "+test=extreme +period_ns=8.333",
      "+test=mbist +period_ns=8.333",
      "+test=mbist_fault +sram_fault=7 +period_ns=8.333",
      "+test=mbist_fault +sram_fault_mask=f7f +period_ns=8.333",
      "+test=reset_core +period_ns=8.333",
      "+test=reset_axi +period_ns=8.333",
      "+test=reset_both +period_ns=8.333",
      "+test=axi +period_ns=8.333",
      "+test=test_mode +period_ns=8.333"
    ],
    "instance": "dut.u_slice0",
    "timescale": "1ns/1ps"
  },
  "spec": "doc/spec.rst",
  "model": "build/eco1_reset/src/model/mce_model.py",
  "macros": [
    "RM_IHPSG13_2P_512x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/mce_slice/config.mk",
    "sdc": [
      "constraints/mce_slice/func.sdc"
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
