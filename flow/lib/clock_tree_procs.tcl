proc is_register {inst} {
  return [regexp {^(SDF|DFF|DLL)} [[$inst getMaster] getName]]
}

# buffered nets of a tree, from its root down to the gates, registers and macros
proc tree_nets {root} {
  set nets [list $root]
  set queue [list $root]
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {![regexp {^(BUF|INV|CKINV)} [[$inst getMaster] getName]]} {
        continue
      }
      set output [[$inst findITerm Y] getNet]
      if {$output ne "NULL" && [lsearch -exact $nets $output] < 0} {
        lappend nets $output
        lappend queue $output
      }
    }
  }
  return $nets
}

proc distance {net inst} {
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    set box [[lindex [$net getBTerms] 0] getBBox]
    set x [$box xCenter]
    set y [$box yCenter]
  } else {
    lassign [[$driver getInst] getLocation] x y
  }
  lassign [$inst getLocation] inst_x inst_y
  return [ord::dbu_to_microns [expr {abs($x - $inst_x) + abs($y - $inst_y)}]]
}
