{
  "top": "gridder_tile",
  "files": [
    "rtl/common/gridder_clock_gate.sv",
    "rtl/common/gridder_reset_async_sync.sv",
    "rtl/common/gridder_reset_sync.sv",
    "rtl/common/gridder_sync.sv",
    "rtl/tile/gridder_tile.sv",
    "rtl/tile/gridder_tile_coefficients.sv",
    "rtl/tile/gridder_tile_fifo.sv",
    "rtl/tile/gridder_tile_horner.sv",
    "rtl/tile/gridder_tile_lane.sv",
    "rtl/tile/gridder_tile_sequencer.sv",
    "rtl/tile/gridder_tile_weights.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 0.889,
      "target_ns": 0.889
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "gridder_tb",
    "files": [
      "rtl/top/gridder.sv",
      "rtl/top/gridder_bank_switch.sv",
      "rtl/top/gridder_dispatcher.sv",
      "rtl/top/gridder_drain_chain.sv",
      "rtl/top/gridder_drain_queue.sv",
      "rtl/top/gridder_drain_unit.sv",
      "rtl/top/gridder_grid_sram.sv",
      "rtl/top/gridder_output_fifo.sv",
      "rtl/top/gridder_pipe.sv",
      "rtl/top/gridder_reg_core.sv",
      "rtl/top/gridder_reg_port.sv",
      "rtl/top/gridder_staging_sram.sv",
      "rtl/top/gridder_staging_writer.sv",
      "rtl/top/gridder_tap_bus.sv",
      "model/gridder_model_pkg.sv",
      "build/bench-src/tb/gridder_tb_pkg.sv",
      "build/bench-src/tb/gridder_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "instance": "dut.u_tile0",
    "plusargs": [
      "+test=workload",
      "+test=long_runs",
      "+test=small_subgrids",
      "+test=gaps",
      "+test=forwarding",
      "+test=edges",
      "+test=saturation",
      "+test=coefficients",
      "+test=drain_stall",
      "+test=reset_core +verilator+rand+reset+2 +verilator+seed+11",
      "+test=reset_reg +verilator+rand+reset+2 +verilator+seed+12",
      "+test=reset_both +verilator+rand+reset+2 +verilator+seed+13"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/gridder_model_pkg.sv",
  "macros": [],
  "platform": "asap7",
  "flow": {
    "config": "flow/tile/config.mk",
    "sdc": [
      "constraints/tile/func.sdc"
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
