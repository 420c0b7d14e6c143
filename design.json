{
  "top": "vlrb_top",
  "files": [
    "rtl/models/fakeram7_64x256.sv",
    "rtl/models/fakeram7_64x21.sv",
    "rtl/vlrb_sync.sv",
    "rtl/vlrb_reset_sync.sv",
    "rtl/vlrb_clock_gate.sv",
    "rtl/vlrb_sram_64x256.sv",
    "rtl/vlrb_sram_64x21.sv",
    "rtl/skid_queue.sv",
    "rtl/link_rx.sv",
    "rtl/xbar.sv",
    "rtl/slot_ctrl.sv",
    "rtl/release_ctrl.sv",
    "rtl/apb_regs.sv",
    "rtl/fill_arb.sv",
    "rtl/rgs.sv",
    "rtl/rel_read.sv",
    "rtl/vlrb_part.sv",
    "rtl/vlrb_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.676,
      "target_ns": 0.676
    },
    {
      "port": "pclk",
      "period_ns": 5.0,
      "target_ns": 5.0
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
    "top": "vlrb_tb",
    "files": [
      "tb/vlrb_beat.sv",
      "tb/vlrb_load.sv",
      "tb/vlrb_link_partner.sv",
      "tb/vlrb_model.sv",
      "tb/vlrb_tb.sv"
    ],
    "inc": [],
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=random",
      "+test=lengths",
      "+test=credits",
      "+test=conflicts",
      "+test=illegal",
      "+test=apb",
      "+test=core_reset",
      "+test=apb_reset",
      "+test=mixed"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "tb/vlrb_model.sv",
  "macros": [
    "vlrb_part",
    "fakeram7_64x256",
    "fakeram7_64x21"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/vlrb_top/setup.tcl",
    "sdc": [
      "constraints/vlrb_top.func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
