# Runs after clock_tree_synthesis, in its session.

# the clock arrival helpers that the constraints use
source /opt/signoff/sdc.tcl
source [file dirname [info script]]/../lib/clock_tree_procs.tcl

set block [ord::get_db_block]
set db [ord::get_db]
set core [$block getCoreArea]
set row_height [[lindex [$block getRows] 0] getSite]
set row_height [$row_height getHeight]
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# arrivals at the slow corner, in ps, midway between early and late
proc slow_time {corners} {
  if {[dict exists $corners slow]} {
    return [expr {[dict get $corners slow] * 1e12}]
  }
  return [expr {[tcl::mathfunc::max {*}[dict values $corners]] * 1e12}]
}

proc pin_arrival {pin_name} {
  sta::worst_slack_cmd max
  set arrivals [::clock_arrival::at_vertex [lindex [[get_pins $pin_name] vertices] 0] rise]
  if {![dict size $arrivals]} {
    error "clock_tree: no clock arrival at $pin_name"
  }
  return [slow_time [lindex [dict values $arrivals] 0]]
}

proc mean_arrival {clock} {
  lassign [::clock_arrival::measure $clock] name pins means
  return [slow_time $means]
}

# a clock buffer at (x, y) between a net and the given loads; returns its output
proc insert_clock_buffer {net loads name x y {master_name BUFx4_ASAP7_75t_L}} {
  set block [ord::get_db_block]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master_name] $name]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  $buffer setSourceType TIMING
  # a net named like its buffer stops Yosys and Verilator on the netlist
  set output [odb::dbNet_create $block ${name}_net]
  $output setSigType CLOCK
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $output
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $output
  }
  return $output
}

set core_port [$block findBTerm clk_core]
set core_root [$core_port getNet]
lassign [ord::get_die_area] die_left die_bottom die_right die_top
set middle [ord::microns_to_dbu [expr {($die_left + $die_right) / 2}]]

# wide leaves
# A leaf whose registers spread along a boundary path (a channel's
# configuration copy reaches from the registers at the middle to its
# partition's pins) is over the 60 ps clock slew limit at TT behind one
# buffer. Such a leaf is cut into groups at most 40 um across, each behind
# a buffer of its own.
set leaf_span [ord::microns_to_dbu 40.0]
set split 0
foreach net [$block getNets] {
  set driver [$net getFirstOutput]
  if {[$net getSigType] ne "CLOCK" || $driver eq "NULL" || ![regexp {^BUF} [[[$driver getInst] getMaster] getName]]} {
    continue
  }
  set sinks {}
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal] && [is_register [$iterm getInst]]} {
      set box [$iterm getBBox]
      lappend sinks [list $iterm [$box xCenter] [$box yCenter]]
    }
  }
  if {[llength $sinks] < 2} {
    continue
  }
  set xs [lmap sink $sinks {lindex $sink 1}]
  set ys [lmap sink $sinks {lindex $sink 2}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {max($width, $height) <= $leaf_span} {
    continue
  }
  set axis [expr {$width >= $height ? 1 : 2}]
  set groups {}
  set group {}
  foreach sink [lsort -integer -index $axis $sinks] {
    if {[llength $group] && [lindex $sink $axis] - [lindex $group 0 $axis] > $leaf_span} {
      lappend groups $group
      set group {}
    }
    lappend group $sink
  }
  lappend groups $group
  set count 0
  foreach group $groups {
    set x [expr {round([tcl::mathfunc::double [::tcl::mathop::+ {*}[lmap sink $group {lindex $sink 1}]]] / [llength $group])}]
    set y [expr {round([tcl::mathfunc::double [::tcl::mathop::+ {*}[lmap sink $group {lindex $sink 2}]]] / [llength $group])}]
    insert_clock_buffer $net [lmap sink $group {lindex $sink 0}] clk_leaf_split_${split}_$count $x $y
    incr count
  }
  puts [format "clock_tree: %s, %d sinks over %.1f um, split in %d" [$net getName] [llength $sinks] [ord::dbu_to_microns [expr {max($width, $height)}]] $count]
  incr split
}
puts "clock_tree: $split wide leaves split"
estimate_parasitics -placement

