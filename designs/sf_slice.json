{
  "top": "sf_slice",
  "files": [
    "rtl/sf_pkg.sv",
    "rtl/sf_clock_gate.sv",
    "rtl/sf_sram_256x128.sv",
    "rtl/sf_slice_credit.sv",
    "rtl/sf_slice_fifo.sv",
    "rtl/sf_slice_first.sv",
    "rtl/sf_slice_oldest.sv",
    "rtl/sf_slice_out_queue.sv",
    "rtl/sf_slice_ingress.sv",
    "rtl/sf_slice_issue.sv",
    "rtl/sf_slice_tags.sv",
    "rtl/sf_slice_lookup.sv",
    "rtl/sf_slice_victim.sv",
    "rtl/sf_slice_pending.sv",
    "rtl/sf_slice_replay.sv",
    "rtl/sf_slice_egress.sv",
    "rtl/sf_slice.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.937,
      "target_ns": 0.937
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "sf_slice_tb",
    "files": [
      "tb/sf_ref_pkg.sv",
      "tb/sf_slice_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 20,
    "plusargs": [
      "+test=workload",
      "+test=bypass",
      "+test=park",
      "+test=victim",
      "+test=replace",
      "+test=alarm",
      "+test=backpressure_rate",
      "+test=reset",
      "+test=errors",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=random +seed=3"
    ]
  },
  "spec": "doc/plan.rst",
  "model": null,
  "macros": [
    "fakeram_256x128"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/sf_slice/config.mk",
    "sdc": [
      "constraints/sf_slice_func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
