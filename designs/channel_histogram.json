{
  "top": "channel_histogram",
  "files": [
    "rtl/hist_pkg.sv",
    "rtl/clock_gate.sv",
    "rtl/clock_mux.sv",
    "rtl/channel_histogram.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk_core", "period_ns": 0.8889, "target_ns": 0.8889}
  ],
  "reset": {"port": "rst_core", "active": "high", "sync": true},
  "more_resets": [{"port": "rst_div", "active": "high", "sync": true}],
  "bench": {
    "top": "histogram_unit_tb",
    "files": ["tb/histogram_unit_tb.sv"],
    "inc": [],
    "data": [],
    "seconds": 40,
    "instance": "dut.u_channel0",
    "plusargs": ["+test=workload"]
  },
  "spec": "doc/specification.rst",
  "model": "model/histogram_model.py",
  "macros": [
    {"name": "fakeregfile_128x64", "model": "models/fakeregfile_128x64.sv"}
  ],
  "platform": "asap7",
  "flow": {"config": "flow/channel_histogram/config.mk", "sdc": ["constraints/channel_histogram.func.sdc", "constraints/channel_histogram.shift.sdc"]},
  "goal": {"figure": null, "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
