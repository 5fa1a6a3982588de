{
  "top": "shortwing_pxa",
  "files": [
    "rtl/pxa_pkg.sv",
    "rtl/pxa_clock_gate.sv",
    "rtl/pxa_sync.sv",
    "rtl/pxa_reset_sync.sv",
    "rtl/pxa_sram_256x64.sv",
    "rtl/pxa_slice.sv",
    "rtl/pxa_link_ingress.sv",
    "rtl/pxa_pending_queue.sv",
    "rtl/pxa_request_xbar.sv",
    "rtl/pxa_grant_merge.sv",
    "rtl/pxa_reg_port.sv",
    "rtl/pxa_csr.sv",
    "rtl/pxa_mbist.sv",
    "rtl/pxa_tap.sv",
    "rtl/shortwing_pxa.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "reg_clk",
      "period_ns": 5.0,
      "target_ns": 5.0
    },
    {
      "port": "tck",
      "period_ns": 20.0,
      "target_ns": 20.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "reg_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "trst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "shortwing_pxa_tb",
    "files": [
      "tb/fakeram_256x64.sv",
      "model/pxa_model_pkg.sv",
      "tb/shortwing_pxa_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=stream",
      "+test=idle",
      "+test=backlog",
      "+test=handoff",
      "+test=order",
      "+test=resets",
      "+test=tap,tap_update",
      "+test=regs,reg_reset_phase",
      "+test=virus",
      "+test=batch"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/pxa_model_pkg.sv",
  "macros": [
    "fakeram_256x64",
    "pxa_slice"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/top/config.mk",
    "sdc": [
      "flow/sdc/shortwing_pxa_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_grants_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
