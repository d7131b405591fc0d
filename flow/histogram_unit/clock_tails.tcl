# Late tails of the top's trees on the routed layout, sourced by the last
# ECO round's slow pass ahead of the leaf slew repair. The tails sit in a
# few branches: gated nets whose leaf buffers stand far off behind long
# wire, and gated branches one or two stages deeper than their neighbours.
# Arrivals are late at SS, with the routed parasitics of the pass.

source [file join [file dirname [info script]] clock_arrivals.tcl]

set tail_wire_ps 45.0
set tail_late_ps {clk_core 590.0 clk_h 600.0 clk_q 600.0}
set tail_group_ps 25.0
set tail_floor_ps 500.0
set tail_gain_ps 15.0
set tail_wire_ps_per_um 0.5
set tail_early_ps 560.0
set tail_step_ps 26.0

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
sta::worst_slack_cmd max

# the trees' buffers, inverters and gates with their timer cells
# Database names carry the escapes of the netlist's bus brackets, so the
# timer's objects are kept by database instance.
set tree_cells {}
foreach cell [get_cells -quiet -filter "ref_name =~ BUF* || ref_name =~ INV* || ref_name =~ ICG*"] {
  set inst [sta::sta_to_db_inst $cell]
  dict set tree_cells [$inst getName] [list $inst $cell]
}

proc tail_output {inst} {
  expr {[string match ICG* [[$inst getMaster] getName]] ? [$inst findITerm GCLK] : [$inst findITerm Y]}
}
proc tail_input {inst} {
  expr {[string match ICG* [[$inst getMaster] getName]] ? [$inst findITerm CLK] : [$inst findITerm A]}
}

# late arrival of any of the core clocks at a cell's clock input or output
proc tail_pin_arrival {name direction} {
  set cell [lindex [dict get $::tree_cells $name] 1]
  foreach pin [get_pins -of_objects $cell -filter "direction == $direction"] {
    if {[get_property $pin lib_pin_name] ni {A CLK Y GCLK}} continue
    foreach clock {clk_core clk_h clk_q} {
      set time [balance_arrival $pin $clock]
      if {$time ne ""} {
        return $time
      }
    }
  }
  return ""
}

# The root chains, the dividers' feed and the trunk to the partitions are
# left, since the balance and the partitions' latency set them.
proc tail_movable {name} {
  expr {![regexp {^(clk_core_delay_|clk_h_delay_|clk_q_delay_|clk_trunk|clk_divider_buffer)} $name]
        && ![string match *_balance* $name]}
}

set leaves [balance_leaves]

# registers at the ports, each clock's kept together after the lifts
set port_registers {}
set port_cells {}
foreach port [all_inputs] {
  if {[regexp {^(clk_|rst_|scan_en$|test_mode$)} [get_full_name $port]]} continue
  lappend port_cells {*}[get_fanout -from $port -endpoints_only -flat -only_cells]
}
foreach port [all_outputs] {
  lappend port_cells {*}[get_fanin -to $port -startpoints_only -flat -only_cells]
}
foreach cell $port_cells {
  if {[sta::sta_to_db_inst $cell] eq "NULL"} continue
  set name "[[sta::sta_to_db_inst $cell] getName]/CLK"
  if {[dict exists $leaves $name]} {
    dict set port_registers $name 1
  }
}
puts "clock_tails: [dict size $port_registers] port registers"

# far groups
# A buffer whose loads see more than tail_wire_ps of wire gets a copy of
# itself at each side's far loads, fed from its own input, so that the long
# wire carries one pin and the far loads a short net.
set cloned {}
set clone_index 0
dict for {name entry} $tree_cells {
  lassign $entry inst cell
  set master [[$inst getMaster] getName]
  if {![string match BUF* $master] || ![tail_movable $name]} continue
  set output [[$inst findITerm Y] getNet]
  if {$output eq "NULL" || [$output getSigType] ne "CLOCK"} continue
  set driven [tail_pin_arrival $name output]
  if {$driven eq ""} continue
  set box [$inst getBBox]
  set x_driver [expr {([$box xMin] + [$box xMax]) / 2}]
  set groups {}
  foreach iterm [$output getITerms] {
    if {[$iterm isOutputSignal]} continue
    set load [[$iterm getInst] getName]
    if {![dict exists $tree_cells $load]} continue
    set reached [tail_pin_arrival $load input]
    if {$reached eq "" || $reached - $driven <= $tail_wire_ps} continue
    set load_box [[$iterm getInst] getBBox]
    set x [expr {([$load_box xMin] + [$load_box xMax]) / 2}]
    set y [expr {([$load_box yMin] + [$load_box yMax]) / 2}]
    set side [expr {$x < $x_driver ? "west" : "east"}]
    dict lappend groups $side [list $iterm $x $y [expr {$reached - $driven}]]
  }
  dict for {side group} $groups {
    set x_sum 0
    set y_sum 0
    foreach entry $group {
      incr x_sum [lindex $entry 1]
      incr y_sum [lindex $entry 2]
    }
    set x_new [expr {$x_sum / [llength $group]}]
    set y_new [expr {$y_sum / [llength $group]}]
    set copy [odb::dbInst_create $block [$inst getMaster] clock_far_copy_$clone_index]
    set copy_net [odb::dbNet_create $block clock_far_copy_net_$clone_index]
    incr clone_index
    $copy_net setSigType [$output getSigType]
    $copy setLocation [expr {$x_new - [$box getDX] / 2}] [expr {$y_new - [$box getDY] / 2}]
    $copy setPlacementStatus PLACED
    [$copy findITerm A] connect [[$inst findITerm A] getNet]
    [$copy findITerm Y] connect $copy_net
    set worst 0.0
    foreach entry $group {
      set iterm [lindex $entry 0]
      $iterm disconnect
      $iterm connect $copy_net
      set worst [expr {max($worst, [lindex $entry 3])}]
    }
    dict set cloned $name 1
    puts [format "clock_tails: %s copied to the %s, %d loads behind up to %.1f ps of wire, %.1f um off" \
      $name $side [llength $group] $worst [expr {hypot($x_new - $x_driver, $y_new - ([$box yMin] + [$box yMax]) / 2) / $dbu}]]
  }
}

