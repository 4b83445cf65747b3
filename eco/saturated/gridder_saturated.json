{
  "top": "gridder",
  "files": [
    "build/saturated/src/rtl/common/gridder_clock_gate.sv",
    "build/saturated/src/rtl/common/gridder_reset_async_sync.sv",
    "build/saturated/src/rtl/common/gridder_reset_sync.sv",
    "build/saturated/src/rtl/common/gridder_sync.sv",
    "build/saturated/src/rtl/tile/gridder_tile.sv",
    "build/saturated/src/rtl/tile/gridder_tile_coefficients.sv",
    "build/saturated/src/rtl/tile/gridder_tile_fifo.sv",
    "build/saturated/src/rtl/tile/gridder_tile_horner.sv",
    "build/saturated/src/rtl/tile/gridder_tile_lane.sv",
    "build/saturated/src/rtl/tile/gridder_tile_sequencer.sv",
    "build/saturated/src/rtl/tile/gridder_tile_weights.sv",
    "build/saturated/src/rtl/top/gridder.sv",
    "build/saturated/src/rtl/top/gridder_bank_switch.sv",
    "build/saturated/src/rtl/top/gridder_dispatcher.sv",
    "build/saturated/src/rtl/top/gridder_drain_chain.sv",
    "build/saturated/src/rtl/top/gridder_drain_queue.sv",
    "build/saturated/src/rtl/top/gridder_drain_unit.sv",
    "build/saturated/src/rtl/top/gridder_grid_sram.sv",
    "build/saturated/src/rtl/top/gridder_output_fifo.sv",
    "build/saturated/src/rtl/top/gridder_pipe.sv",
    "build/saturated/src/rtl/top/gridder_reg_core.sv",
    "build/saturated/src/rtl/top/gridder_reg_port.sv",
    "build/saturated/src/rtl/top/gridder_staging_sram.sv",
    "build/saturated/src/rtl/top/gridder_staging_writer.sv",
    "build/saturated/src/rtl/top/gridder_tap_bus.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 0.889,
      "target_ns": 0.889
    },
    {
      "port": "clk_reg",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_reg_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "gridder_tb",
    "files": [
      "build/saturated/src/model/gridder_model_pkg.sv",
      "build/saturated/src/tb/gridder_tb_pkg.sv",
      "build/saturated/src/tb/gridder_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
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
  "model": "build/saturated/src/model/gridder_model_pkg.sv",
  "macros": [
    "fakeregfile_64x64",
    "fakeram_256x64",
    "gridder_tile"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/top/config.mk",
    "sdc": [
      "constraints/top/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_mvis_per_s",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
