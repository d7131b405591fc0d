{
  "top": "histogram_unit",
  "files": [
    "rtl/hist_pkg.sv",
    "rtl/clock_gate.sv",
    "rtl/clock_mux.sv",
    "rtl/synchronizer.sv",
    "rtl/reset_synchronizer.sv",
    "rtl/histogram_memory.sv",
    "rtl/channel_clock.sv",
    "rtl/channel_config.sv",
    "rtl/event_input.sv",
    "rtl/bin_update.sv",
    "rtl/readout_control.sv",
    "rtl/channel_status.sv",
    "rtl/stream_output.sv",
    "rtl/normaliser.sv",
    "rtl/reciprocal_table.sv",
    "rtl/log_table.sv",
    "rtl/pileup_correction.sv",
    "rtl/level_merge.sv",
    "rtl/channel_histogram.sv",
    "rtl/async_fifo.sv",
    "rtl/result_memory.sv",
    "rtl/stream_in.sv",
    "rtl/config_registers.sv",
    "rtl/result_formatter.sv",
    "rtl/stream_out.sv",
    "rtl/clock_reset.sv",
    "rtl/shot_interface.sv",
    "rtl/partition_boundary.sv",
    "rtl/peak_tracker.sv",
    "rtl/power_select.sv",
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
    "files": ["tb/histogram_reference.sv", "tb/histogram_unit_tb.sv"],
    "inc": ["tb"],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=reset_alone",
      "+test=reset_both +seed=1",
      "+test=reset_both +seed=2",
      "+test=reset_sweep",
      "+test=correction",
      "+test=returns",
      "+test=shots",
      "+test=config_atomic +seed=3",
      "+test=streams,packet_timing",
      "+test=reset_edges,test_mode",
      "+test=saturation"
    ]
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
