{
  "top": "rtr_top",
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
    "rtl/rtr_tile.sv",
    "rtl/rtr_reg_field.sv",
    "rtl/rtr_counters.sv",
    "rtl/rtr_order_buffer.sv",
    "rtl/rtr_hdr_in.sv",
    "rtl/rtr_classify.sv",
    "rtl/rtr_dispatch.sv",
    "rtl/rtr_ur_queue.sv",
    "rtl/rtr_credit.sv",
    "rtl/rtr_merge.sv",
    "rtl/rtr_fc_dist.sv",
    "rtl/rtr_regs.sv",
    "rtl/rtr_top.sv"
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
      "tb/rtr_ref_pkg.sv",
      "tb/rtr_tb.sv"
    ],
    "inc": [],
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
      "+test=ur_axi",
      "+test=stop_go"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "tb/rtr_ref_pkg.sv",
  "macros": [
    "rtr_tile",
    "fakeram_256x128",
    "fakeram_256x64",
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/rtr_top/config.mk",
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