{
  "top": "ren_top",
  "files": [
    "rtl/ren_pkg.sv",
    "rtl/ckpt_ram.sv",
    "rtl/clock_gate.sv",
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
    "rtl/slice_checkpoint.sv",
    "rtl/slice_tag_decode.sv",
    "rtl/slice_commit.sv",
    "rtl/slice_count_sums.sv",
    "rtl/slice_group_decode.sv",
    "rtl/slice_offer.sv",
    "rtl/slice_register.sv",
    "rtl/slice_release_count.sv",
    "rtl/ren_slice.sv",
    "rtl/ren_spec_map.sv",
    "rtl/ren_tag_station.sv",
    "rtl/reset_sync.sv",
    "rtl/ren_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.937,
      "target_ns": 0.937
    },
    {
      "port": "reg_clk",
      "period_ns": 4.0,
      "target_ns": 4.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "macros": [
    "fakeregfile_64x64",
    "ren_slice"
  ],
  "more_resets": [
    {
      "port": "rst_reg_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "ren_tb",
    "files": [
      "tb/ren_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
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
    "config": "flow/ren_top/config.mk",
    "sdc": [
      "constraints/ren_top.func.sdc"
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
