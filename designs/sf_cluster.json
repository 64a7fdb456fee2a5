{
  "top": "sf_cluster",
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
    "rtl/sf_slice.sv",
    "rtl/sf_sync.sv",
    "rtl/sf_fifo.sv",
    "rtl/sf_request_buffer.sv",
    "rtl/sf_response_buffer.sv",
    "rtl/sf_credit_return.sv",
    "rtl/sf_round_robin.sv",
    "rtl/sf_event_counter.sv",
    "rtl/sf_spine_bus.sv",
    "rtl/sf_spine_flags.sv",
    "rtl/droop_sensor.sv",
    "rtl/sf_mesh_ingress.sv",
    "rtl/sf_mesh_egress.sv",
    "rtl/sf_ahb_slave.sv",
    "rtl/sf_config.sv",
    "rtl/sf_sensor_if.sv",
    "rtl/sf_reset_dist.sv",
    "rtl/sf_reset_sync.sv",
    "rtl/sf_cluster.sv"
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
    "sync": false
  },
  "bench": {
    "top": "sf_cluster_tb",
    "files": [
      "tb/models/droop_sensor_stim.sv",
      "tb/sf_ref_pkg.sv",
      "tb/sf_cluster_tb_pkg.sv",
      "tb/sf_cluster_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 20,
    "plusargs": [
      "+test=workload",
      "+test=hits +seed=8",
      "+test=acks_overtake +seed=9",
      "+test=reset +seed=3 +verilator+rand+reset+2",
      "+test=ahb +seed=2",
      "+test=alarm +seed=4",
      "+test=far +seed=5",
      "+test=backpressure_far_port +seed=6",
      "+test=victim +seed=7",
      "+test=random +seed=11",
      "+test=random +seed=12",
      "+test=random +seed=13"
    ]
  },
  "spec": "doc/plan.rst",
  "model": null,
  "macros": [
    "fakeram_256x128",
    "droop_sensor",
    "sf_slice"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/sf_cluster/config.mk",
    "sdc": [
      "constraints/sf_cluster_func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
