{
  "top": "rtr_tile",
  "files": [
    "rtl/rtr_pkg.sv",
    "rtl/rtr_clock_gate.sv",
    "rtl/rtr_prefix_or.sv",
    "rtl/rtr_first_set.sv",
    "rtl/rtr_round_robin.sv",
    "rtl/rtr_sram_hdr.sv",
    "rtl/rtr_sram_attr.sv",
    "rtl/rtr_regfile.sv",
    "rtl/rtr_enqueue.sv",
    "rtl/rtr_pick.sv",
    "rtl/rtr_dequeue.sv",
    "rtl/rtr_tile.sv"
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
      "tb/rtr_ref_pkg.sv",
      "tb/rtr_tile_tb.sv"
    ],
    "inc": [],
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
      "+test=reset"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "tb/rtr_ref_pkg.sv",
  "macros": [
    "fakeram_256x128",
    "fakeram_256x64",
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/rtr_tile/config.mk",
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