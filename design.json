{
  "top": "samtsel_ccr",
  "files": [
    "rtl/ccr_sync.v",
    "rtl/ccr_reset_sync.v",
    "rtl/ccr_clock_gate.v",
    "rtl/ccr_tie_cell.v",
    "rtl/ccr_cdc_handshake.v",
    "rtl/ccr_sram_256x128.v",
    "rtl/ccr_sram_256x64.v",
    "rtl/ccr_rf_64x64.v",
    "rtl/ccr_mul.v",
    "rtl/ccr_passthru.v",
    "rtl/ccr_init.v",
    "rtl/ccr_qpmap.v",
    "rtl/ccr_evt_intake.v",
    "rtl/ccr_membership.v",
    "rtl/ccr_stamp_age.v",
    "rtl/ccr_rate_engine.v",
    "rtl/ccr_stats.v",
    "rtl/ccr_timer_scan.v",
    "rtl/ccr_splitter.v",
    "rtl/ccr_indirect.v",
    "rtl/ccr_ahb_regs.v",
    "rtl/samtsel_ccr.v"
  ],
  "inc": [],
  "clocks": [
    {"port": "core_clk", "period_ns": 1.176, "target_ns": 1.176},
    {"port": "fabric_clk", "period_ns": 2.5, "target_ns": 2.5}
  ],
  "reset": {"port": "core_rst_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "fabric_rst_n", "active": "low", "sync": false}
  ],
  "bench": {
    "top": "ccr_tb",
    "files": [
      "models/fakeram_256x128.v",
      "models/fakeram_256x64.v",
      "models/fakeregfile_64x64.v",
      "tb/ccr_model.sv",
      "tb/ccr_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 15,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=workload +core_period_ns=1.111 +min_update_rate_mps=450",
      "+test=latency,bypass,split,burst_latency",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=membership,leave",
      "+test=scanner,timers,expiry",
      "+test=params",
      "+test=indirect +ahb_alone",
      "+test=reset +ahb_alone",
      "+test=revision,ahb_reset",
      "+test=ready"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "tb/ccr_model.sv",
  "macros": ["fakeram_256x128", "fakeram_256x64", "fakeregfile_64x64"],
  "platform": "asap7",
  "flow": {"config": "Makefile", "sdc": ["constraints/samtsel_ccr.sdc"]},
  "goal": {"figure": "bench_update_rate_mps", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
