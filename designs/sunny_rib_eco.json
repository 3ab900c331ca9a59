{
  "top": "sunny_rib",
  "files": [
    "build/eco/src/rtl/rib_sync2.sv",
    "build/eco/src/rtl/rib_reset_sync.sv",
    "build/eco/src/rtl/rib_clock_gate.sv",
    "build/eco/src/rtl/rib_ram_256x64.sv",
    "build/eco/src/rtl/rib_regfile_64x64.sv",
    "build/eco/src/rtl/rib_ctl_capture.sv",
    "build/eco/src/rtl/rib_rx_fifo.sv",
    "build/eco/src/rtl/rib_frame_align.sv",
    "build/eco/src/rtl/rib_power.sv",
    "build/eco/src/rtl/rib_detector.sv",
    "build/eco/src/rtl/rib_mask.sv",
    "build/eco/src/rtl/rib_delay_line.sv",
    "build/eco/src/rtl/rib_output.sv",
    "build/eco/src/rtl/rib_blanker.sv",
    "build/eco/src/rtl/rib_ram_256x128.sv",
    "build/eco/src/rtl/rib_collector.sv",
    "build/eco/src/rtl/rib_divider.sv",
    "build/eco/src/rtl/rib_factor_store.sv",
    "build/eco/src/rtl/rib_factor_unit.sv",
    "build/eco/src/rtl/rib_llr_scaler.sv",
    "build/eco/src/rtl/rib_reg_block.sv",
    "build/eco/src/rtl/sunny_rib.sv"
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
      "build/eco/src/tb/sunny_rib_tb_clock.sv",
      "build/eco/src/tb/sunny_rib_tb_link.sv",
      "build/eco/src/tb/sunny_rib_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/eco/src/tests/cases"
    ],
    "plusargs": [
      "+case_root=build/eco/src/tests/cases +case=workload",
      "+case_root=build/eco/src/tests/cases +case=saturation",
      "+case_root=build/eco/src/tests/cases +case=pulses",
      "+case_root=build/eco/src/tests/cases +case=floor",
      "+case_root=build/eco/src/tests/cases +case=links",
      "+case_root=build/eco/src/tests/cases +case=reset_core",
      "+case_root=build/eco/src/tests/cases +case=reset_rx",
      "+case_root=build/eco/src/tests/cases +case=reset_cfg,thresholds",
      "+case_root=build/eco/src/tests/cases +case=reset_all +verilator+rand+reset+2 +verilator+seed+7",
      "+case_root=build/eco/src/tests/cases +case=backpressure",
      "+case_root=build/eco/src/tests/cases +case=cfg,rewrites",
      "+case_root=build/eco/src/tests/cases +case=reset_marker,uplink"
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
