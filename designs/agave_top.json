{
  "top": "agave_top",
  "files": [
    "rtl/common/agave_async_fifo.sv",
    "rtl/common/agave_clock_gate.sv",
    "rtl/common/agave_clock_mux.sv",
    "rtl/common/agave_reset_sync.sv",
    "rtl/common/agave_ring_node.sv",
    "rtl/common/agave_sram_256x32.sv",
    "rtl/common/agave_sync.sv",
    "rtl/lane/agave_coefficient_bank.sv",
    "rtl/lane/agave_complex_multiplier.sv",
    "rtl/lane/agave_detector.sv",
    "rtl/lane/agave_engine.sv",
    "rtl/lane/agave_lane.sv",
    "rtl/lane/agave_lane_registers.sv",
    "rtl/lane/agave_output_stage.sv",
    "rtl/lane/agave_reconvergence.sv",
    "rtl/lane/agave_reference_delay.sv",
    "rtl/lane/agave_residual_monitor.sv",
    "rtl/lane/agave_step_schedule.sv",
    "rtl/lane/agave_tap_line.sv",
    "rtl/top/agave_output_bank.sv",
    "rtl/top/agave_reference_channel.sv",
    "rtl/top/agave_reset_distribution.sv",
    "rtl/top/agave_symbol_timer.sv",
    "rtl/top/agave_top.sv",
    "rtl/top/agave_top_registers.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.888,
      "target_ns": 0.888
    },
    {
      "port": "rx_clk_0",
      "period_ns": 8.138,
      "target_ns": 8.138
    },
    {
      "port": "rx_clk_1",
      "period_ns": 8.138,
      "target_ns": 8.138
    },
    {
      "port": "rx_clk_2",
      "period_ns": 8.138,
      "target_ns": 8.138
    },
    {
      "port": "rx_clk_3",
      "period_ns": 8.138,
      "target_ns": 8.138
    },
    {
      "port": "rx_clk_4",
      "period_ns": 8.138,
      "target_ns": 8.138
    },
    {
      "port": "rx_clk_5",
      "period_ns": 8.138,
      "target_ns": 8.138
    },
    {
      "port": "rx_clk_6",
      "period_ns": 8.138,
      "target_ns": 8.138
    },
    {
      "port": "rx_clk_7",
      "period_ns": 8.138,
      "target_ns": 8.138
    },
    {
      "port": "ref_clk",
      "period_ns": 8.138,
      "target_ns": 8.138
    },
    {
      "port": "ring_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    },
    {
      "port": "scan_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rx_rst_n_0",
      "active": "low",
      "sync": false
    },
    {
      "port": "rx_rst_n_1",
      "active": "low",
      "sync": false
    },
    {
      "port": "rx_rst_n_2",
      "active": "low",
      "sync": false
    },
    {
      "port": "rx_rst_n_3",
      "active": "low",
      "sync": false
    },
    {
      "port": "rx_rst_n_4",
      "active": "low",
      "sync": false
    },
    {
      "port": "rx_rst_n_5",
      "active": "low",
      "sync": false
    },
    {
      "port": "rx_rst_n_6",
      "active": "low",
      "sync": false
    },
    {
      "port": "rx_rst_n_7",
      "active": "low",
      "sync": false
    },
    {
      "port": "ref_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "agave_top_tb",
    "files": [
      "tb/agave_top_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=capacity",
      "+test=restore",
      "+test=rescale",
      "+test=saturation",
      "+test=ring",
      "+test=symbol",
      "+test=reset_alone",
      "+test=reset_sweep +seed=3 +verilator+rand+reset+2",
      "+test=overflow",
      "+test=release",
      "+test=phases"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/agave_model.py",
  "macros": [
    "fakeram7_256x32",
    "agave_lane"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/agave_top/setup.tcl",
    "sdc": [
      "constraints/agave_top_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_max_sample_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
