name,figure,value
channel_histogram,bench_event_rate_pct,100
channel_histogram,bench_max_loop_clk_h,531
channel_histogram,cell_area_um2,3625.14
channel_histogram,core_area_um2,7876.55
channel_histogram,die_area_um2,8159.7
channel_histogram,excepted_endpoints,0
channel_histogram,exceptions,3
channel_histogram,hold_slack_ns,0.005479
channel_histogram,period_ns,0.888889
channel_histogram,power_mw,16.9826
channel_histogram,setup_slack_ns,0.007403
channel_histogram,synth_cells,27563
channel_histogram,timed_endpoints,13413
channel_histogram,wire_length_um,107968
histogram_unit,bench_event_rate_pct,100
histogram_unit,bench_max_loop_clk_h,531
histogram_unit,cell_area_um2,2928.31
histogram_unit,core_area_um2,48956.7
histogram_unit,die_area_um2,49917.3
histogram_unit,excepted_endpoints,6624
histogram_unit,exceptions,17
histogram_unit,hold_slack_ns,0.007313
histogram_unit,max_delays_ns,12.1389
histogram_unit,period_ns,0.888889
histogram_unit,power_mw,77.6774
histogram_unit,setup_slack_ns,0.027183
histogram_unit,synth_cells,17133
histogram_unit,timed_endpoints,19191
histogram_unit,wire_length_um,162607
