{
  "top": "rtr_tile_f256",
  "files": [
    "build/flow/f256/src/rtl/rtr_pkg.sv",
    "build/flow/f256/src/rtl/rtr_clock_gate.sv",
    "build/flow/f256/src/rtl/rtr_prefix_or.sv",
    "build/flow/f256/src/rtl/rtr_first_set.sv",
    "build/flow/f256/src/rtl/rtr_round_robin.sv",
    "build/flow/f256/src/rtl/rtr_sram_hdr.sv",
    "build/flow/f256/src/rtl/rtr_sram_attr.sv",
    "build/flow/f256/src/rtl/rtr_regfile.sv",
    "build/flow/f256/src/rtl/rtr_enqueue.sv",
    "build/flow/f256/src/rtl/rtr_pick.sv",
    "build/flow/f256/src/rtl/rtr_dequeue.sv",
    "build/flow/f256/src/rtl/rtr_tile.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.176,
      "target_ns": 1.176
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "rtr_tile_tb",
    "files": [
      "build/flow/f256/src/tb/rtr_ref_pkg.sv",
      "build/flow/f256/src/tb/rtr_tile_tb.sv"
    ],
    "inc": [
      "build/flow/f256/src/tb"
    ],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=b2b",
      "+test=stream",
      "+test=bank_fill",
      "+test=slot_reuse",
      "+test=stop_go",
      "+test=np_pass",
      "+test=rid_hash",
      "+test=credits",
      "+test=reset",
      "+test=tail_pairs"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "build/flow/f256/src/tb/rtr_ref_pkg.sv",
  "macros": [
    "fakeram_256x128",
    "fakeram_256x64",
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/rtr_tile_f256/config.mk",
    "sdc": [
      "constraints/rtr_tile.func.sdc"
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
