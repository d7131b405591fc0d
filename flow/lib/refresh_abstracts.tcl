# The hardened blocks' masters in a database against their current LEFs.
# A block's obstructions follow its own final layout, so a top placed and
# routed on an earlier abstract of the same block keeps the earlier
# obstructions in its database. Where only the obstructions differ, the
# database passes through DEF into a session that reads the current LEFs, so
# that the final route keeps off the block's present shapes. A change of size
# or pins needs the top built again, and stops here.
set from $::env(ABSTRACT_FROM)
set to $::env(ABSTRACT_TO)
set results $::env(RESULTS_DIR)
read_db $results/$from.odb
set db [ord::get_db]

proc box_list {boxes} {
  set list {}
  foreach box $boxes {
    set layer [$box getTechLayer]
    lappend list [list [expr {$layer eq "NULL" ? "" : [$layer getName]}] \
      [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  return [lsort $list]
}

proc pin_list {master} {
  set list {}
  foreach mterm [$master getMTerms] {
    set shapes {}
    foreach mpin [$mterm getMPins] {
      lappend shapes [box_list [$mpin getGeometry]]
    }
    lappend list [list [$mterm getName] [$mterm getIoType] [lsort $shapes]]
  }
  return [lsort $list]
}

# current LEFs in a scratch database
set scratch [odb::dbDatabase_create]
odb::read_lef $scratch $::env(TECH_LEF)
set current {}
foreach lef $::env(ADDITIONAL_LEFS) {
  set lib [odb::read_lef $scratch $lef]
  foreach master [$lib getMasters] {
    dict set current [$master getName] $master
  }
}

set stale 0
foreach lib [$db getLibs] {
  foreach master [$lib getMasters] {
    if {![$master isBlock] || ![dict exists $current [$master getName]]} {
      continue
    }
    set name [$master getName]
    set fresh [dict get $current $name]
    if {[$master getWidth] != [$fresh getWidth] || [$master getHeight] != [$fresh getHeight]} {
      error "refresh_abstracts: $name changed size, the top must be built again"
    }
    if {[pin_list $master] ne [pin_list $fresh]} {
      error "refresh_abstracts: $name changed its pins, the top must be built again"
    }
    if {[box_list [$master getObstructions]] ne [box_list [$fresh getObstructions]]} {
      puts "refresh_abstracts: $name obstructions differ from [$fresh getName] of the current LEF"
      incr stale
    } else {
      puts "refresh_abstracts: $name matches its current LEF"
    }
  }
}

# The copy takes the date of the routed database, and the round after
# it is started only once this result is newer.
if {!$stale} {
  file copy -force $results/$from.odb $results/$to.odb
  file mtime $results/$to.odb [clock seconds]
} else {
  # block settings, supply rules and net flags that DEF does not carry
  set block [ord::get_db_block]
  set layers [list [$block getMinRoutingLayer] [$block getMaxRoutingLayer] \
    [$block getMinLayerForClock] [$block getMaxLayerForClock]]
  set supply_rules {}
  foreach rule [$block getGlobalConnects] {
    set net [$rule getNet]
    set kind [expr {[$net getSigType] eq "GROUND" ? "-ground" : "-power"}]
    lappend supply_rules [list [$net getName] [$rule getInstPattern] [$rule getPinPattern] $kind]
  }
  if {![llength $supply_rules]} {
    error "refresh_abstracts: $from has no supply connection rules to carry"
  }
  set kept {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isDoNotTouch]} {
      lappend kept [$net getName]
    }
  }
  write_def $results/${to}_through.def
  set script $results/${to}_through.tcl
  set channel [open $script w]
  puts $channel "read_lef $::env(TECH_LEF)"
  puts $channel "read_lef $::env(SC_LEF)"
  foreach lef $::env(ADDITIONAL_LEFS) {
    puts $channel "read_lef $lef"
  }
  puts $channel "read_def $results/${to}_through.def"
  puts $channel "set block \[ord::get_db_block\]"
  lassign $layers min max clock_min clock_max
  puts $channel "\$block setMinRoutingLayer $min"
  puts $channel "\$block setMaxRoutingLayer $max"
  puts $channel "\$block setMinLayerForClock $clock_min"
  puts $channel "\$block setMaxLayerForClock $clock_max"
  foreach name $kept {
    puts $channel "\[\$block findNet [list $name]\] setDoNotTouch 1"
  }
  foreach rule $supply_rules {
    lassign $rule net instances pins kind
    puts $channel "add_global_connection -net $net -inst_pattern [list $instances] -pin_pattern [list $pins] $kind"
  }
  puts $channel "write_db $results/$to.odb"
  close $channel
  exec $::env(OPENROAD_EXE) -no_init -exit $script >@ stdout 2>@ stderr
  puts "refresh_abstracts: $stale blocks read again from their current LEFs, [llength $kept] kept nets, [llength $supply_rules] supply rules"
}
file copy -force $results/$from.sdc $results/$to.sdc
