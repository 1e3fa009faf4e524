{
  "top": "rxeq_top",
  "files": [
    "rtl/rxeq_pkg.sv",
    "rtl/rxeq_clock_gate.sv",
    "rtl/rxeq_prefix_adder.sv",
    "rtl/rxeq_carry_save.sv",
    "rtl/rxeq_sum_tree.sv",
    "rtl/rxeq_saturating_add.sv",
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
    "rtl/rxeq_tile.sv",
    "rtl/rxeq_sync.sv",
    "rtl/rxeq_reset_sync.sv",
    "rtl/rxeq_core_reset.sv",
    "rtl/rxeq_window.sv",
    "rtl/rxeq_prefix.sv",
    "rtl/rxeq_dec_pack.sv",
    "rtl/rxeq_ted.sv",
    "rtl/rxeq_lms.sv",
    "rtl/rxeq_broadcast.sv",
    "rtl/rxeq_control.sv",
    "rtl/rxeq_apb.sv",
    "rtl/rxeq_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.853333,
      "target_ns": 0.853333
    },
    {
      "port": "pclk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "presetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "rxeq_top_tb",
    "files": [
      "tb/rxeq_top_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload_pam8",
      "+test=workload_pam6",
      "+test=lms_pam8",
      "+test=lms_pam6",
      "+test=gaps",
      "+test=mode_change",
      "+test=core_reset",
      "+test=apb_reset",
      "+test=extremes",
      "+test=apply_inflight",
      "+test=registers",
      "+test=reset_directed +verilator+rand+reset+2 +verilator+seed+11"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/rxeq_model.py",
  "macros": [
    "rxeq_tile"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/rxeq_top.func.sdc"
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