{
  "top": "varde_dpc",
  "files": [
    "rtl/*.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.0,
      "target_ns": 1.0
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
    "top": "varde_dpc_tb",
    "files": [
      "tb/varde_dpc_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=markers",
      "+test=short",
      "+test=fft",
      "+test=context",
      "+test=backpressure +seed=1",
      "+test=backpressure +seed=2",
      "+test=tables",
      "+test=resets +seed=1",
      "+test=resets +seed=2",
      "+test=ring",
      "+test=edges"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/varde_dpc_model.c",
  "macros": [
    "fakeram_256x128",
    "fakeram_256x64",
    "fakeram7_256x32"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_tile_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
