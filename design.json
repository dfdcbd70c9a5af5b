{
  "top": "leeboard_tr",
  "files": [
    "rtl/tr_sync.sv",
    "rtl/tr_reset_sync.sv",
    "rtl/tr_clock_gate.sv",
    "rtl/tr_clock_mux.sv",
    "rtl/tr_sram_coef.sv",
    "rtl/tr_sample_window.sv",
    "rtl/tr_lane_filter.sv",
    "rtl/tr_lane.sv",
    "rtl/tr_output.sv",
    "rtl/tr_ted.sv",
    "rtl/tr_loop_filter.sv",
    "rtl/tr_nco.sv",
    "rtl/tr_phase_gen.sv",
    "rtl/tr_sleep_ctrl.sv",
    "rtl/tr_apb_regs.sv",
    "rtl/leeboard_tr.sv"
  ],
  "inc": ["rtl"],
  "clocks": [
    {"port": "clk_dsp", "period_ns": 0.8888, "target_ns": 0.8888},
    {"port": "pclk", "period_ns": 10, "target_ns": 10},
    {"port": "scan_clk", "period_ns": 10, "target_ns": 10}
  ],
  "reset": {"port": "rst_dsp_n", "active": "low", "sync": false},
  "more_resets": [{"port": "presetn", "active": "low", "sync": false}],
  "bench": {
    "top": "leeboard_tr_tb",
    "files": ["tb/tr_bench_pkg.sv", "tb/tr_bench_if.sv", "tb/tr_bench_env.sv", "tb/leeboard_tr_tb.sv"],
    "inc": [],
    "data": ["tests/cases/coefficients.hex"],
    "seconds": 20,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=relock9,pairrelock",
      "+test=relock45,pairreset",
      "+test=wake",
      "+test=loads",
      "+test=backlog,qoffsetdrop",
      "+test=partner",
      "+test=sleepskip,drainwake",
      "+test=resets,refusedreset +seed=1",
      "+test=resets +seed=2",
      "+test=resetsweep",
      "+test=clocks"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/leeboard_tr_model.py",
  "macros": ["fakeram7_256x32"],
  "platform": "asap7",
  "flow": {"config": "flow/config.mk", "sdc": ["constraints/leeboard_tr_func.sdc"]},
  "goal": {"figure": "bench_samples_per_cycle", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
