{
  "top": "nassa_dsl",
  "files": [
    "rtl/lib/lib_clock_gate.sv",
    "rtl/lib/lib_reset_sync.sv",
    "rtl/lib/lib_sync2.sv",
    "rtl/tile/nassa_tile.sv",
    "rtl/tile/tile_accumulators.sv",
    "rtl/tile/tile_booth_recoder.sv",
    "rtl/tile/tile_csa_tree.sv",
    "rtl/tile/tile_input.sv",
    "rtl/tile/tile_lane.sv",
    "rtl/tile/tile_operands.sv",
    "rtl/tile/tile_output.sv",
    "rtl/tile/tile_renormalizer.sv",
    "rtl/tile/tile_sequencer.sv",
    "rtl/tile/tile_unpack.sv",
    "rtl/top/dsl_ahb_regs.sv",
    "rtl/top/dsl_cdc.sv",
    "rtl/top/dsl_command.sv",
    "rtl/top/dsl_config.sv",
    "rtl/top/dsl_counter.sv",
    "rtl/top/dsl_credits.sv",
    "rtl/top/dsl_reset.sv",
    "rtl/top/dsl_sequencer.sv",
    "rtl/top/dsl_tile_link.sv",
    "rtl/top/nassa_dsl.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.889,
      "target_ns": 0.889
    },
    {
      "port": "fabric_clk",
      "period_ns": 2.0,
      "target_ns": 2.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "fabric_rst_n",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "top_tb",
    "files": [
      "build/bench/top_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 20,
    "plusargs": [
      "+test=workload",
      "+test=extreme",
      "+test=walk",
      "+test=ahb",
      "+test=fabric_reset",
      "+test=compute_reset",
      "+test=both_resets +seed=3",
      "+test=config_race +seed=1",
      "+test=config_race +seed=2",
      "+test=backpressure +seed=1",
      "+test=sat",
      "+test=sat_resets"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/nassa_model.py",
  "macros": [
    "nassa_tile"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/nassa_dsl/config.mk",
    "sdc": [
      "constraints/nassa_dsl_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_sites_per_us",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