# result buffers beside the nearest clk_h register leaf
# Each macro gets a buffer of its own at its clock pin, fed from the net
# ahead of that leaf's driver. It is a BUFx12, since the pin alone is 25 fF. On the leaf itself the macro sat about 45 um
# from the leaf's registers, and the split that the clock slew needs there
# later put it one buffer behind them, about 60 ps after the top's other
# clk_h registers.
set partitions {}
set macro_buffers 0
foreach held $::held_macro_pins {
  lassign $held inst_name pin_name net_name
  set inst [$block findInst $inst_name]
  if {[[$inst getMaster] getName] eq "channel_histogram"} {
    lappend partitions $inst
    continue
  }
  set best ""
  foreach leaf [tree_nets [$block findNet $net_name]] {
    set registers 0
    foreach iterm [$leaf getITerms] {
      if {![$iterm isOutputSignal] && [is_register [$iterm getInst]]} {
        set registers 1
        break
      }
    }
    if {!$registers} {
      continue
    }
    set span [distance $leaf $inst]
    if {$best eq "" || $span < $best_span} {
      set best $leaf
      set best_span $span
    }
  }
  if {$best eq ""} {
    error "clock_tree: no register leaf on $net_name for $inst_name"
  }
  set pin [$inst findITerm $pin_name]
  set feed $best
  set driver [$best getFirstOutput]
  if {$driver ne "NULL" && [regexp {^BUF} [[[$driver getInst] getMaster] getName]]} {
    set feed [[[$driver getInst] findITerm A] getNet]
  }
  set box [$pin getBBox]
  set x [expr {max([$core xMin], [$box xMin] - [ord::microns_to_dbu 2.0])}]
  insert_clock_buffer $feed [list $pin] clk_macro_buffer_$macro_buffers $x [$box yMin] BUFx12_ASAP7_75t_L
  incr macro_buffers
  puts [format "clock_tree: %s/%s behind its own buffer on %s, the net ahead of %s, %.1f um away" \
    $inst_name $pin_name [$feed getName] [$best getName] $best_span]
}

# dividers on a buffer of their own at the port, ahead of the leaf tree
set divider_pins {}
foreach name $::divider_flops {
  set pin [[$block findInst $name] findITerm CLK]
  puts "clock_tree: $name/CLK moved from [[$pin getNet] getName] to clk_divider_buffer"
  lappend divider_pins $pin
}
lassign [[$block findInst [lindex $::divider_flops 0]] getLocation] x y
set divider_clock [insert_clock_buffer $core_root $divider_pins clk_divider_buffer $x [expr {$y - $row_height}]]
set held_loads [list [[$block findInst clk_divider_buffer] findITerm A]]

# divider lockup latches
# The chains are stitched with the dividers on the leaf tree. Ahead of it
# each divider shifts ahead of the next flop of its chain by the leaf
# tree's delay, so each gets a lockup latch on its own clock.
foreach name $::divider_flops suffix {h q} {
  insert_divider_lockup [$block findInst $name] $divider_clock scan_lockup_divider_$suffix
}
set muxes {}
foreach wrapper {clk_h_mux clk_q_mux} {
  set mux [$block findInst [get_full_name [get_cells -hierarchical *${wrapper}.u_mux]]]
  dict set muxes $wrapper $mux
  set pin [$mux findITerm B1]
  $pin disconnect
  $pin connect $core_root
  lappend held_loads $pin
}

# partition trunk
# A root buffer under the port drives one buffer over each pair of
# partitions, which drives the pair's two clock pins, so the four pins see
# equal wire from the port. The root sits at the port to keep the port's
# own net short, since a root at the partitions' row adds about 50 ps to
# the trunk.
set pins {}
foreach inst [lsort -command {apply {{a b} {expr {[lindex [$a getLocation] 0] - [lindex [$b getLocation] 0]}}}} $partitions] {
  set pin [$inst findITerm clk_core]
  set box [$pin getBBox]
  lappend pins [list $pin [expr {([$box xMin] + [$box xMax]) / 2}] [$box yMax]]
}
if {[llength $pins] != 4} {
  error "clock_tree: expected four partition clock pins, found [llength $pins]"
}
set trunk_y [expr {[lindex $pins 0 2] + 4 * $row_height}]
set port_box [$core_port getBBox]
set root_x [expr {([$port_box xMin] + [$port_box xMax]) / 2}]
set trunk_root [insert_clock_buffer $core_root {} clk_trunk_root $root_x [expr {[$core yMax] - $row_height}] BUFx12_ASAP7_75t_L]
set trunk_input [[$block findInst clk_trunk_root] findITerm A]
foreach side {west east} first {0 2} {
  set left [lindex $pins $first]
  set right [lindex $pins [expr {$first + 1}]]
  set x [expr {([lindex $left 1] + [lindex $right 1]) / 2}]
  insert_clock_buffer $trunk_root [list [lindex $left 0] [lindex $right 0]] clk_trunk_$side $x $trunk_y BUFx12_ASAP7_75t_L
}
estimate_parasitics -placement

