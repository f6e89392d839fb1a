{
  "top": "borax_shard",
  "files": [
    "rtl/common/borax_pkg.sv",
    "rtl/common/clock_gate.sv",
    "rtl/common/sync_bit.sv",
    "rtl/common/reset_sync.sv",
    "rtl/common/sram_256x128.sv",
    "rtl/common/sram_256x64.sv",
    "rtl/common/rf_64x64.sv",
    "rtl/shard/borax_shard_gated_register.sv",
    "rtl/shard/borax_shard_response_fifo.sv",
    "rtl/shard/borax_shard.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 0.909,
      "target_ns": 0.909
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "shard_tb",
    "files": [
      "tb/shard_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "seconds": 20,
    "plusargs": [
      "+test=latency",
      "+test=heavy",
      "+test=cold",
      "+test=tracker_full",
      "+test=park_full",
      "+test=backpressure",
      "+test=install_window",
      "+test=same_set",
      "+test=drain_join",
      "+test=reset",
      "+test=newflow_flood",
      "+test=random +seed=1"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "tb/model/borax_model_pkg.sv",
  "macros": [
    "fakeram_256x128",
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/borax_shard/setup.tcl",
    "sdc": [
      "constraints/borax_shard_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_max_hit_latency_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
