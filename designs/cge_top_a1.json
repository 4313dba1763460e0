{
  "top": "cge_top",
  "files": ["build/a1/src/rtl/common/*.sv", "build/a1/src/rtl/slice/*.sv", "build/a1/src/rtl/top/*.sv"],
  "inc": [],
  "clocks": [
    {"port": "core_clk", "period_ns": 0.8888, "target_ns": 0.8888},
    {"port": "tod_clk", "period_ns": 4.0, "target_ns": 4.0}
  ],
  "reset": {"port": "core_rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "tod_rst_n", "active": "low", "sync": false}],
  "bench": {
    "top": "cge_tb",
    "files": ["build/a1/src/tb/models/*.sv", "build/a1/src/tb/cge_model_pkg.sv", "build/a1/src/tb/cge_tb.sv"],
    "inc": [],
    "plusargs": [
      "+test=workload",
      "+test=banks",
      "+test=scale",
      "+test=stale",
      "+test=pointer",
      "+test=registers",
      "+test=core_reset",
      "+test=init_read",
      "+test=config_credit",
      "+test=pairs",
      "+test=resets",
      "+test=epoch_lag,own_id,wrap"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "build/a1/src/tb/cge_model_pkg.sv",
  "macros": ["fakeregfile_64x64", "fakeram7_128x64", "cge_slice"],
  "platform": "asap7",
  "flow": {"config": "flow/cge_top/config.mk", "sdc": ["flow/sdc/cge_top.sdc"]},
  "goal": null,
  "lineage": {"kind": "own", "documents": []}
}
