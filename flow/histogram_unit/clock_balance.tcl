# Leaf balance of the top's trees on the routed layout, sourced by the
# ECO's slow pass with the routed parasitics loaded. The tree stage balances
# on placement estimates, and routing moves the gated branches unevenly.
# Every change here moves whole branches, and the ECO's repair passes then
# follow on the data paths.

set balance_step_ps 26.0
set balance_late_ps 20.0
set balance_early_ps 45.0
set balance_bypass_ps 10.0

source [file join [file dirname [info script]] clock_arrivals.tcl]

set block [ord::get_db_block]
sta::worst_slack_cmd max
set partition_times {}
foreach cell [get_cells -filter "ref_name == channel_histogram"] {
  lappend partition_times [expr {[balance_arrival [get_pins [get_full_name $cell]/clk_core] clk_core] + $::env(CHANNEL_CLOCK_LATENCY)}]
}
puts [format "clock_balance: partition leaves at %.1f ps from their views" [balance_mean $partition_times]]

proc balance_report {label} {
  set leaves [balance_leaves]
  foreach clock {clk_core clk_h clk_q} {
    set times {}
    dict for {name entry} $leaves {
      if {[lindex $entry 0] eq $clock} {
        lappend times [lindex $entry 1]
      }
    }
    set times [lsort -real $times]
    puts [format "clock_balance: %s %s top leaves %d, %.1f to %.1f ps, mean %.1f ps" $label $clock \
      [llength $times] [lindex $times 0] [lindex $times end] [balance_mean $times]]
  }
  return $leaves
}
set leaves [balance_report before]

# balance target
# The median of the top's clk_core leaves is taken, since most crossing
# registers are on clk_core.
set times {}
dict for {name entry} $leaves {
  if {[lindex $entry 0] eq "clk_core"} {
    lappend times [lindex $entry 1]
  }
}
set target [lindex [lsort -real $times] [expr {[llength $times] / 2}]]
puts [format "clock_balance: target %.1f ps" $target]

# root shift of a divided clock
# Its own delay buffers sit between the bypass mux and the tree, so that
# further ones go where that chain ends. The clk_h domain also holds the
# partitions' clk_h registers, which arrive close to their boundary
# registers, so the top's latest clk_h leaf is kept within
# balance_domain_ps of the partitions' leaves. The rest of the domain limit
# is left for routing and for the partitions' own spread.
set balance_domain_ps 90.0
foreach {clock mux} {clk_h u_clock_reset.u_clk_h_mux.u_mux clk_q u_clock_reset.u_clk_q_mux.u_mux} {
  set times {}
  dict for {name entry} $leaves {
    if {[lindex $entry 0] eq $clock} {
      lappend times [lindex $entry 1]
    }
  }
  set count [expr {int(floor(($target - [balance_mean $times]) / $balance_step_ps + 0.5))}]
  if {$clock eq "clk_h"} {
    set latest [tcl::mathfunc::max {*}$times]
    set room [expr {int(floor(([balance_mean $partition_times] + $balance_domain_ps - $latest) / $balance_step_ps))}]
    if {$room < $count} {
      puts [format "clock_balance: clk_h root shift held to %d buffers, its latest top leaf at %.1f ps" [expr {max($room, 0)}] $latest]
      set count $room
    }
  }
  if {$count <= 0} continue
  set net [[[sta::sta_to_db_inst [get_cells $mux]] findITerm Y] getNet]
  while {[llength [$net getITerms]] == 2} {
    set load ""
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} {
        set load [$iterm getInst]
      }
    }
    if {![string match ${clock}_delay_* [$load getName]]} break
    set net [[$load findITerm Y] getNet]
  }
  # each buffer goes between the chain's last buffer and the net's loads,
  # and the net keeps its name on the new buffer's output
  for {set index 0} {$index < $count} {incr index} {
    set buffer [insert_buffer -net [get_nets [$net getName]] -buffer_cell BUFx4_ASAP7_75t_L \
      -buffer_name ${clock}_balance -net_name ${clock}_balance_net]
    puts "clock_balance: $clock root delayed by [get_full_name $buffer]"
  }
}
set leaves [balance_report "after root shift"]

