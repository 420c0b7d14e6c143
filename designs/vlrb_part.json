{
  "top": "vlrb_part",
  "files": [
    "rtl/models/fakeram7_64x256.sv",
    "rtl/vlrb_clock_gate.sv",
    "rtl/vlrb_sram_64x256.sv",
    "rtl/fill_arb.sv",
    "rtl/rgs.sv",
    "rtl/rel_read.sv",
    "rtl/vlrb_part.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.676,
      "target_ns": 0.676
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "vlrb_tb",
    "files": [
      "rtl/models/fakeram7_64x21.sv",
      "rtl/vlrb_sync.sv",
      "rtl/vlrb_reset_sync.sv",
      "rtl/vlrb_sram_64x21.sv",
      "rtl/skid_queue.sv",
      "rtl/link_rx.sv",
      "rtl/xbar.sv",
      "rtl/slot_ctrl.sv",
      "rtl/release_ctrl.sv",
      "rtl/apb_regs.sv",
      "rtl/vlrb_top.sv",
      "tb/vlrb_beat.sv",
      "tb/vlrb_load.sv",
      "tb/vlrb_link_partner.sv",
      "tb/vlrb_model.sv",
      "tb/vlrb_tb.sv"
    ],
    "inc": [],
    "timescale": "1ns/1ps",
    "instance": "dut.u_part0",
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
    "fakeram7_64x256"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/vlrb_part/setup.tcl",
    "sdc": [
      "constraints/vlrb_part.func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
