# late arrival of the rising source edge at a pin, in ps, for one clock
proc balance_arrival {pin clock} {
  set found ""
  set paths [[lindex [$pin vertices] 0] path_iterator rise max]
  while {[$paths has_next]} {
    set path [$paths next]
    if {![regexp {^\S+ \S+ \S+ (\S+) \^ \(clock prop} [$path tag] -> name]} continue
    if {$name ne $clock} continue
    set time [expr {([$path arrival] - [[sta::find_clock $clock] time rise]) * 1e12}]
    if {$found eq "" || $time > $found} {
      set found $time
    }
  }
  $paths finish
  return $found
}

# register and macro clock pins of the top, each with its clocks' arrivals,
# under their database names
proc balance_leaves {} {
  sta::worst_slack_cmd max
  set leaves {}
  foreach pin [all_registers -clock_pins] {
    set cell [get_cells -of_objects $pin]
    if {[get_property $cell ref_name] eq "channel_histogram"} continue
    if {[string match ICG* [get_property $cell ref_name]]} continue
    foreach clock {clk_core clk_h clk_q} {
      set time [balance_arrival $pin $clock]
      if {$time ne ""} {
        set iterm [sta::sta_to_db_pin $pin]
        dict set leaves "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" [list $clock $time]
      }
    }
  }
  return $leaves
}

proc balance_mean {times} {
  set sum 0.0
  foreach time $times {
    set sum [expr {$sum + $time}]
  }
  return [expr {$sum / [llength $times]}]
}

# leaf clock pins below a net, through buffers, inverters and gates
proc balance_below_names {net leaves} {
  set names {}
  set queue [list $net]
  set seen {}
  while {[llength $queue]} {
    set current [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach iterm [$current getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      set name "[$inst getName]/[[$iterm getMTerm] getName]"
      if {[dict exists $leaves $name]} {
        lappend names $name
        continue
      }
      if {![regexp {^(BUF|INV|ICG)} [[$inst getMaster] getName]]} continue
      set output [$inst findITerm [expr {[string match ICG* [[$inst getMaster] getName]] ? "GCLK" : "Y"}]]
      set next [$output getNet]
      if {$next ne "NULL" && [lsearch -exact $seen [$next getName]] < 0} {
        lappend seen [$next getName]
        lappend queue $next
      }
    }
  }
  return $names
}

# leaf times of one clock below a net
proc balance_below {net leaves} {
  lmap name [balance_below_names $net $leaves] { lindex [dict get $leaves $name] 1 }
}
