{
  "top": "dve",
  "files": ["rtl/*.v"],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 1.0, "target_ns": 1.0},
    {"port": "reg_clk", "period_ns": 5.0, "target_ns": 5.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "reg_rst_n", "active": "low", "sync": false}
  ],
  "bench": {
    "top": "dve_tb",
    "files": ["tb/*.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "plusargs": [
      "+test=workload",
      "+test=misses",
      "+test=waiters",
      "+test=mismatch",
      "+test=raw",
      "+test=copy_errors",
      "+test=backpressure",
      "+test=reset_main",
      "+test=reset_reg",
      "+test=registers",
      "+test=random +seed=1",
      "+test=stale_ack"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/dve_model.py",
  "macros": ["fakeram_256x128", "fakeram7_64x256", "fakeram7_64x28", "dve_lane"],
  "platform": "asap7",
  "flow": {"config": "flow/dve/setup.tcl", "sdc": ["constraints/dve_func.sdc"]},
  "goal": {"figure": "chunk_interval_ratio", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
