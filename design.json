{
  "top": "txs",
  "files": [
    "rtl/txs_pkg.sv",
    "rtl/txs_sync.sv",
    "rtl/txs_rst_sync.sv",
    "rtl/txs_clk_mux.sv",
    "rtl/txs_icg.sv",
    "rtl/txs_sram_sp.sv",
    "rtl/txs_sram_tp.sv",
    "rtl/txs_ingress.sv",
    "rtl/txs_classifier.sv",
    "rtl/txs_freelist.sv",
    "rtl/txs_bank.sv",
    "rtl/txs_bufmgr.sv",
    "rtl/txs_enqueue.sv",
    "rtl/txs_linkmem.sv",
    "rtl/txs_pathq.sv",
    "rtl/txs_credit.sv",
    "rtl/txs_sched.sv",
    "rtl/txs_framer.sv",
    "rtl/txs_regs.sv",
    "rtl/txs_ring_node.sv",
    "rtl/txs.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.111,
      "target_ns": 1.111
    },
    {
      "port": "ring_clk",
      "period_ns": 10,
      "target_ns": 10
    },
    {
      "port": "scan_clk",
      "period_ns": null,
      "target_ns": 10
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "txs_tb",
    "files": [
      "tb/txs_ref.sv",
      "tb/txs_tb.sv"
    ],
    "inc": [],
    "data": [],
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload +seed=1",
      "+test=short +seed=1",
      "+test=latency +seed=1",
      "+test=credit +seed=1",
      "+test=errors +seed=1",
      "+test=regs +seed=1",
      "+test=stall +seed=1",
      "+test=reset_core +seed=1",
      "+test=reset_ring +seed=1",
      "+test=reset_ack +seed=1",
      "+test=flush_order +seed=1",
      "+test=stall +seed=2"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "tb/txs_ref.sv",
  "macros": [
    {
      "name": "fakeram_256x128",
      "model": "rtl/models/fakeram_256x128.sv"
    },
    {
      "name": "fakeregfile_128x64",
      "model": "rtl/models/fakeregfile_128x64.sv"
    }
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/txs_func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