# the tree cells from a leaf's driver up to the root, nearest first
proc tail_ancestors {leaf_name} {
  set chain {}
  set inst [[ord::get_db_block] findInst [lindex [split $leaf_name /] 0]]
  set iterm [$inst findITerm [lindex [split $leaf_name /] end]]
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} break
    set inst [$driver getInst]
    if {![dict exists $::tree_cells [$inst getName]]} break
    lappend chain $inst
    set net [[tail_input $inst] getNet]
  }
  return $chain
}

# late branch lifts
# Branches below a copied buffer are left to the copy. For the rest, the
# highest cell on a late leaf's way to the root whose leaves all come
# within tail_group_ps of the limit is fed from its driver's input instead,
# which takes one stage off every leaf below it. The new driver must be a
# buffer, because a clock gate slows under the added load. The gain is the
# cell's routed input arrival less the new driver's output arrival and
# tail_wire_ps_per_um of new wire. The moved pin has no routed wire yet, so
# the leaves' new times are estimated from that gain, which reads low.
set estimate {}
dict for {name entry} $leaves {
  dict set estimate $name [lindex $entry 1]
}
set skipped {}
set lifted_leaves {}
set lifted 0
while {$lifted < 40} {
  set latest ""
  dict for {name time} $estimate {
    set clock [lindex [dict get $leaves $name] 0]
    if {$time <= [dict get $tail_late_ps $clock] || [dict exists $skipped $name]} continue
    if {$latest eq "" || $time > [dict get $estimate $latest]} {
      set latest $name
    }
  }
  if {$latest eq ""} break
  set clock [lindex [dict get $leaves $latest] 0]
  set chain [tail_ancestors $latest]
  set chosen ""
  foreach inst $chain {
    if {[dict exists $cloned [$inst getName]]} {
      set chosen ""
      break
    }
    set times [lmap name [balance_below_names [[tail_output $inst] getNet] $leaves] { dict get $estimate $name }]
    if {[lindex [lsort -real $times] 0] < [dict get $tail_late_ps $clock] - $tail_group_ps} break
    set driver [[[tail_input $inst] getNet] getFirstOutput]
    if {$driver eq "NULL"} continue
    set driver_inst [$driver getInst]
    set driver_name [$driver_inst getName]
    if {![dict exists $tree_cells $driver_name] || ![regexp {^BUF} [[$driver_inst getMaster] getName]]
        || ![tail_movable $driver_name]} continue
    set feed [[[$driver_inst findITerm A] getNet] getFirstOutput]
    if {$feed eq "NULL"} continue
    set feed_inst [$feed getInst]
    if {![dict exists $tree_cells [$feed_inst getName]] || ![regexp {^BUF} [[$feed_inst getMaster] getName]]} continue
    lassign [$feed_inst getLocation] x_feed y_feed
    lassign [$inst getLocation] x_cell y_cell
    set wire [expr {$tail_wire_ps_per_um * (abs($x_feed - $x_cell) + abs($y_feed - $y_cell)) / $dbu}]
    set gain [expr {[tail_pin_arrival [$inst getName] input] - [tail_pin_arrival [$feed_inst getName] output] - $wire}]
    if {$gain < $tail_gain_ps || [lindex [lsort -real $times] 0] - $gain < $tail_floor_ps} continue
    set chosen [list $inst $driver_inst $gain]
  }
  if {$chosen eq ""} {
    dict set skipped $latest 1
    continue
  }
  lassign $chosen inst driver_inst gain
  set moved_leaves [balance_below_names [[tail_output $inst] getNet] $leaves]
  set below [lmap name $moved_leaves { dict get $estimate $name }]
  set input [tail_input $inst]
  set output [[$driver_inst findITerm Y] getNet]
  $input disconnect
  $input connect [[$driver_inst findITerm A] getNet]
  foreach name $moved_leaves {
    dict set estimate $name [expr {[dict get $estimate $name] - $gain}]
    dict set lifted_leaves $name 1
  }
  incr lifted
  puts [format "clock_tails: %s fed ahead of %s, its leaves up to %.1f ps less %.1f ps" \
    [$inst getName] [$driver_inst getName] [lindex [lsort -real $below] end] $gain]
  if {[llength [$output getITerms]] == 1} {
    puts "clock_tails: [$driver_inst getName] removed"
    dict unset tree_cells [$driver_inst getName]
    odb::dbInst_destroy $driver_inst
    odb::dbNet_destroy $output
  }
}

