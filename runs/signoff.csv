name,figure,value
channel_histogram,bench_event_rate_pct,100
channel_histogram,bench_max_loop_clk_h,529
channel_histogram,cell_area_um2,3572.6
channel_histogram,core_area_um2,8823.82
channel_histogram,die_area_um2,9128.25
channel_histogram,excepted_endpoints,0
channel_histogram,exceptions,3
channel_histogram,hold_slack_ns,-0.005324
channel_histogram,period_ns,0.888889
channel_histogram,power_mw,16.9615
channel_histogram,setup_slack_ns,0.017454
channel_histogram,synth_cells,27172
channel_histogram,timed_endpoints,13413
channel_histogram,wire_length_um,107931
