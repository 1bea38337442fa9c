{
  "top": "nassa_tile",
  "files": [
    "rtl/lib/lib_clock_gate.sv",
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
    "rtl/tile/tile_unpack.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.889,
      "target_ns": 0.889
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "tile_tb",
    "files": [
      "tb/tile_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 10,
    "plusargs": [
      "+test=workload",
      "+test=gaps +seed=1",
      "+test=gaps +seed=2",
      "+test=extreme",
      "+test=last_site",
      "+test=reset",
      "+test=hold"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/nassa_model.py",
  "macros": [],
  "platform": "asap7",
  "flow": {
    "config": "flow/nassa_tile/config.mk",
    "sdc": [
      "constraints/nassa_tile_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_latency_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
