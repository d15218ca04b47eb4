{
  "top": "ren_slice",
  "files": [
    "rtl/ren_pkg.sv",
    "rtl/ckpt_ram.sv",
    "rtl/clock_gate.sv",
    "rtl/slice_checkpoint.sv",
    "rtl/slice_tag_decode.sv",
    "rtl/slice_commit.sv",
    "rtl/slice_count_sums.sv",
    "rtl/slice_group_decode.sv",
    "rtl/slice_offer.sv",
    "rtl/slice_register.sv",
    "rtl/slice_release_count.sv",
    "rtl/ren_slice.sv"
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
  "macros": [
    "fakeregfile_64x64"
  ],
  "bench": {
    "top": "ren_tb",
    "files": [
      "rtl/ren_alloc_buffer.sv",
      "rtl/ren_broadcast.sv",
      "rtl/ren_ckpt_ctrl.sv",
      "rtl/ren_commit_map.sv",
      "rtl/ren_decode.sv",
      "rtl/ren_dispatch.sv",
      "rtl/ren_offer_queues.sv",
      "rtl/ren_recovery.sv",
      "rtl/sync_2ff.sv",
      "rtl/ren_regport.sv",
      "rtl/ren_rename.sv",
      "rtl/ren_spec_map.sv",
      "rtl/ren_tag_station.sv",
      "rtl/reset_sync.sv",
      "rtl/ren_top.sv",
      "tb/ren_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "instance": "dut.u_slice0",
    "plusargs": [
      "+test=workload",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=reset_core",
      "+test=reset_reg",
      "+test=regport",
      "+test=backpressure",
      "+test=ckpt_limit",
      "+test=starvation",
      "+test=parity",
      "+test=directed_a",
      "+test=directed_b"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/ren_model.py",
  "platform": "asap7",
  "flow": {
    "config": "flow/ren_slice/config.mk",
    "sdc": [
      "constraints/ren_slice.func.sdc"
    ]
  },
  "goal": {
    "figure": "area",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
