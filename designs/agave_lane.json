{
  "top": "agave_lane",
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
    "rtl/lane/agave_tap_line.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.888,
      "target_ns": 0.888
    },
    {
      "port": "rx_clk",
      "period_ns": 8.138,
      "target_ns": 8.138
    },
    {
      "port": "ring_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "core_reset_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "rx_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "ring_reset_n",
      "active": "low",
      "sync": true
    },
    {
      "port": "ring_core_reset_n",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "agave_top_tb",
    "files": [
      "rtl/top/agave_output_bank.sv",
      "rtl/top/agave_reference_channel.sv",
      "rtl/top/agave_reset_distribution.sv",
      "rtl/top/agave_symbol_timer.sv",
      "rtl/top/agave_top.sv",
      "rtl/top/agave_top_registers.sv",
      "tb/agave_top_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "instance": "dut.u_lane_0",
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
    "fakeram7_256x32"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/agave_lane/setup.tcl",
    "sdc": [
      "constraints/agave_lane_func.sdc"
    ]
  },
  "goal": {
    "figure": "cell_area_um2",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
