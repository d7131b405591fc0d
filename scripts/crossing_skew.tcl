source [file join [file dirname [info script]] flat_session.tcl]

set label "$::env(FLAT_MODE)_$::env(FLAT_CORNER)"
set crossing_limit 80.0
set domain_limit 100.0
set report [open $::env(FLAT_REPORT) w]
puts $report "Clock skew at the crossings among clk_core, clk_h and clk_q, flat"
puts $report "mode $::env(FLAT_MODE), corner $::env(FLAT_CORNER)"
puts $report "top $::env(FLAT_TOP_NETLIST)"
puts $report "partition $::env(FLAT_PARTITION_NETLIST)"
puts $report "parasitics $::env(FLAT_TOP_SPEF), $::env(FLAT_PARTITION_SPEF)"
puts $report "Arrivals are the late arrival of the rising edge at each clock pin, from the clock's port edge, in ps."
puts $report ""

set clocks {}
foreach name {clk_core clk_h clk_q} {
  if {[llength [get_clocks -quiet $name]] == 1} {
    lappend clocks $name
  } else {
    puts $report "$name is not defined in this mode"
  }
}

proc launch_clock_pin {pin} {
  if {[get_property $pin is_port]} {
    return ""
  }
  set clock_pins [get_pins -of_objects [get_cells -of_objects $pin] -filter "is_register_clock"]
  return [lindex $clock_pins 0]
}

# crossings: the worst ten setup and ten hold paths into each endpoint
set crossing_count 0
foreach launch $clocks {
  foreach capture $clocks {
    if {$launch eq $capture} continue
    set pairs {}
    foreach delay {max min} {
      foreach end [find_timing_paths -from [get_clocks $launch] -to [get_clocks $capture] -path_delay $delay \
                     -group_path_count 1000000 -endpoint_path_count 10 -unique_paths_to_endpoint] {
        set launch_pin [launch_clock_pin [get_property $end startpoint]]
        set capture_pin [get_property $end endpoint_clock_pin]
        if {$launch_pin eq "" || $capture_pin eq "" || [feeds_clock $capture_pin]} continue
        dict set pairs "[get_full_name $launch_pin] [get_full_name $capture_pin]" [list $launch_pin $capture_pin]
      }
    }
    set rows {}
    foreach {key pins} $pairs {
      lassign $pins launch_pin capture_pin
      set launch_arrivals [clock_arrivals $launch_pin]
      set capture_arrivals [clock_arrivals $capture_pin]
      if {![dict exists $launch_arrivals $launch] || ![dict exists $capture_arrivals $capture]} {
        error "no $launch arrival at [get_full_name $launch_pin] or no $capture arrival at [get_full_name $capture_pin]"
      }
      set launch_time [expr {[dict get $launch_arrivals $launch] * 1e12}]
      set capture_time [expr {[dict get $capture_arrivals $capture] * 1e12}]
      set difference [expr {$capture_time - $launch_time}]
      lappend rows [list [expr {abs($difference)}] $difference $launch_time $capture_time {*}$key]
    }
    if {![llength $rows]} {
      puts $report "$launch to $capture: no timed crossing"
      puts $report ""
      continue
    }
    incr crossing_count [llength $rows]
    set rows [lsort -real -decreasing -index 0 $rows]
    lassign [lindex $rows 0] magnitude worst launch_time capture_time launch_name capture_name
    puts $report "$launch to $capture: [llength $rows] launch and capture pairs, worst difference [format %.1f $worst]"
    puts $report [format "  %9s %9s %9s  %s" launch capture diff "launch pin -> capture pin"]
    foreach row $rows {
      lassign $row magnitude difference launch_time capture_time launch_name capture_name
      puts $report [format "  %9.1f %9.1f %9.1f  %s -> %s" $launch_time $capture_time $difference $launch_name $capture_name]
    }
    puts $report ""
    lassign [lindex $rows 0] magnitude worst launch_time capture_time launch_name capture_name
    puts "crossing_skew: $launch to $capture worst [format %.1f $worst] ps from $launch_name to $capture_name"
    puts "CHECK crossing_skew_${label}_${launch}_to_${capture} [format %.1f $magnitude] $crossing_limit [expr {$magnitude <= $crossing_limit ? "PASS" : "FAIL"}]"
  }
}
if {[llength $clocks] > 1 && $crossing_count == 0} {
  error "no timed path between any two of $clocks"
}

# skew within each domain
set sinks [sink_clock_pins]
foreach clock $clocks {
  set times {}
  foreach pin $sinks {
    set arrivals [clock_arrivals $pin]
    if {[dict exists $arrivals $clock]} {
      lappend times [list [expr {[dict get $arrivals $clock] * 1e12}] [get_full_name $pin]]
    }
  }
  if {![llength $times]} {
    error "$clock reaches no register"
  }
  set times [lsort -real -index 0 $times]
  lassign [lindex $times 0] earliest earliest_pin
  lassign [lindex $times end] latest latest_pin
  set skew [expr {$latest - $earliest}]
  puts $report [format "%s: %d clock pins, earliest %.1f at %s, latest %.1f at %s, skew %.1f" \
                  $clock [llength $times] $earliest $earliest_pin $latest $latest_pin $skew]
  puts "CHECK domain_skew_${label}_${clock} [format %.1f $skew] $domain_limit [expr {$skew <= $domain_limit ? "PASS" : "FAIL"}]"
}
close $report
puts "crossing_skew: report in $::env(FLAT_REPORT)"
puts "crossing_skew: done"