# the partition's own latency from its clock pin to its boundary registers
set partition_latency $::env(CHANNEL_CLOCK_LATENCY)
puts [format "clock_tree: partition boundary latency %.1f ps" $partition_latency]

proc partition_arrival {pins partition_latency} {
  set total 0.0
  foreach entry $pins {
    set pin [lindex $entry 0]
    set total [expr {$total + [pin_arrival [[$pin getInst] getName]/clk_core]}]
  }
  return [expr {$total / [llength $pins] + $partition_latency}]
}

# root delays
# Each group of the top's registers is delayed at its root, one buffer at a
# time, until its mean arrival is within 15 ps of the latest group, which is
# normally the partitions' registers behind the trunk.
set core_loads {}
foreach iterm [$core_root getITerms] {
  if {$iterm ne $trunk_input && $iterm ni $held_loads && ![$iterm isOutputSignal]} {
    lappend core_loads $iterm
  }
}
set groups [dict create \
  clk_core [list $core_root $core_loads [$core_port getBBox]] \
  clk_h [list [[[dict get $muxes clk_h_mux] findITerm Y] getNet] {} [[dict get $muxes clk_h_mux] getBBox]] \
  clk_q [list [[[dict get $muxes clk_q_mux] findITerm Y] getNet] {} [[dict get $muxes clk_q_mux] getBBox]]]
dict for {clock group} $groups {
  lassign $group net loads box
  if {![llength $loads]} {
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} {
        lappend loads $iterm
      }
    }
  }
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  dict set groups $clock [list $net $loads $x [expr {min([$box yMin], [$core yMax] - 2 * $row_height)}] 0]
}

for {set round 0} {$round < 40} {incr round} {
  set arrivals [dict create partitions [partition_arrival $pins $partition_latency]]
  foreach clock [dict keys $groups] {
    dict set arrivals $clock [mean_arrival $clock]
  }
  set target [tcl::mathfunc::max {*}[dict values $arrivals]]
  puts "clock_tree: round $round mean arrivals [dict map {key value} $arrivals {format %.1f $value}]"
  set added 0
  dict for {clock group} $groups {
    lassign $group net loads x y count
    if {[dict get $arrivals $clock] > $target - 15.0} {
      continue
    }
    set name ${clock}_delay_$count
    set net [insert_clock_buffer $net $loads $name $x [expr {$y - ($count + 1) * $row_height}]]
    dict set groups $clock [list $net $loads $x $y [incr count]]
    incr added
  }
  if {!$added} {
    break
  }
  estimate_parasitics -placement
}
dict for {clock group} $groups {
  puts "clock_tree: $clock delayed by [lindex $group 4] buffers"
}

# bypass inputs
# In the shift mode the muxes pass clk_core in place of the dividers, whose
# outputs come 60 to 70 ps after the port. Each bypass input moves to the
# clk_core tree net that arrives about as late as its divider, so that both
# modes see the divided trees at about the same delay.
proc driver_arrival {net} {
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    return 0.0
  }
  return [pin_arrival [$driver getName]]
}

set core_nets [tree_nets $core_root]
foreach wrapper {clk_h_mux clk_q_mux} {
  set mux [dict get $muxes $wrapper]
  set target [expr {[pin_arrival [$mux getName]/Y] - 40.0}]
  set best ""
  foreach net $core_nets {
    set cost [expr {abs([driver_arrival $net] - $target) + 0.5 * [distance $net $mux]}]
    if {$best eq "" || $cost < $best_cost} {
      set best $net
      set best_cost $cost
    }
  }
  set pin [$mux findITerm B1]
  $pin disconnect
  $pin connect $best
  puts [format "clock_tree: %s/B1 on %s, %.1f ps against %.1f ps" [$mux getName] [$best getName] [driver_arrival $best] $target]
}
estimate_parasitics -placement

# branches left without loads
# Moving the dividers and the bypass inputs off the leaf tree empties some of
# its leaves.
while {[remove_empty_branch $core_root]} {}
estimate_parasitics -placement

report_clock_latency

# repair against the built tree
repair_after_tree $::env(SDC_FUNC)
