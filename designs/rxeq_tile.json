{
  "top": "rxeq_tile",
  "files": [
    "rtl/rxeq_pkg.sv"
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
      "+test=tile_pam8"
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