{
  "top": "rxeq_tile",
  "files": [
    "rtl/rxeq_pkg.sv",
    "rtl/rxeq_clock_gate.sv",
    "rtl/rxeq_prefix_adder.sv",
    "rtl/rxeq_carry_save.sv",
    "rtl/rxeq_odd_multiples.sv",
    "rtl/rxeq_booth_recoder.sv",
    "rtl/rxeq_ffe_output.sv",
    "rtl/rxeq_slicer_lane.sv",
    "rtl/rxeq_threshold_count.sv",
    "rtl/rxeq_resolver.sv",
    "rtl/rxeq_pair_coder.sv",
    "rtl/rxeq_level_decode.sv",
    "rtl/rxeq_symbol_error.sv",
    "rtl/rxeq_mm_term.sv",
    "rtl/rxeq_tile.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.853333,
      "target_ns": 0.853333
    }
  ],
  "reset": null,
  "bench": {
    "top": "rxeq_tile_tb",
    "files": [
      "tb/rxeq_tile_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=tile_pam8",
      "+test=tile_pam6",
      "+test=tile_mixed",
      "+test=tile_extremes"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/rxeq_model.py",
  "macros": [],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/rxeq_tile.func.sdc"
    ]
  },
  "goal": {
    "figure": "all_levels_cells",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}