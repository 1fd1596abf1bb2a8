{
  "top": "mxu_top",
  "files": [
    "rtl/mxu_release_pkg.sv",
    "rtl/mxu_clock_gate.sv",
    "rtl/mxu_sync.sv",
    "rtl/mxu_reset_sync.sv",
    "rtl/mxu_sram_256x128.sv",
    "rtl/mxu_sram_256x32.sv",
    "rtl/mxu_fill.sv",
    "rtl/mxu_revision_bit.sv",
    "rtl/mxu_regs.sv",
    "rtl/mxu_reg_bridge.sv",
    "rtl/mxu_cmd.sv",
    "rtl/mxu_load.sv",
    "rtl/mxu_seq.sv",
    "rtl/mxu_feed.sv",
    "rtl/mxu_drain.sv",
    "rtl/mxu_multiplier.sv",
    "rtl/mxu_column.sv",
    "rtl/mxu_tile_row.sv",
    "rtl/mxu_tile.sv",
    "rtl/mxu_top.sv"
  ],
  "inc": [],
  "defines": [
    "MXU_GRADE_1G2"
  ],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.833,
      "target_ns": 0.833
    },
    {
      "port": "reg_clk",
      "period_ns": 4.0,
      "target_ns": 4.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "reg_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "mxu_tb",
    "files": [
      "tb/mxu_tb.sv"
    ],
    "inc": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=slots",
      "+test=drain_load",
      "+test=drain_stall",
      "+test=backpressure",
      "+test=commands",
      "+test=reset_compute",
      "+test=reset_register",
      "+test=reset_both",
      "+test=random +seed=1",
      "+test=random_reset +seed=2"
    ],
    "defines": [
      "MXU_GRADE_1G2"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/mxu_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeram7_256x32",
    "mxu_tile"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/grade_1g2.mk",
    "sdc": [
      "constraints/mxu_top_1g2_func.sdc"
    ]
  },
  "goal": {
    "figure": "mults_per_column_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
