{
  "top": "agave_lane",
  "files": [
    "build/eco1/root/rtl/common/agave_async_fifo.sv",
    "build/eco1/root/rtl/common/agave_clock_gate.sv",
    "build/eco1/root/rtl/common/agave_clock_mux.sv",
    "build/eco1/root/rtl/common/agave_reset_sync.sv",
    "build/eco1/root/rtl/common/agave_ring_node.sv",
    "build/eco1/root/rtl/common/agave_sram_256x32.sv",
    "build/eco1/root/rtl/common/agave_sync.sv",
    "build/eco1/root/rtl/lane/agave_coefficient_bank.sv",
    "build/eco1/root/rtl/lane/agave_complex_multiplier.sv",
    "build/eco1/root/rtl/lane/agave_detector.sv",
    "build/eco1/root/rtl/lane/agave_engine.sv",
    "build/eco1/root/rtl/lane/agave_lane.sv",
    "build/eco1/root/rtl/lane/agave_lane_registers.sv",
    "build/eco1/root/rtl/lane/agave_output_stage.sv",
    "build/eco1/root/rtl/lane/agave_reconvergence.sv",
    "build/eco1/root/rtl/lane/agave_reference_delay.sv",
    "build/eco1/root/rtl/lane/agave_residual_monitor.sv",
    "build/eco1/root/rtl/lane/agave_step_schedule.sv",
    "build/eco1/root/rtl/lane/agave_tap_line.sv"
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
      "build/eco1/root/rtl/top/agave_output_bank.sv",
      "build/eco1/root/rtl/top/agave_reference_channel.sv",
      "build/eco1/root/rtl/top/agave_reset_distribution.sv",
      "build/eco1/root/rtl/top/agave_symbol_timer.sv",
      "build/eco1/root/rtl/top/agave_top.sv",
      "build/eco1/root/rtl/top/agave_top_registers.sv",
      "build/eco1/root/tb/agave_top_tb.sv"
    ],
    "inc": [
      "build/eco1/root/tb"
    ],
    "data": [
      "build/eco1/root/tests/cases"
    ],
    "seconds": 40,
    "instance": "dut.u_lane_0",
    "plusargs": [
      "+test=workload +cases=build/eco1/root/tests/cases",
      "+test=capacity +cases=build/eco1/root/tests/cases",
      "+test=restore +cases=build/eco1/root/tests/cases",
      "+test=rescale +cases=build/eco1/root/tests/cases",
      "+test=saturation +cases=build/eco1/root/tests/cases",
      "+test=ring +cases=build/eco1/root/tests/cases",
      "+test=symbol +cases=build/eco1/root/tests/cases",
      "+test=reset_alone +cases=build/eco1/root/tests/cases",
      "+test=reset_sweep +seed=3 +verilator+rand+reset+2 +cases=build/eco1/root/tests/cases",
      "+test=overflow +cases=build/eco1/root/tests/cases",
      "+test=release +cases=build/eco1/root/tests/cases",
      "+test=phases +cases=build/eco1/root/tests/cases"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "build/eco1/root/model/agave_model.py",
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
