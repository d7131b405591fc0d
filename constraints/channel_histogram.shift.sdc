source /opt/signoff/sdc.tcl

set test_period 10000

# clk_core
create_clock -name clk_core -period $test_period [get_ports clk_core]
set_clock_uncertainty -setup 300 [get_clocks clk_core]
set_clock_uncertainty -hold 8 [get_clocks clk_core]

# scan shift and capture: the bypass mux passes clk_core in place of the divider
set_case_analysis 1 [get_ports test_mode]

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

set test_arrival [at_mean_arrival clk_core]

# every data port
set inputs [all_inputs -no_clocks]
set outputs [all_outputs]
set_input_delay {*}$test_arrival -max [expr {0.40 * $test_period}] $inputs
set_input_delay {*}$test_arrival -min 0 $inputs
set_output_delay {*}$test_arrival -max [expr {0.40 * $test_period}] $outputs
set_output_delay {*}$test_arrival -min 0 $outputs
