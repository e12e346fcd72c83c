{
  "top": "cormorant_trm",
  "files": [
    "rtl/trm_pkg.sv",
    "rtl/trm_sync.sv",
    "rtl/trm_reset_sync.sv",
    "rtl/trm_clock_gate.sv",
    "rtl/trm_clock_mux.sv",
    "rtl/trm_ctx_sram.sv",
    "rtl/trm_slot_sram.sv",
    "rtl/trm_ring_node.sv",
    "rtl/trm_req_ingress.sv",
    "rtl/trm_tag_alloc.sv",
    "rtl/trm_ctx_table.sv",
    "rtl/trm_req_egress.sv",
    "rtl/trm_cpl_ingress.sv",
    "rtl/trm_cpl_rewrite.sv",
    "rtl/trm_cpl_merge.sv",
    "rtl/trm_slot_ctl.sv",
    "rtl/trm_order_queue.sv",
    "rtl/trm_cpl_egress.sv",
    "rtl/cormorant_trm.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_a",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "clk_b",
      "period_ns": 1.6,
      "target_ns": 1.6
    },
    {
      "port": "clk_ring",
      "period_ns": 10.0,
      "target_ns": 10.0
    },
    {
      "port": "clk_scan",
      "period_ns": 10.0,
      "target_ns": 10.0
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
    "top": "cormorant_trm_tb",
    "files": [
      "tb/trm_ref_pkg.sv",
      "tb/cormorant_trm_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=traffic_fast",
      "+test=traffic_reduced",
      "+test=workload",
      "+test=ordered",
      "+test=latency+backtoback",
      "+test=merge+errors",
      "+test=limits",
      "+test=limits +seed=3",
      "+test=limits +seed=9",
      "+test=limits +seed=11",
      "+test=resets+reset_sweep",
      "+test=resets_reduced"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "tb/trm_ref_pkg.sv",
  "macros": [
    "fakeram_256x64",
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/cormorant_trm.sdc"
    ]
  },
  "goal": {
    "figure": "bench_cpl_rate_pct",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "Performance improvement techniques for the M88000 RISC architecture"
    ]
  }
}
