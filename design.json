{
  "top": "dawson_acq",
  "files": [
    "rtl/acq_pkg.sv",
    "rtl/acq_sync.sv",
    "rtl/acq_reset_sync.sv",
    "rtl/acq_clock_gate.sv",
    "rtl/acq_sram_2048x39.sv",
    "rtl/acq_sram_256x64.sv",
    "rtl/acq_sram_256x128.sv",
    "rtl/acq_rf_32x46.sv",
    "rtl/acq_fe_fifo.sv",
    "rtl/acq_capture.sv",
    "rtl/acq_regs.sv",
    "rtl/acq_sequencer.sv",
    "rtl/acq_replay.sv",
    "rtl/acq_nco.sv",
    "rtl/acq_code.sv",
    "rtl/acq_lane.sv",
    "rtl/acq_dump.sv",
    "rtl/acq_combiner.sv",
    "rtl/acq_coherent.sv",
    "rtl/acq_noncoherent.sv",
    "rtl/acq_peaks.sv",
    "rtl/dawson_acq.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk_core", "period_ns": 1.0,    "target_ns": 1.0},
    {"port": "clk_cfg",  "period_ns": 2.0,    "target_ns": 2.0},
    {"port": "clk_fe",   "period_ns": 61.095, "target_ns": 61.095}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "bench": {
    "top": "dawson_acq_tb",
    "files": [
      "tb/acq_tb_pkg.sv",
      "tb/acq_axi_if.sv",
      "tb/acq_clock_if.sv",
      "tb/acq_fe_if.sv",
      "tb/acq_result_if.sv",
      "tb/acq_axi_master.sv",
      "tb/acq_env.sv",
      "tb/acq_tests.sv",
      "tb/dawson_acq_tb.sv"
    ],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=capture",
      "+test=fe_real",
      "+test=nco",
      "+test=coherent",
      "+test=secded",
      "+test=axi",
      "+test=backpressure",
      "+test=reset",
      "+test=dwell2"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/acq_model.py",
  "macros": ["fakeram7_2048x39", "fakeram_256x64", "fakeram_256x128", "fakeregfile_32x46"],
  "platform": "asap7",
  "flow": {"config": "flow/dawson_acq/setup.tcl", "sdc": ["constraints/func.sdc"]},
  "goal": {"figure": "pass_cycles_over_plan", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
