source [file join [file dirname [info script]] flat_session.tcl]

set label "$::env(FLAT_MODE)_$::env(FLAT_CORNER)"

# clock-path limits as the resolved SDC states them
set limits {}
set sdc_file [open $::env(FLAT_RESOLVED_SDC)]
foreach line [split [read $sdc_file] "\n"] {
  if {![string match "set_max_transition*-clock_path*" $line]} continue
  if {![regexp {\s(\d+(?:\.\d+)?)\s+\[get_clocks \{([^\}]*)\}\]} $line -> value clocks]} {
    error "unparsed limit: $line"
  }
  foreach clock $clocks {
    if {![dict exists $limits $clock] || $value < [dict get $limits $clock]} {
      dict set limits $clock $value
    }
  }
}
close $sdc_file
if {![dict size $limits]} {
  puts "clock_slew: the $::env(FLAT_MODE) SDC sets no clock-path slew limit"
  puts "clock_slew: done"
  exit 0
}

# every pin of the clock network: tree buffers, gates, muxes and clock pins
set checked 0
set over 0
dict for {clock limit} $limits {
  dict set worst_of $clock {-1.0 ""}
}
foreach pin [get_pins -hierarchical *] {
  if {[$pin is_hierarchical]} continue
  set arrivals [clock_arrivals $pin 1]
  if {![dict size $arrivals]} continue
  set slew [get_property $pin slew_max]
  foreach clock [dict keys $arrivals] {
    if {![dict exists $limits $clock]} continue
    incr checked
    lassign [dict get $worst_of $clock] highest highest_pin
    if {$slew > $highest} {
      dict set worst_of $clock [list $slew [get_full_name $pin]]
    }
    if {$slew > [dict get $limits $clock]} {
      incr over
      if {$over <= 20} {
        puts [format "clock_slew: %s %.1f ps at %s over %s" $clock $slew [get_full_name $pin] [dict get $limits $clock]]
      }
    }
  }
}
if {$checked == 0} {
  error "no clock network pin carries a limited clock"
}
dict for {clock limit} $limits {
  lassign [dict get $worst_of $clock] highest highest_pin
  if {$highest_pin eq ""} {
    error "$clock has a limit but reaches no clock network pin"
  }
  puts "clock_slew: $clock worst at $highest_pin"
  puts "CHECK clock_slew_${label}_${clock} [format %.1f $highest] [format %.1f $limit] [expr {$highest <= $limit ? "PASS" : "FAIL"}]"
}
puts "clock_slew: $checked clock network pins checked, $over over their limit"
puts "clock_slew: done"
