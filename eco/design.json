{
  "top": "trp",
  "files": [
    "build/eco/tree/rtl/*.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "gpu_clk",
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
      "build/eco/tree/tb/trp_tb.sv"
    ],
    "inc": [
      "build/eco/tree/tb"
    ],
    "defines": {
      "TRP_ECO_CASES": "\"build/eco/tree/tests/cases/eco\""
    },
    "data": [
      "build/eco/tree/tests/cases/eco"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=pass_ends +starve=rule",
      "+test=tile_end_open +starve=tile_end",
      "+test=evict_backlog +starve=queue",
      "+test=stale_full +starve=entries",
      "+test=catch_up",
      "+test=gpu_reset +seed=3 +verilator+rand+reset+2 +verilator+seed+3 +starve=reset",
      "+test=ring_reset +seed=4 +verilator+rand+reset+2 +verilator+seed+4 +starve=ring",
      "+test=both_resets +seed=5 +verilator+rand+reset+2 +verilator+seed+5",
      "+test=ring"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "build/eco/tree/model/trp_model.py",
  "macros": [
    "fakeram_256x64",
    "fakeram7_64x256"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "build/eco/tree/constraints/trp_func.sdc"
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
