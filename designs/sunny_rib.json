{
  "top": "sunny_rib",
  "files": [
    "rtl/rib_sync2.sv",
    "rtl/rib_reset_sync.sv",
    "rtl/rib_clock_gate.sv",
    "rtl/rib_ram_256x64.sv",
    "rtl/rib_regfile_64x64.sv",
    "rtl/rib_ctl_capture.sv",
    "rtl/rib_rx_fifo.sv",
    "rtl/rib_frame_align.sv",
    "rtl/rib_power.sv",
    "rtl/rib_detector.sv",
    "rtl/rib_mask.sv",
    "rtl/rib_delay_line.sv",
    "rtl/rib_output.sv",
    "rtl/rib_blanker.sv",
    "rtl/rib_ram_256x128.sv",
    "rtl/rib_collector.sv",
    "rtl/rib_divider.sv",
    "rtl/rib_factor_store.sv",
    "rtl/rib_factor_unit.sv",
    "rtl/rib_llr_scaler.sv",
    "rtl/rib_reg_block.sv",
    "rtl/sunny_rib.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.941,
      "target_ns": 0.941
    },
    {
      "port": "rx_clk0",
      "period_ns": 2.0345,
      "target_ns": 2.0345
    },
    {
      "port": "rx_clk1",
      "period_ns": 2.0345,
      "target_ns": 2.0345
    },
    {
      "port": "rx_clk2",
      "period_ns": 2.0345,
      "target_ns": 2.0345
    },
    {
      "port": "rx_clk3",
      "period_ns": 2.0345,
      "target_ns": 2.0345
    },
    {
      "port": "cfg_clk",
      "period_ns": 10,
      "target_ns": 10
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rx_rst_n0",
      "active": "low",
      "sync": false
    },
    {
      "port": "rx_rst_n1",
      "active": "low",
      "sync": false
    },
    {
      "port": "rx_rst_n2",
      "active": "low",
      "sync": false
    },
    {
      "port": "rx_rst_n3",
      "active": "low",
      "sync": false
    },
    {
      "port": "cfg_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "sunny_rib_tb",
    "files": [
      "tb/sunny_rib_tb_clock.sv",
      "tb/sunny_rib_tb_link.sv",
      "tb/sunny_rib_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "plusargs": [
      "+case=workload",
      "+case=saturation",
      "+case=pulses",
      "+case=floor,settle_raise",
      "+case=links,prefix_lag",
      "+case=reset_core,restart_core",
      "+case=reset_rx,restart_rx",
      "+case=reset_cfg,thresholds",
      "+case=reset_all,restart_both +verilator+rand+reset+2 +verilator+seed+7",
      "+case=backpressure,tag_reuse",
      "+case=cfg,rewrites",
      "+case=reset_marker,uplink"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/rib_model.py",
  "macros": [
    "rib_blanker",
    "fakeram_256x64",
    "fakeregfile_64x64",
    "fakeram_256x128"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/settings_sunny_rib.tcl",
    "sdc": [
      "constraints/sunny_rib.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_llr_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
