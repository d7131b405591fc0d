{
  "top": "histogram_unit",
  "files": [
    "rtl/hist_pkg.sv",
    "rtl/clock_gate.sv",
    "rtl/clock_mux.sv",
    "rtl/synchronizer.sv",
    "rtl/reset_synchronizer.sv",
    "rtl/channel_histogram.sv",
    "rtl/histogram_unit.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk_core", "period_ns": 0.8889, "target_ns": 0.8889},
    {"port": "clk_fab", "period_ns": 1.25, "target_ns": 1.25}
  ],
  "reset": {"port": "rst_core_n", "active": "low", "sync": false},
  "more_resets": [{"port": "rst_fab_n", "active": "low", "sync": false}],
  "bench": {
    "top": "histogram_unit_tb",
    "files": ["tb/histogram_unit_tb.sv"],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": ["+test=workload"]
  },
  "spec": "doc/specification.rst",
  "model": "model/histogram_model.py",
  "macros": [
    {"name": "fakeregfile_128x64", "model": "models/fakeregfile_128x64.sv"},
    {"name": "fakeram_256x64", "model": "models/fakeram_256x64.sv"},
    {"name": "channel_histogram"}
  ],
  "platform": "asap7",
  "flow": {"config": "flow/histogram_unit/config.mk", "sdc": ["constraints/histogram_unit.func.sdc", "constraints/histogram_unit.shift.sdc"]},
  "goal": {"figure": "bench_max_loop_clk_h", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
