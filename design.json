{
  "top": "hje",
  "files": [
    "rtl/hje_clock_gate.sv",
    "rtl/hje_sync.sv",
    "rtl/hje_sram_256x256.sv",
    "rtl/hje_sram_256x64.sv",
    "rtl/hje_sram_128x64.sv",
    "rtl/hje_sram_64x64.sv",
    "rtl/hje_ingress.sv",
    "rtl/hje_normalize.sv",
    "rtl/hje_hash.sv",
    "rtl/hje_bucket.sv",
    "rtl/hje_staging.sv",
    "rtl/hje_heap.sv",
    "rtl/hje_xbar.sv",
    "rtl/hje_dispatch.sv",
    "rtl/hje_lane.sv",
    "rtl/hje_build.sv",
    "rtl/hje_reorder.sv",
    "rtl/hje_control.sv",
    "rtl/hje_csr.sv",
    "rtl/hje_ring.sv",
    "rtl/hje.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "ctl_clk",
      "period_ns": 2.0,
      "target_ns": 2.0
    },
    {
      "port": "ring_clk",
      "period_ns": 0.9091,
      "target_ns": 0.9091
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ctl_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "hje_tb",
    "files": [
      "tb/hje_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=long_keys",
      "+test=formats",
      "+test=same_bucket",
      "+test=malformed",
      "+test=registers",
      "+test=commands",
      "+test=backpressure",
      "+test=overflow",
      "+test=reset_alone",
      "+test=reset_min",
      "+test=ring"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/hje_model.py",
  "macros": [
    "fakeram7_256x256",
    "fakeram_256x64",
    "fakeregfile_128x64",
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/hje_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_probe_latency_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
