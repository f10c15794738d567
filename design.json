{
  "top": "enamel_tmu",
  "files": [
    "rtl/tmu_pkg.sv",
    "rtl/tmu_clock_gate.sv",
    "rtl/tmu_sram_sp.sv",
    "rtl/tmu_sram_bin.sv",
    "rtl/tmu_rf_2p.sv",
    "rtl/tmu_reset.sv",
    "rtl/tmu_ingress.sv",
    "rtl/tmu_dispatch.sv",
    "rtl/tmu_bin_table.sv",
    "rtl/tmu_engine.sv",
    "rtl/tmu_xbar.sv",
    "rtl/tmu_bank.sv",
    "rtl/tmu_alloc.sv",
    "rtl/tmu_retire.sv",
    "rtl/tmu_regs.sv",
    "rtl/enamel_tmu.sv"
  ],
  "inc": [],
  "clocks": [{"port": "clk", "period_ns": 1.111, "target_ns": 1.111}],
  "reset": {"port": "rst_n", "active": "low", "sync": true},
  "bench": {
    "top": "enamel_tmu_tb",
    "files": ["tb/tmu_bench.sv", "tb/enamel_tmu_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=hop",
      "+test=order",
      "+test=races",
      "+test=backpressure",
      "+test=pool",
      "+test=window",
      "+test=watchdog",
      "+test=regs",
      "+test=reset +seed=1",
      "+test=reset +seed=2"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/tmu_ref.py",
  "macros": ["fakeram_256x64", "fakeram7_64x28", "fakeregfile_128x64"],
  "platform": "asap7",
  "flow": {"config": "flow/config.mk", "sdc": ["constraints/func.sdc"]},
  "goal": {"figure": "bench_cycles_per_match", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
