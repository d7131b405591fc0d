# Late clk_core leaves of the top on the finished layout, sourced by the
# closing round's clock pass with the routed parasitics at SS. The
# partitions' memory read clocks, the earliest pins of the domain, come at
# about 481 ps at SS, so a top leaf later than 581 ps breaks the domain's
# 100 ps skew. The late leaves are those that the tree builder split off far
# loads, one stage deeper than their neighbours, and that the leaf edge
# repair later moved or split again.
#
# A leaf buffer whose latest load comes after lift_late_ps is fed from the
# net ahead of its driver, which takes one stage off it. A driver left
# without loads is removed, a lifted buffer that stands far from all its
# loads moves to their middle, and the buffer that now drives it goes to
# BUFx16f, since the lifted buffers add their wires to its net.

source [file join [file dirname [info script]] clock_arrivals.tcl]

set lift_late_ps 570.0
set lift_gain_ps 15.0
set lift_setup_ps 20.0
set lift_wire_ps_per_um 0.5
set lift_near_um 15.0

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set leaves [balance_leaves]

# timer cells of the trees' buffers by database name, since database names
# carry the escapes of the netlist's bus brackets
set lift_cells {}
foreach cell [get_cells -quiet -filter "ref_name =~ BUF*"] {
  dict set lift_cells [[sta::sta_to_db_inst $cell] getName] $cell
}

proc lift_input_arrival {inst} {
  set pin [get_pins -of_objects [dict get $::lift_cells [$inst getName]] -filter "direction == input"]
  balance_arrival $pin clk_core
}

proc lift_driver {inst} {
  set net [[$inst findITerm A] getNet]
  if {$net eq "NULL"} {
    return NULL
  }
  set driver [$net getFirstOutput]
  expr {$driver eq "NULL" ? "NULL" : [$driver getInst]}
}

proc lift_center {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc lift_span {a b} {
  expr {(abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])) / double($::dbu)}
}

# The root chains, the dividers' feed and the trunk to the partitions are
# left, since the balance and the partitions' latency set them.
proc lift_movable {inst} {
  set name [$inst getName]
  expr {[string match BUF* [[$inst getMaster] getName]]
        && ![regexp {^(clk_core_delay_|clk_h_delay_|clk_q_delay_|clk_trunk|clk_divider_buffer)} $name]
        && ![string match *_balance* $name]}
}

# worst setup slack at the data inputs of a leaf's register
set lift_registers {}
foreach cell [all_registers -cells] {
  set inst [sta::sta_to_db_inst $cell]
  if {$inst ne "NULL"} {
    dict set lift_registers [$inst getName] $cell
  }
}
proc lift_setup_slack {leaf} {
  set name [join [lrange [split $leaf /] 0 end-1] /]
  if {![dict exists $::lift_registers $name]} {
    return ""
  }
  set worst ""
  foreach pin [get_pins -of_objects [dict get $::lift_registers $name] -filter "direction == input"] {
    if {[get_property $pin lib_pin_name] in {CLK clk}} continue
    set slack [get_property $pin slack_max]
    if {$slack ne "" && $slack ne "INF" && ($worst eq "" || $slack < $worst)} {
      set worst $slack
    }
  }
  return $worst
}

# late leaf buffers with their loads
set late {}
dict for {name entry} $leaves {
  lassign $entry clock time
  if {$clock ne "clk_core" || $time <= $lift_late_ps} continue
  set iterm [[$block findInst [join [lrange [split $name /] 0 end-1] /]] findITerm [lindex [split $name /] end]]
  set buffer [[[$iterm getNet] getFirstOutput] getInst]
  if {![lift_movable $buffer]} {
    puts [format "clock_lift: %s at %.1f ps behind %s, not a buffer of the leaf trees, left" $name $time [$buffer getName]]
    continue
  }
  dict lappend late [$buffer getName] $name
}

