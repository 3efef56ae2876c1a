{
  "top": "prach_correlator",
  "files": [
    "rtl/prach_pkg.sv",
    "rtl/prach_tables_pkg.sv",
    "rtl/prach_clock_gate.sv",
    "rtl/prach_rf_128x64.sv",
    "rtl/prach_sram_256x128.sv",
    "rtl/prach_corr_register.sv",
    "rtl/prach_corr_scale.sv",
    "rtl/prach_corr_map.sv",
    "rtl/prach_corr_accum.sv",
    "rtl/prach_corr_params.sv",
    "rtl/prach_corr_occasion.sv",
    "rtl/prach_corr_schedule.sv",
    "rtl/prach_root_gen.sv",
    "rtl/prach_butterfly.sv",
    "rtl/prach_idft.sv",
    "rtl/prach_threshold.sv",
    "rtl/prach_window.sv",
    "rtl/prach_hit_fifo.sv",
    "rtl/prach_detect.sv",
    "rtl/prach_correlator.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.888,
      "target_ns": 0.888
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "prach_tb",
    "files": [
      "rtl/prach_rf_64x64.sv",
      "rtl/prach_slice_tone.sv",
      "rtl/prach_slice_weights.sv",
      "rtl/prach_lane.sv",
      "rtl/prach_slice_sum.sv",
      "rtl/prach_slice_chain.sv",
      "rtl/prach_slice.sv",
      "rtl/prach_reset_sync.sv",
      "rtl/prach_top_reset_stage.sv",
      "rtl/prach_top_cfg_stage.sv",
      "rtl/prach_cfg_decoder.sv",
      "rtl/prach_counters.sv",
      "rtl/prach_merge.sv",
      "rtl/prach_report_fifo.sv",
      "rtl/prach_top.sv",
      "tb/macros/fakeregfile_64x64.v",
      "tb/macros/fakeregfile_128x64.v",
      "tb/prach_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 16,
    "instance": "dut.u_correlator",
    "plusargs": [
      "+test=workload +bus=hold",
      "+test=ready_low +ready=random +seed=7",
      "+test=config_swap",
      "+test=errors",
      "+test=ncs_refused",
      "+test=chain",
      "+test=overrun",
      "+test=reset_mid",
      "+test=reset_min",
      "+test=scale_edges",
      "+test=early_close",
      "+test=waiting"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/prach_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "constraints/prach_correlator.func.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