# port registers kept together
# Sign-off holds each clock's port registers within 5% of the period of
# their mean, and the lifts move some of them and not others. A port
# register more than tail_port_ps over its clock's port mean moves to the
# leaf net of a register of that clock below the same clock gate, within
# tail_port_um, whose time with tail_wire_ps_per_um of new wire lies within
# tail_port_ps of the mean on either side and comes nearest it. The bound
# below the mean keeps a port register off the early leaves of the clock
# dividers, which sit next to the shot interface near the clock's root.
set tail_port_ps 15.0
set tail_port_um 50.0
set gathered 0
proc tail_gate {net} {
  while {$net ne "NULL"} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} break
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      return [$inst getName]
    }
    if {![regexp {^(BUF|INV)} $master]} break
    set net [[$inst findITerm A] getNet]
  }
  return ""
}
proc tail_leaf_inst {name} {
  [ord::get_db_block] findInst [join [lrange [split $name /] 0 end-1] /]
}
foreach clock {clk_core clk_h clk_q} {
  set names [lmap name [dict keys $port_registers] { expr {[lindex [dict get $leaves $name] 0] eq $clock ? $name : [continue]} }]
  if {[llength $names] < 2} continue
  set mean [balance_mean [lmap name $names { dict get $estimate $name }]]
  foreach name $names {
    if {[dict get $estimate $name] <= $mean + $tail_port_ps} continue
    set inst [tail_leaf_inst $name]
    set clock_iterm [$inst findITerm CLK]
    set gate [tail_gate [$clock_iterm getNet]]
    lassign [$inst getLocation] x y
    set nearest ""
    set best 0.0
    dict for {other entry} $leaves {
      if {[lindex $entry 0] ne $clock || ![string match */CLK $other] || [dict get $estimate $other] > $mean} continue
      lassign [[tail_leaf_inst $other] getLocation] x_other y_other
      set span [expr {(abs($x - $x_other) + abs($y - $y_other)) / double($dbu)}]
      if {$span > $tail_port_um} continue
      set time [expr {[dict get $estimate $other] + $tail_wire_ps_per_um * $span}]
      if {abs($time - $mean) > $tail_port_ps || ($nearest ne "" && abs($time - $mean) >= abs($best - $mean))} continue
      if {[tail_gate [[[tail_leaf_inst $other] findITerm CLK] getNet]] ne $gate} continue
      set nearest $other
      set best $time
    }
    if {$nearest eq ""} continue
    set target [[[tail_leaf_inst $nearest] findITerm CLK] getNet]
    puts [format "clock_tails: port register %s from %.1f ps to the net of %s, estimated %.1f ps, %s port mean %.1f ps" \
      $name [dict get $estimate $name] $nearest $best $clock $mean]
    $clock_iterm disconnect
    $clock_iterm connect $target
    dict set estimate $name $best
    incr gathered
  }
}

# over-lifted gates
# A lift moves every branch below the cell, and a gated branch that it
# takes under tail_early_ps gets BUFx4 delay cells ahead of its gate again.
# The bar carries about 10 ps of margin over what the crossing skew needs,
# because the estimate reads low after a lift.
set delayed 0
dict for {name entry} $tree_cells {
  lassign $entry inst cell
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  set names [balance_below_names [[$inst findITerm GCLK] getNet] $leaves]
  if {![llength $names]} continue
  set moved 0
  foreach leaf $names {
    if {[dict exists $lifted_leaves $leaf]} {
      set moved 1
    }
  }
  if {!$moved} continue
  set latest [lindex [lsort -real [lmap leaf $names { dict get $estimate $leaf }]] end]
  set count [expr {int(floor(($tail_early_ps - $latest) / $tail_step_ps + 0.5))}]
  if {$count <= 0} continue
  set clock_pin ""
  foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
    if {[get_property $pin lib_pin_name] eq "CLK"} {
      set clock_pin $pin
    }
  }
  for {set index 0} {$index < $count} {incr index} {
    insert_buffer -load_pins $clock_pin -buffer_cell BUFx4_ASAP7_75t_L \
      -buffer_name clock_tail_delay -net_name clock_tail_delay_net
  }
  incr delayed
  puts [format "clock_tails: %s delayed by %d buffers, its leaves estimated up to %.1f ps" $name $count $latest]
}
puts "clock_tails: [dict size $cloned] buffers copied, $lifted branches lifted, $gathered port registers moved, $delayed gates delayed"
