{
  "top": "rib_blanker",
  "files": [
    "build/src/rtl/rib_sync2.sv",
    "build/src/rtl/rib_reset_sync.sv",
    "build/src/rtl/rib_clock_gate.sv",
    "build/src/rtl/rib_ram_256x64.sv",
    "build/src/rtl/rib_regfile_64x64.sv",
    "build/src/rtl/rib_ctl_capture.sv",
    "build/src/rtl/rib_rx_fifo.sv",
    "build/src/rtl/rib_frame_align.sv",
    "build/src/rtl/rib_power.sv",
    "build/src/rtl/rib_detector.sv",
    "build/src/rtl/rib_mask.sv",
    "build/src/rtl/rib_delay_line.sv",
    "build/src/rtl/rib_output.sv",
    "build/src/rtl/rib_blanker.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.941,
      "target_ns": 0.941
    },
    {
      "port": "rx_clk",
      "period_ns": 2.0345,
      "target_ns": 2.0345
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "rx_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "sunny_rib_tb",
    "files": [
      "build/src/rtl/rib_ram_256x128.sv",
      "build/src/rtl/rib_collector.sv",
      "build/src/rtl/rib_divider.sv",
      "build/src/rtl/rib_factor_store.sv",
      "build/src/rtl/rib_factor_unit.sv",
      "build/src/rtl/rib_llr_scaler.sv",
      "build/src/rtl/rib_reg_block.sv",
      "build/src/rtl/sunny_rib.sv",
      "tb/sunny_rib_tb_clock.sv",
      "tb/sunny_rib_tb_link.sv",
      "tb/sunny_rib_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "instance": "dut.u_blanker0",
    "plusargs": [
      "+case=workload",
      "+case=saturation,first_instants",
      "+case=pulses,prefix_zero",
      "+case=floor,settle_raise,lead_reset_aligned",
      "+case=links,prefix_lag",
      "+case=reset_core,restart_core,early_tlast",
      "+case=reset_rx,restart_rx,lead_reset",
      "+case=reset_cfg,thresholds,no_lead_close",
      "+case=reset_all,restart_both +verilator+rand+reset+2 +verilator+seed+7",
      "+case=backpressure,tag_reuse",
      "+case=cfg,rewrites",
      "+case=reset_marker,uplink"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/rib_model.py",
  "macros": [
    "fakeram_256x64",
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/settings_rib_blanker.tcl",
    "sdc": [
      "constraints/rib_blanker.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_samples_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
