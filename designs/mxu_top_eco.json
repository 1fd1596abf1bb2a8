{
  "top": "mxu_top",
  "files": [
    "build/eco/src/rtl/mxu_release_pkg.sv",
    "build/eco/src/rtl/mxu_clock_gate.sv",
    "build/eco/src/rtl/mxu_sync.sv",
    "build/eco/src/rtl/mxu_reset_sync.sv",
    "build/eco/src/rtl/mxu_sram_256x128.sv",
    "build/eco/src/rtl/mxu_sram_256x32.sv",
    "build/eco/src/rtl/mxu_fill.sv",
    "build/eco/src/rtl/mxu_revision_bit.sv",
    "build/eco/src/rtl/mxu_regs.sv",
    "build/eco/src/rtl/mxu_reg_bridge.sv",
    "build/eco/src/rtl/mxu_cmd.sv",
    "build/eco/src/rtl/mxu_load.sv",
    "build/eco/src/rtl/mxu_seq.sv",
    "build/eco/src/rtl/mxu_feed.sv",
    "build/eco/src/rtl/mxu_drain.sv",
    "build/eco/src/rtl/mxu_column.sv",
    "build/eco/src/rtl/mxu_tile_row.sv",
    "build/eco/src/rtl/mxu_tile.sv",
    "build/eco/src/rtl/mxu_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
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
      "build/eco/src/tb/mxu_tb.sv"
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
      "+test=registers",
      "+test=reset_compute",
      "+test=reset_register",
      "+test=reset_both",
      "+test=random +seed=1",
      "+test=random_reset +seed=2"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "build/eco/src/model/mxu_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeram7_256x32",
    "mxu_tile"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/top/top.mk",
    "sdc": [
      "constraints/mxu_top_func.sdc"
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
