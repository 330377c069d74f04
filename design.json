{
  "top": "l2_slice",
  "files": [
    "rtl/models/fakeram7_2048x39.sv",
    "rtl/models/fakeram7_256x256.sv",
    "rtl/models/fakeram7_64x256.sv",
    "rtl/models/fakeregfile_64x64.sv",
    "rtl/check_ram.sv",
    "rtl/clock_gate.sv",
    "rtl/data_ram.sv",
    "rtl/reset_sync.sv",
    "rtl/state_ram.sv",
    "rtl/tag_ram.sv",
    "rtl/secded_pkg.sv",
    "rtl/credit_fifo.sv",
    "rtl/ctl_regs.sv",
    "rtl/data_path.sv",
    "rtl/evict_queue.sv",
    "rtl/fill_buffer.sv",
    "rtl/issue_arbiter.sv",
    "rtl/miss_buffer.sv",
    "rtl/persist_policy.sv",
    "rtl/replay_buffer.sv",
    "rtl/req_queue.sv",
    "rtl/rsp_buffer.sv",
    "rtl/secded_decode.sv",
    "rtl/secded_encode.sv",
    "rtl/tag_pipe.sv",
    "rtl/two_entry_fifo.sv",
    "rtl/victim_select.sv",
    "rtl/way_channel.sv",
    "rtl/l2_slice.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.943,
      "target_ns": 0.943
    },
    {
      "port": "ctl_clk",
      "period_ns": 1.886,
      "target_ns": 1.886
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ctl_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "l2_slice_tb",
    "files": [
      "tb/l2_tb_pkg.sv",
      "tb/l2_slice_if.sv",
      "tb/l2_slice_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [],
    "seconds": 12,
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=same_set",
      "+test=misses",
      "+test=persist",
      "+test=ecc",
      "+test=regs",
      "+test=resets",
      "+test=review",
      "+test=random +seed=1",
      "+test=random +seed=2"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "tb/l2_ref_model.svh",
  "macros": [
    {
      "name": "fakeram7_256x256",
      "model": "rtl/models/fakeram7_256x256.sv"
    },
    {
      "name": "fakeram7_2048x39",
      "model": "rtl/models/fakeram7_2048x39.sv"
    },
    {
      "name": "fakeram7_64x256",
      "model": "rtl/models/fakeram7_64x256.sv"
    },
    {
      "name": "fakeregfile_64x64",
      "model": "rtl/models/fakeregfile_64x64.sv"
    }
  ],
  "platform": "asap7",
  "flow": {
    "config": null,
    "sdc": [
      "flow/l2_slice.func.sdc",
      "flow/l2_slice.shift.sdc"
    ]
  },
  "goal": {
    "figure": "bench_hit_gbps",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
