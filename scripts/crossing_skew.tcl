source [file join [file dirname [info script]] flat_session.tcl]

set label "$::env(FLAT_MODE)_$::env(FLAT_CORNER)"
set crossing_limit 80.0
set domain_limit 100.0
set insertion_limits {clk_core 595.0 clk_h 714.0 clk_q 714.0}
set report [open $::env(FLAT_REPORT) w]
set data [open $::env(FLAT_DATA) a]
puts $report "Clock skew at the crossings among clk_core, clk_h and clk_q, flat"
puts $report "mode $::env(FLAT_MODE), corner $::env(FLAT_CORNER)"
puts $report "top $::env(FLAT_TOP_NETLIST)"
puts $report "partition $::env(FLAT_PARTITION_NETLIST)"
puts $report "parasitics $::env(FLAT_TOP_SPEF), $::env(FLAT_PARTITION_SPEF)"
if {$::env(FLAT_INJECT) ne ""} {
  puts $report "test input $::env(FLAT_INJECT)"
}
puts $report "Arrivals are the late arrival of the rising edge at each clock pin, from the clock's port edge, in ps."
puts $report ""

proc record {args} {
  puts $::data [join $args "\t"]
}

proc verdict {value limit} {
  return [expr {$value <= $limit ? "PASS" : "FAIL"}]
}

proc check {name value limit} {
  if {![string is integer -strict $value]} {
    set value [format %.1f $value]
  }
  puts "CHECK $name $value $limit [verdict $value $limit]"
  record check $name $value $limit [verdict $value $limit]
}

set clocks {}
foreach name {clk_core clk_h clk_q} {
  if {[llength [get_clocks -quiet $name]] == 1} {
    lappend clocks $name
  } else {
    puts $report "$name is not defined in this mode"
  }
}
if {[llength $clocks] < 2} {
  error "fewer than two of clk_core, clk_h and clk_q are defined in this mode"
}

# arrivals at every sink, once
set dividers [divider_clock_pins]
set sinks [sink_clock_pins]
set arrivals {}
foreach pin $sinks {
  dict set arrivals $pin [clock_arrivals $pin]
}

# sinks under a clock driver that has loads but no parasitics
set unannotated_sinks {}
proc sinks_below {driver} {
  set found {}
  set connected [$driver connected_pin_iterator]
  while {[$connected has_next]} {
    set pin [$connected next]
    if {![$pin is_load] || [$pin is_top_level_port]} continue
    if {[get_property $pin is_register_clock] && ![feeds_clock $pin]} {
      lappend found $pin
      continue
    }
    foreach output [get_pins -of_objects [get_cells -of_objects $pin] -filter "direction == output"] {
      if {[dict size [clock_arrivals $output 1]]} {
        lappend found {*}[sinks_below $output]
      }
    }
  }
  $connected finish
  return $found
}
foreach driver $unannotated_drivers {
  if {[dict size [clock_arrivals $driver 1]]} {
    foreach pin [sinks_below $driver] {
      dict set unannotated_sinks $pin "below [get_full_name $driver], which has no parasitics"
    }
  }
}
foreach pin $sinks {
  if {[dict size [clock_arrivals $pin 1]] == 0} {
    dict set unannotated_sinks $pin "no clock arrives"
  }
}

proc launch_clock_pin {pin} {
  if {[get_property $pin is_port]} {
    return ""
  }
  set clock_pins [get_pins -of_objects [get_cells -of_objects $pin] -filter "is_register_clock"]
  return [lindex $clock_pins 0]
}

