{
  "top": "trp",
  "files": [
    "build/grade/tree/rtl/*.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "gpu_clk",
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
    "port": "gpu_rst_n",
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
    "top": "trp_tb",
    "files": [
      "tb/trp_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload +period_ns=0.912",
      "+test=random +seed=1 +period_ns=0.912",
      "+test=random +seed=2 +period_ns=0.912",
      "+test=pass_ends +period_ns=0.912",
      "+test=tile_end_open +period_ns=0.912",
      "+test=evict_backlog +period_ns=0.912",
      "+test=stale_full +period_ns=0.912",
      "+test=catch_up +period_ns=0.912",
      "+test=gpu_reset +seed=3 +verilator+rand+reset+2 +verilator+seed+3 +period_ns=0.912",
      "+test=ring_reset +seed=4 +verilator+rand+reset+2 +verilator+seed+4 +period_ns=0.912",
      "+test=both_resets +seed=5 +verilator+rand+reset+2 +verilator+seed+5 +period_ns=0.912",
      "+test=ring +period_ns=0.912"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/trp_model.py",
  "macros": [
    "fakeram_256x64",
    "fakeram7_64x256"
  ],
  "platform": "asap7",
  "flow": {
    "config": "grade/config.mk",
    "sdc": [
      "constraints/trp_1100_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_tile_cycles",
    "claimed": 256
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
