{
  "top": "trp",
  "files": ["rtl/*.sv"],
  "inc": [],
  "clocks": [
    {"port": "gpu_clk", "period_ns": 1.0, "target_ns": 1.0},
    {"port": "ring_clk", "period_ns": 10.0, "target_ns": 10.0}
  ],
  "reset": {"port": "gpu_rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "ring_rst_n", "active": "low", "sync": false}],
  "bench": {
    "top": "trp_tb",
    "files": ["tb/trp_tb.sv"],
    "inc": ["tb"],
    "data": ["tests/cases"],
    "seconds": 40,
    "plusargs": ["+test=workload"]
  },
  "spec": "doc/spec.rst",
  "model": "model/trp_model.py",
  "macros": ["fakeram_256x64", "fakeram7_64x256"],
  "platform": "asap7",
  "flow": {"config": "flow/config.mk", "sdc": ["constraints/trp_func.sdc"]},
  "goal": {"figure": "bench_tile_cycles", "claimed": 256},
  "lineage": {"kind": "own", "documents": []}
}
