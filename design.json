{
  "top": "sheathbill_pb",
  "files": [
    "rtl/pb_pkg.sv",
    "rtl/pb_clock_gate.sv",
    "rtl/pb_sync.sv",
    "rtl/pb_reset_sync.sv",
    "rtl/pb_sram_data.sv",
    "rtl/pb_sram_mask.sv",
    "rtl/pb_sram_tag.sv",
    "rtl/pb_bank_state.sv",
    "rtl/pb_bank.sv",
    "rtl/pb_ingress.sv",
    "rtl/pb_lookup.sv",
    "rtl/pb_drain.sv",
    "rtl/pb_epoch.sv",
    "rtl/pb_regs.sv",
    "rtl/pb_apb.sv",
    "rtl/sheathbill_pb.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.909,
      "target_ns": 0.909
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
    "top": "sheathbill_pb_tb",
    "files": [
      "tb/models/fakeram_256x128.sv",
      "tb/models/fakeram_256x64.sv",
      "tb/models/fakeram7_64x256.sv",
      "tb/pb_reference.sv",
      "tb/pb_scoreboard.sv",
      "tb/sheathbill_pb_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload +seed=1",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=random +seed=3",
      "+test=fullset,ordering +seed=1",
      "+test=epochs +seed=1",
      "+test=flood +seed=1",
      "+test=fill +seed=1",
      "+test=apb +seed=1",
      "+test=reset_core +seed=1",
      "+test=reset_apb +seed=1",
      "+test=hold,hold_off,hold_full,hold_edges,hold_reset +seed=1"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/interface.rst",
  "model": "tb/pb_reference.sv",
  "macros": [
    "fakeram_256x128",
    "fakeram_256x64",
    "fakeram7_64x256"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/func.sdc"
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