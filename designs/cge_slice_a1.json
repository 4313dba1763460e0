{
  "top": "cge_slice",
  "files": ["build/a1/src/rtl/common/*.sv", "build/a1/src/rtl/slice/*.sv"],
  "inc": [],
  "clocks": [
    {"port": "core_clk", "period_ns": 0.8888, "target_ns": 0.8888}
  ],
  "reset": {"port": "core_rst_n", "active": "low", "sync": true},
  "bench": {
    "top": "cge_tb",
    "instance": "dut.u_slice0",
    "files": ["build/a1/src/rtl/top/*.sv", "build/a1/src/tb/models/*.sv", "build/a1/src/tb/cge_model_pkg.sv", "build/a1/src/tb/cge_tb.sv"],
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
  "macros": ["fakeram7_128x64"],
  "platform": "asap7",
  "flow": {"config": "flow/cge_slice/config.mk", "sdc": ["flow/sdc/cge_slice.sdc"]},
  "goal": null,
  "lineage": {"kind": "own", "documents": []}
}