# balancing buffers ahead of late branches
# A load of a buffer that the tree builder added for delay alone, below
# which every leaf is late, moves ahead of that buffer, one load at a time
# from the latest, since such buffers stand in chains. A buffer left without
# loads goes.
proc balance_load_times {iterm leaves} {
  set inst [$iterm getInst]
  set name "[$inst getName]/[[$iterm getMTerm] getName]"
  if {[dict exists $leaves $name]} {
    return [list [lindex [dict get $leaves $name] 1]]
  }
  set master [[$inst getMaster] getName]
  if {[string match ICG* $master]} {
    return [balance_below [[$inst findITerm GCLK] getNet] $leaves]
  }
  if {[regexp {^(BUF|INV)} $master]} {
    return [balance_below [[$inst findITerm Y] getNet] $leaves]
  }
  return {}
}

while {1} {
  set chosen ""
  set chosen_earliest 0
  foreach inst [$block getInsts] {
    if {![string match delaybuf_* [$inst getName]]} continue
    foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
      if {[$iterm isOutputSignal]} continue
      set times [balance_load_times $iterm $leaves]
      if {![llength $times]} continue
      set earliest [lindex [lsort -real $times] 0]
      if {$earliest >= $target + $balance_bypass_ps && $earliest > $chosen_earliest} {
        set chosen [list $inst $iterm]
        set chosen_earliest $earliest
      }
    }
  }
  if {$chosen eq ""} break
  lassign $chosen inst iterm
  set input [[$inst findITerm A] getNet]
  set output [[$inst findITerm Y] getNet]
  $iterm disconnect
  $iterm connect $input
  puts [format "clock_balance: %s/%s moved ahead of %s, its leaves from %.1f ps" \
    [[$iterm getInst] getName] [[$iterm getMTerm] getName] [$inst getName] $chosen_earliest]
  if {[llength [$output getITerms]] == 1} {
    puts "clock_balance: [$inst getName] removed"
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $output
  }
  set leaves [balance_leaves]
}
set leaves [balance_report "after bypass"]

# late leaf drivers, the buffers that drive leaves directly
foreach inst [$block getInsts] {
  if {![string match BUFx4_* [[$inst getMaster] getName]]} continue
  set output [[$inst findITerm Y] getNet]
  if {$output eq "NULL"} continue
  set drives_leaf 0
  foreach iterm [$output getITerms] {
    if {[dict exists $leaves "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]} {
      set drives_leaf 1
    }
  }
  if {!$drives_leaf} continue
  set times [balance_below $output $leaves]
  if {![llength $times]} continue
  set latest [lindex [lsort -real $times] end]
  if {$latest < $target + $balance_late_ps} continue
  replace_cell [get_cells [$inst getName]] BUFx12_ASAP7_75t_L
  puts [format "clock_balance: %s to BUFx12, its leaves up to %.1f ps" [$inst getName] $latest]
}
set leaves [balance_report "after upsizing"]

# early gated branches
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  set clock_pin [$inst findITerm CLK]
  set times [balance_below [[$inst findITerm GCLK] getNet] $leaves]
  if {![llength $times]} continue
  set latest [lindex [lsort -real $times] end]
  set count [expr {int(floor(($target - $latest) / $balance_step_ps))}]
  if {$target - $latest < $balance_early_ps || $count <= 0} continue
  for {set index 0} {$index < $count} {incr index} {
    insert_buffer -load_pins [get_pins [$inst getName]/CLK] -buffer_cell BUFx4_ASAP7_75t_L \
      -buffer_name clock_gate_balance -net_name clock_gate_balance_net
  }
  puts [format "clock_balance: %s delayed by %d buffers, its leaves up to %.1f ps" [$inst getName] $count $latest]
}
set leaves [balance_report after]
