source [file join [file dirname [info script]] layout.tcl]

lassign [ord::get_die_area] die_left die_bottom die_right die_top
set middle [expr {($die_left + $die_right) / 2}]
set width [ord::dbu_to_microns [[[ord::get_db] findMaster channel_histogram] getWidth]]

# each channel's events enter under its partition
foreach origin [partition_origins] channel {0 1 2 3} {
  set left [ord::dbu_to_microns [lindex $origin 0]]
  set_io_pin_constraint -pin_names [get_ports "ev${channel}_*"] \
    -region bottom:[expr {$left + 1.0}]-[expr {$left + $width - 1.0}]
}

# laser timing on the west edge, beside the shot interface and power selection in the north strip
set strip_bottom [expr {$die_top - 52.0}]
set_io_pin_constraint -pin_names [get_ports {shot_* ecmd_*}] -region left:$strip_bottom-$die_top

# streams, clocks, resets and test on the north edge, clk_core at its middle
set north {}
foreach port [get_ports *] {
  if {![regexp {^(ev[0-3]_|shot_|ecmd_|clk_core$)} [get_name $port]]} {
    lappend north $port
  }
}
set_io_pin_constraint -pin_names $north -region top:*
set_io_pin_constraint -pin_names [get_ports clk_core] \
  -region top:[expr {$middle - 0.5}]-[expr {$middle + 0.5}]