proc arrival_ps {pin clock} {
  if {[dict exists $::arrivals $pin]} {
    set found [dict get $::arrivals $pin]
  } else {
    set found [clock_arrivals $pin]
  }
  if {![dict exists $found $clock]} {
    return ""
  }
  return [expr {[dict get $found $clock] * 1e12}]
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
      set launch_time [arrival_ps $launch_pin $launch]
      set capture_time [arrival_ps $capture_pin $capture]
      if {$launch_time eq ""} {
        dict set unannotated_sinks $launch_pin "no $launch arrival at a $launch to $capture crossing"
        continue
      }
      if {$capture_time eq ""} {
        dict set unannotated_sinks $capture_pin "no $capture arrival at a $launch to $capture crossing"
        continue
      }
      set difference [expr {$capture_time - $launch_time}]
      lappend rows [list [expr {abs($difference)}] $difference $launch_time $capture_time {*}$key]
    }
    if {![llength $rows]} {
      puts $report "$launch to $capture: no timed crossing"
      puts $report ""
      record nocrossing $launch $capture
      continue
    }
    incr crossing_count [llength $rows]
    set rows [lsort -real -decreasing -index 0 $rows]
    lassign [lindex $rows 0] magnitude worst launch_time capture_time launch_name capture_name
    puts $report "$launch to $capture: [llength $rows] launch and capture pairs, worst difference [format %.1f $worst] against $crossing_limit"
    puts $report [format "  %9s %9s %9s  %s" launch capture diff "launch pin -> capture pin"]
    foreach row $rows {
      lassign $row magnitude difference launch_time capture_time launch_name capture_name
      puts $report [format "  %9.1f %9.1f %9.1f  %s -> %s" $launch_time $capture_time $difference $launch_name $capture_name]
    }
    puts $report ""
    lassign [lindex $rows 0] magnitude worst launch_time capture_time launch_name capture_name
    record crossing $launch $capture [llength $rows] [format %.1f $launch_time] [format %.1f $capture_time] \
      [format %.1f $worst] $launch_name $capture_name
    puts "crossing_skew: $launch to $capture worst [format %.1f $worst] ps from $launch_name to $capture_name"
    check crossing_skew_${label}_${launch}_to_${capture} $magnitude $crossing_limit
  }
}
if {$crossing_count == 0} {
  error "no timed path between any two of $clocks"
}

# Divider registers sit ahead of the tree that their own output drives, so
# they are listed apart and are not leaves of the domain that clocks them,
# with the scan lockup latch that each drives on its own clock.
puts $report "Divider registers, whose outputs are the sources of generated clocks, and their scan lockup latches, apart from the leaves"
set divider_names {}
foreach pin [dict keys $dividers] {
  lappend divider_names [list [get_full_name $pin] $pin]
}
foreach entry [lsort -index 0 $divider_names] {
  set pin [lindex $entry 1]
  set clocked [dict keys [clock_arrivals $pin]]
  if {[llength $clocked] != 1} {
    dict set unannotated_sinks $pin "divider register with [llength $clocked] clocks"
    continue
  }
  set time [arrival_ps $pin $clocked]
  set role [lsort -unique [dict get $dividers $pin]]
  set role [expr {$role eq "lockup" ? "scan lockup latch of a divider" : "source of [join $role {, }]"}]
  puts $report [format "  %-8s %9.1f  %s, %s" $clocked $time [get_full_name $pin] $role]
  record divider $clocked [format %.1f $time] [get_full_name $pin] [join [lsort -unique [dict get $dividers $pin]] " "]
}
puts $report ""

# skew and insertion delay over each domain's leaves
foreach clock $clocks {
  set times {}
  foreach pin $sinks {
    if {[dict exists $dividers $pin]} continue
    set time [arrival_ps $pin $clock]
    if {$time ne ""} {
      lappend times [list $time [get_full_name $pin]]
    }
  }
  if {![llength $times]} {
    error "$clock reaches no leaf register"
  }
  set times [lsort -real -index 0 $times]
  lassign [lindex $times 0] earliest earliest_pin
  lassign [lindex $times end] latest latest_pin
  set skew [expr {$latest - $earliest}]
  set insertion_limit [dict get $insertion_limits $clock]
  puts $report [format "%s: %d leaf clock pins, earliest %.1f at %s, latest %.1f at %s" \
                  $clock [llength $times] $earliest $earliest_pin $latest $latest_pin]
  puts $report [format "  skew %.1f against %.1f, insertion delay %.1f against %.1f" $skew $domain_limit $latest $insertion_limit]
  puts $report "  earliest leaves"
  foreach entry [lrange $times 0 9] {
    puts $report [format "  %9.1f  %s" {*}$entry]
  }
  puts $report "  latest leaves"
  foreach entry [lrange $times end-9 end] {
    puts $report [format "  %9.1f  %s" {*}$entry]
  }
  record domain $clock [llength $times] [format %.1f $earliest] $earliest_pin [format %.1f $latest] $latest_pin \
    [format %.1f $skew]
  check domain_skew_${label}_${clock} $skew $domain_limit
  check insertion_delay_${label}_${clock} $latest $insertion_limit
}
puts $report ""

# registers without an annotated clock
puts $report "Clock pins without an annotated clock: [dict size $unannotated_sinks]"
foreach {pin reason} $unannotated_sinks {
  puts $report "  [get_full_name $pin]: $reason"
  record unannotated [get_full_name $pin] $reason
}
foreach {pin reason} [lrange $unannotated_sinks 0 19] {
  puts "crossing_skew: [get_full_name $pin]: $reason"
}
check crossing_unannotated_clocks_${label} [dict size $unannotated_sinks] 0
puts $report ""

record end
close $data
close $report
puts "crossing_skew: report in $::env(FLAT_REPORT)"
puts "crossing_skew: done"
