# The latest clk_core leaf is made 250 ps later by an assigned delay on the
# net into its clock pin.
set late_pin ""
set late_time -1
foreach pin [leaf_clock_pins] {
  set arrivals [clock_arrivals $pin]
  if {[dict exists $arrivals clk_core] && [dict get $arrivals clk_core] > $late_time} {
    set late_pin $pin
    set late_time [dict get $arrivals clk_core]
  }
}
if {$late_pin eq ""} {
  error "clk_core reaches no leaf register"
}

set connected [$late_pin connected_pin_iterator]
while {[$connected has_next]} {
  set pin [$connected next]
  if {[$pin is_driver]} {
    set late_driver $pin
  }
}
$connected finish
set_assigned_delay -net -from $late_driver -to $late_pin 250
sta::worst_slack_cmd max
puts "flat_session: clk_core at [get_full_name $late_pin] moved from [ps $late_time] ps to [ps [dict get [clock_arrivals $late_pin] clk_core]] ps"
