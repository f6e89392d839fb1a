{
  "top": "borax_cluster",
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
    "rtl/shard/borax_shard.sv",
    "build/borax_cluster_eco/src/rtl/cluster/flow_hash_pkg.sv",
    "build/borax_cluster_eco/src/rtl/cluster/flow_hash.sv",
    "build/borax_cluster_eco/src/rtl/cluster/round_robin_arbiter.sv",
    "build/borax_cluster_eco/src/rtl/cluster/queue_fifo.sv",
    "build/borax_cluster_eco/src/rtl/cluster/cluster_ingress.sv",
    "build/borax_cluster_eco/src/rtl/cluster/request_crossbar.sv",
    "build/borax_cluster_eco/src/rtl/cluster/response_port.sv",
    "build/borax_cluster_eco/src/rtl/cluster/cluster_egress.sv",
    "build/borax_cluster_eco/src/rtl/cluster/insert_engine.sv",
    "build/borax_cluster_eco/src/rtl/cluster/selection_table.sv",
    "build/borax_cluster_eco/src/rtl/cluster/status_registers.sv",
    "build/borax_cluster_eco/src/rtl/cluster/ahb_slave.sv",
    "build/borax_cluster_eco/src/rtl/cluster/ahb_core_port.sv",
    "build/borax_cluster_eco/src/rtl/cluster/borax_cluster.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 0.909,
      "target_ns": 0.909
    },
    {
      "port": "clk_fabric",
      "period_ns": 2.5,
      "target_ns": 2.5
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "cluster_tb",
    "files": [
      "build/borax_cluster_eco/src/tb/cluster_tb.sv"
    ],
    "inc": [
      "build/borax_cluster_eco/src/tb"
    ],
    "seconds": 20,
    "plusargs": [
      "+test=latency",
      "+test=throughput",
      "+test=heavy",
      "+test=cold",
      "+test=ahb_table",
      "+test=core_reset",
      "+test=fabric_reset",
      "+test=backpressure",
      "+test=same_flow_pipes",
      "+test=park_full",
      "+test=retire_join",
      "+test=random +seed=1"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "build/borax_cluster_eco/src/tb/model/borax_model_pkg.sv",
  "macros": [
    "borax_shard",
    "fakeram_256x64",
    "fakeregfile_64x64",
    "fakeram_256x128"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/borax_cluster/setup.tcl",
    "sdc": [
      "constraints/borax_cluster_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_max_hit_latency_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  },
  "more_resets": [
    {
      "port": "rst_fabric_n",
      "active": "low",
      "sync": true
    }
  ]
}
