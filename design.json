{
  "top": "fps",
  "files": [
    "rtl/fps_pkg.sv",
    "rtl/fps_sync.sv",
    "rtl/fps_clock_gate.sv",
    "rtl/fps_clock_mux.sv",
    "rtl/fps_clock_ctrl.sv",
    "rtl/fps_sram_32x46.sv",
    "rtl/fps_ready_table.sv",
    "rtl/fps_scoreboard.sv",
    "rtl/fps_dispatch.sv",
    "rtl/fps_nrb_bank.sv",
    "rtl/fps_promote.sv",
    "rtl/fps_calendar.sv",
    "rtl/fps_window.sv",
    "rtl/fps_recovery.sv",
    "rtl/fps_counters.sv",
    "rtl/fps_regport.sv",
    "rtl/fps.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 1.176, "target_ns": 1.176},
    {"port": "reg_clk", "period_ns": 5.0, "target_ns": 5.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "reg_rst_n", "active": "low", "sync": false}],
  "bench": {
    "top": "fps_tb",
    "files": ["tb/models/fakeregfile_32x46.sv", "tb/fps_tb.sv"],
    "inc": [],
    "data": ["tests/cases/predict"],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=latency,throughput,missed_loads,late_loads,slow_data,late_fmas",
      "+test=random +seed=1",
      "+test=loadmiss +seed=2",
      "+test=flush +seed=3",
      "+test=divide +seed=4",
      "+test=full +seed=5",
      "+test=regport +seed=6",
      "+test=core_reset +seed=7",
      "+test=reg_reset,reg_reset_traffic +seed=8",
      "+test=shift_power +seed=9",
      "+test=directed,p3_lanes,escape_off,table_lanes,park_wake,hit_stamp"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/fps_model.py",
  "macros": ["fakeregfile_32x46"],
  "platform": "asap7",
  "flow": {"config": "Makefile", "sdc": ["constraints/func.sdc"]},
  "goal": {"figure": "bench_issue_per_kcycle", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
