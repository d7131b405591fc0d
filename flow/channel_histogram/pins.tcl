set die [ord::get_die_area]
lassign $die die_left die_bottom die_right die_top
set middle [expr {($die_left + $die_right) / 2}]

# events enter from the die edge below; everything else faces the top's logic above
set event_pins [get_ports {ev_valid ev_ts[*] ev_pix[*]}]
set north_pins {}
foreach port [get_ports *] {
  if {[lsearch -exact $event_pins $port] < 0 && [get_name $port] ne "clk_core"} {
    lappend north_pins $port
  }
}
set_io_pin_constraint -pin_names $event_pins -region bottom:*
set_io_pin_constraint -pin_names $north_pins -region top:*

# clock pin at the middle of the north edge, next to the divider
set_io_pin_constraint -pin_names [get_ports clk_core] \
  -region top:[expr {$middle - 0.5}]-[expr {$middle + 0.5}]
