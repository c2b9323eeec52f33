{
  "top": "atu",
  "files": [
    "rtl/*.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.909,
      "target_ns": 0.909
    },
    {
      "port": "ring_clk",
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
    "top": "atu_tb",
    "files": [
      "tb/atu_ref.sv",
      "tb/atu_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=walks",
      "+test=parity +fakeram_256x128_flip=200 +fakeregfile_32x46_flip=0 +fakeregfile_32x46_flip_count=32",
      "+test=limits",
      "+test=invalidate",
      "+test=ring",
      "+test=core_reset",
      "+test=ring_reset",
      "+test=reset_min",
      "+test=enable",
      "+test=random +seed=1",
      "+test=random +seed=2"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "tb/atu_ref.sv",
  "macros": [
    "fakeram_256x128",
    "fakeregfile_128x64",
    "fakeregfile_32x46"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/atu_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_hit_throughput_pct",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
