{
  "top": "dtu_top",
  "files": [
    "rtl/common/dtu_pkg.sv",
    "rtl/common/dtu_clock_gate.sv",
    "rtl/common/dtu_reset_sync.sv",
    "rtl/common/dtu_reset_sync_async.sv",
    "rtl/common/dtu_sram_128x64.sv",
    "rtl/common/dtu_sram_256x256.sv",
    "rtl/common/dtu_sram_256x64.sv",
    "rtl/common/dtu_sync.sv",
    "rtl/slice/*.sv",
    "rtl/top/*.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "core_clk", "period_ns": 1.0, "target_ns": 1.0},
    {"port": "reg_clk", "period_ns": 10.0, "target_ns": 10.0}
  ],
  "reset": {"port": "core_rst_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "reg_rst_n", "active": "low", "sync": false}
  ],
  "bench": {
    "top": "dtu_tb",
    "files": ["tb/dtu_ref_pkg.sv", "tb/dtu_l2_model.sv", "tb/dtu_tb.sv"],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=miss",
      "+test=xlat",
      "+test=unmapped",
      "+test=commands",
      "+test=regs",
      "+test=core_reset",
      "+test=reg_reset",
      "+test=both_resets",
      "+test=power_on",
      "+test=random +seed=1",
      "+test=random +seed=2"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "tb/dtu_ref_pkg.sv",
  "macros": ["dtu_slice", "fakeregfile_128x64", "fakeram_256x64", "fakeram7_256x256"],
  "platform": "asap7",
  "flow": {
    "config": "flow/dtu_top.mk",
    "sdc": ["constraints/dtu_top.func.sdc", "constraints/dtu_top.shift.sdc"]
  },
  "goal": {"figure": "bench_samples_per_clock", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