set lifts {}
dict for {buffer_name names} $late {
  set buffer [$block findInst $buffer_name]
  set driver [lift_driver $buffer]
  if {$driver eq "NULL" || ![lift_movable $driver]} {
    puts "clock_lift: $buffer_name left, its driver is not a buffer of the leaf trees"
    continue
  }
  set feed [lift_driver $driver]
  if {$feed eq "NULL" || ![string match BUF* [[$feed getMaster] getName]]} {
    puts "clock_lift: $buffer_name left, no buffer ahead of [$driver getName]"
    continue
  }

  # the buffer's place after the lift: its own, or its loads' middle
  set loads {}
  foreach iterm [[[$buffer findITerm Y] getNet] getITerms] {
    if {![$iterm isOutputSignal]} {
      lappend loads [lift_center [$iterm getInst]]
    }
  }
  set place [lift_center $buffer]
  set near 0
  set x_sum 0
  set y_sum 0
  foreach load $loads {
    if {[lift_span $load $place] <= $lift_near_um} {
      set near 1
    }
    incr x_sum [lindex $load 0]
    incr y_sum [lindex $load 1]
  }
  if {!$near} {
    set place [list [expr {$x_sum / [llength $loads]}] [expr {$y_sum / [llength $loads]}]]
  }

  # gain: the driver's stage less the longer wire from the feed
  set wire [expr {$lift_wire_ps_per_um * ([lift_span [lift_center $feed] $place] - [lift_span [lift_center $driver] [lift_center $buffer]])}]
  set gain [expr {[lift_input_arrival $buffer] - [lift_input_arrival $driver] - $wire}]
  set times [lmap name $names { lindex [dict get $leaves $name] 1 }]
  if {$gain < $lift_gain_ps} {
    puts [format "clock_lift: %s left, its loads up to %.1f ps would gain %.1f ps" $buffer_name [tcl::mathfunc::max {*}$times] $gain]
    continue
  }
  set tight ""
  foreach name [balance_below_names [[$buffer findITerm Y] getNet] $leaves] {
    set slack [lift_setup_slack $name]
    if {$slack ne "" && $slack < $gain + $lift_setup_ps} {
      set tight $name
    }
  }
  if {$tight ne ""} {
    puts [format "clock_lift: %s left, %s has less setup slack than the %.1f ps gain" $buffer_name $tight $gain]
    continue
  }

  lappend lifts [list $buffer $driver $feed $near $place]
  puts [format "clock_lift: %s to be fed ahead of %s from %s, its loads up to %.1f ps estimated %.1f ps earlier%s" \
    $buffer_name [$driver getName] [$feed getName] [tcl::mathfunc::max {*}$times] $gain \
    [expr {$near ? "" : ", moved to their middle"}]]
}

# the edits, once every lift is chosen on the routed timing
set feeds {}
foreach lift $lifts {
  lassign $lift buffer driver feed near place
  set input [$buffer findITerm A]
  $input disconnect
  $input connect [[$driver findITerm A] getNet]
  if {!$near} {
    set box [$buffer getBBox]
    $buffer setLocation [expr {[lindex $place 0] - [$box getDX] / 2}] [expr {[lindex $place 1] - [$box getDY] / 2}]
    $buffer setPlacementStatus PLACED
  }
  dict set feeds [$feed getName] 1
  # the tree builder's dummy loads (clkload) go with a driver that has no
  # other load left
  set driven [[$driver findITerm Y] getNet]
  set dummies {}
  set loaded [llength [$driven getBTerms]]
  foreach iterm [$driven getITerms] {
    if {[$iterm isOutputSignal]} continue
    if {[string match clkload* [[$iterm getInst] getName]]} {
      lappend dummies [$iterm getInst]
    } else {
      set loaded 1
    }
  }
  if {!$loaded} {
    puts "clock_lift: [$driver getName] removed with [llength $dummies] dummy loads, no other load left"
    foreach dummy $dummies {
      odb::dbInst_destroy $dummy
    }
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $driven
  }
}

foreach name [dict keys $feeds] {
  set feed [$block findInst $name]
  set master [[$feed getMaster] getName]
  if {[regexp {^BUFx([0-9]+)} $master -> size] && $size < 16} {
    $feed swapMaster [[ord::get_db] findMaster BUFx16f_ASAP7_75t_L]
    puts "clock_lift: $name from $master to BUFx16f"
  }
}
puts "clock_lift: [llength $lifts] leaf buffers lifted"
