{
  "top": "sfbc_decoder",
  "files": [
    "rtl/reset_sync.sv",
    "rtl/clock_gate.sv",
    "rtl/sram_512x32.sv",
    "rtl/sram_512x64.sv",
    "rtl/smoother_recursion.sv",
    "rtl/crs_generator.sv",
    "rtl/noise_estimator.sv",
    "rtl/time_interp.sv",
    "rtl/pair_combiner.sv",
    "rtl/llr_demapper.sv",
    "rtl/axil_regs.sv",
    "rtl/bist_access.sv",
    "rtl/axis_input.sv",
    "rtl/pilot_extract.sv",
    "rtl/freq_smoother.sv",
    "rtl/pair_interp.sv",
    "rtl/channel_grid.sv",
    "rtl/symbol_buffer.sv",
    "rtl/release_sequencer.sv",
    "rtl/llr_output.sv",
    "rtl/sfbc_decoder.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 8.695,
      "target_ns": 8.695
    },
    {
      "port": "axil_clk",
      "period_ns": 17.39,
      "target_ns": 17.39
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "axil_rst_n",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "sfbc_decoder_tb",
    "files": [
      "tb/sfbc_decoder_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [
      "tests/cases"
    ],
    "seconds": 5,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload +seed=1",
      "+test=backpressure +seed=1",
      "+test=settings +seed=1",
      "+test=fullscale +seed=1",
      "+test=breaks +seed=1",
      "+test=reset_core +seed=1",
      "+test=reset_core +seed=2",
      "+test=reset_axil +seed=1",
      "+test=reset_both +seed=1",
      "+test=registers +seed=1",
      "+test=bist +seed=1",
      "+test=commit_edge +seed=1"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/sfbc_model.py",
  "macros": [
    "RM_IHPSG13_1P_512x32_c2_bm_bist",
    "RM_IHPSG13_1P_512x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/sfbc_decoder_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_elements_per_kcycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
