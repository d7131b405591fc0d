source /opt/signoff/sdc.tcl

set core_period 888.889

# clk_core
create_clock -name clk_core -period $core_period [get_ports clk_core]
# setup uncertainty is 3% of each period, rounded up to 0.1 ps
set_clock_uncertainty -setup 26.7 [get_clocks clk_core]
set_clock_uncertainty -hold 8 [get_clocks clk_core]

# clk_h
# functional mode: the bypass mux passes the divider, not the test clock
set_case_analysis 0 [get_ports test_mode]

# clk_h is the divider flop passed through the bypass mux of the clock_mux wrapper.
# It is created on the mux output, since a clock on the flop output stops the tree builder.
set divider_mux [get_cells -hierarchical *u_mux -filter "ref_name =~ AO22*"]
if {[llength $divider_mux] != 1} {
  error "expected one clock_mux in channel_histogram, found [llength $divider_mux]"
}
create_generated_clock -name clk_h -source [get_ports clk_core] -divide_by 2 \
  [get_pins -of_objects $divider_mux -filter "direction == output"]
set_clock_uncertainty -setup 53.4 [get_clocks clk_h]
set_clock_uncertainty -hold 8 [get_clocks clk_h]

# scan enable
# Scan shift is off in the functional mode. The flow leaves scan_en free so
# that its hold repair covers the shift paths, and a timing model keeps the
# scan arcs for the top's shift mode. Its setup belongs to the shift mode.
switch [expr {[info exists ::env(SCAN_EN)] ? $::env(SCAN_EN) : "off"}] {
  off { set_case_analysis 0 [get_ports scan_en] }
  flow { set_false_path -setup -from [get_ports scan_en] }
  model {}
}

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# the level memories have a typical view only
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeregfile_128x64]

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

set core_arrival [at_mean_arrival clk_core]

# events
set event_ports [get_ports {ev_valid ev_ts[*] ev_pix[*]}]
set_input_delay {*}$core_arrival -max [expr {0.55 * $core_period}] $event_ports
set_input_delay {*}$core_arrival -min 0 $event_ports

# shot, configuration and resets from the top's clk_core registers
set control_ports [get_ports {shot_start shot_level[*] cfg_* rst_div rst_core}]
set_input_delay {*}$core_arrival -max [expr {0.40 * $core_period}] $control_ports
set_input_delay {*}$core_arrival -min 0 $control_ports

# histogram stream, status and divider phase to the top's clk_core registers
set stream_ports [get_ports {hs_* st_* div_phase}]
set_output_delay {*}$core_arrival -max [expr {0.40 * $core_period}] $stream_ports
set_output_delay {*}$core_arrival -min 0 $stream_ports

# scan and test
set scan_inputs [get_ports {test_mode scan_en scan_in[*]}]
set_input_delay {*}$core_arrival -max [expr {0.40 * $core_period}] $scan_inputs
set_input_delay {*}$core_arrival -min 0 $scan_inputs
set_output_delay {*}$core_arrival -max [expr {0.40 * $core_period}] [get_ports scan_out[*]]
set_output_delay {*}$core_arrival -min 0 [get_ports scan_out[*]]
