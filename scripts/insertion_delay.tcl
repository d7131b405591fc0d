source [file join [file dirname [info script]] flat_session.tcl]

set label "$::env(FLAT_MODE)_$::env(FLAT_CORNER)"
set limits {clk_core 595.0 clk_h 714.0 clk_q 714.0}

# divider registers sit ahead of the tree and are not leaves
set sinks [leaf_clock_pins]
set measured 0
dict for {clock limit} $limits {
  if {[llength [get_clocks -quiet $clock]] != 1} {
    puts "insertion_delay: $clock is not defined in this mode"
    continue
  }
  set latest -1
  set latest_pin ""
  set count 0
  foreach pin $sinks {
    set arrivals [clock_arrivals $pin]
    if {![dict exists $arrivals $clock]} continue
    incr count
    set time [expr {[dict get $arrivals $clock] * 1e12}]
    if {$time > $latest} {
      set latest $time
      set latest_pin [get_full_name $pin]
    }
  }
  if {$count == 0} {
    error "$clock reaches no leaf register"
  }
  incr measured
  puts "insertion_delay: $clock over $count leaf clock pins, latest at $latest_pin"
  puts "CHECK insertion_delay_${label}_${clock} [format %.1f $latest] $limit [expr {$latest <= $limit ? "PASS" : "FAIL"}]"
}
if {$measured == 0} {
  error "none of [dict keys $limits] is defined"
}
puts "insertion_delay: done"
