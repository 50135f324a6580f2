{
  "top": "rtr_top_f256",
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
    "build/flow/f256/src/rtl/rtr_tile.sv",
    "build/flow/f256/src/rtl/rtr_reg_field.sv",
    "build/flow/f256/src/rtl/rtr_counters.sv",
    "build/flow/f256/src/rtl/rtr_order_buffer.sv",
    "build/flow/f256/src/rtl/rtr_hdr_in.sv",
    "build/flow/f256/src/rtl/rtr_classify.sv",
    "build/flow/f256/src/rtl/rtr_dispatch.sv",
    "build/flow/f256/src/rtl/rtr_ur_queue.sv",
    "build/flow/f256/src/rtl/rtr_credit.sv",
    "build/flow/f256/src/rtl/rtr_merge.sv",
    "build/flow/f256/src/rtl/rtr_fc_dist.sv",
    "build/flow/f256/src/rtl/rtr_regs.sv",
    "build/flow/f256/src/rtl/rtr_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.176,
      "target_ns": 1.176
    },
    {
      "port": "ctl_clk",
      "period_ns": 2.352,
      "target_ns": 2.352
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "ctl_rst_n",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "rtr_tb",
    "files": [
      "build/flow/f256/src/tb/rtr_ref_pkg.sv",
      "build/flow/f256/src/tb/rtr_tb.sv"
    ],
    "inc": [
      "build/flow/f256/src/tb"
    ],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=backlog",
      "+test=np_hold",
      "+test=one_tile",
      "+test=resets",
      "+test=caps",
      "+test=bank_fill",
      "+test=slot_reuse",
      "+test=ordering",
      "+test=ur_axi_enable",
      "+test=stop_go"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "build/flow/f256/src/tb/rtr_ref_pkg.sv",
  "macros": [
    "rtr_tile_f256",
    "fakeram_256x128",
    "fakeram_256x64",
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/rtr_top_f256/config.mk",
    "sdc": [
      "constraints/rtr_top.func.sdc"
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
