# Chains are stitched by location once the cells have places. Flops are
# grouped by clock branch (the port or the bypass mux that feeds them through
# buffers and clock gates) and ordered in a serpentine within each branch.
# Every chain takes an equal share of each branch, and begins and ends on
# flops of the clock port's own branch, since a timing model has arcs only
# for pins timed by a clock that enters at a port. Where a chain passes from
# one branch to another a lockup latch, clocked by the branch it leaves,
# holds the data for half a cycle against the skew between the branches.
#
# SCAN_PORT_CHAINS names a clock port whose flops form chains of their own
# (at the top, the clk_fab flops on chain 8). Where a scan_in port already
# feeds hardened blocks in series, as the RTL joins them, the blocks stay
# first in the chain, and the chain's flops follow the last block's scan_out.
# The blocks' scan_in pins are then driven as in the RTL, which the
# equivalence check compares; before, with the flops ahead of the blocks,
# the first block's scan_in pins differed from the synthesized netlist.

set block [ord::get_db_block]
set db [ord::get_db]
set chain_count $::env(SCAN_CHAINS)
set lockup_master [$db findMaster DLLx1_ASAP7_75t_R]

proc clock_branch {net} {
  while {1} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      return [$net getName]
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      return [$inst getName]
    }
  }
}

# flops by branch
set branches {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  dict lappend branches [clock_branch [[$inst findITerm CLK] getNet]] $inst
}
set port_chains [expr {[info exists ::env(SCAN_PORT_CHAINS)] ? $::env(SCAN_PORT_CHAINS) : {}}]
set main_chains {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  if {$chain ni [join [dict values $port_chains]]} {
    lappend main_chains $chain
  }
}
set port_branch ""
foreach branch [dict keys $branches] {
  if {[$block findBTerm $branch] ne "NULL" && ![dict exists $port_chains $branch]} {
    set port_branch $branch
  }
}
if {$port_branch eq "" || [llength [dict get $branches $port_branch]] < 2 * [llength $main_chains]} {
  error "scan_stitch: too few flops on a clock port's branch to begin and end [llength $main_chains] chains"
}

# serpentine order in bands of rows
set core [$block getCoreArea]
set band_height [expr {([$core yMax] - [$core yMin]) / (2 * $chain_count)}]
dict for {branch flops} $branches {
  set keyed {}
  foreach inst $flops {
    lassign [$inst getLocation] x y
    set band [expr {($y - [$core yMin]) / $band_height}]
    set along [expr {$band % 2 ? -$x : $x}]
    lappend keyed [list $band $along $inst]
  }
  set ordered {}
  foreach entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
    lappend ordered [lindex $entry 2]
  }
  dict set branches $branch $ordered
}

# each chain: head on the port branch, the other branches, tail on the port branch
proc share {flops chain chain_count} {
  set count [llength $flops]
  return [lrange $flops [expr {$chain * $count / $chain_count}] [expr {($chain + 1) * $count / $chain_count - 1}]]
}

proc net_of_port {block name} {
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "scan_stitch: no port $name"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

# a port branch of its own, shared among its chains
proc port_chain_members {branches port_chains chain} {
  dict for {branch chains} $port_chains {
    set index [lsearch -exact $chains $chain]
    if {$index >= 0} {
      if {![dict exists $branches $branch]} {
        error "scan_stitch: no flops on clock port $branch for chain $chain"
      }
      set members {}
      foreach inst [share [dict get $branches $branch] $index [llength $chains]] {
        lappend members [list $branch $inst]
      }
      return $members
    }
  }
  return {}
}

# scan_in pins of hardened blocks on a net
proc block_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal] && [[[$iterm getInst] getMaster] isBlock]} {
      lappend loads $iterm
    }
  }
  return $loads
}

set lockups 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set members [port_chain_members $branches $port_chains $chain]
  if {![llength $members]} {
    set index [lsearch -exact $main_chains $chain]
    set main_count [llength $main_chains]
    set own [share [dict get $branches $port_branch] $index $main_count]
    set half [expr {[llength $own] / 2}]
    foreach inst [lrange $own 0 [expr {$half - 1}]] {
      lappend members [list $port_branch $inst]
    }
    foreach branch [lsort [dict keys $branches]] {
      if {$branch eq $port_branch || [dict exists $port_chains $branch]} {
        continue
      }
      foreach inst [share [dict get $branches $branch] $index $main_count] {
        lappend members [list $branch $inst]
      }
    }
    foreach inst [lrange $own $half end] {
      lappend members [list $port_branch $inst]
    }
  }

  # hardened blocks in series from the port, left as the RTL joins them
  set shift_net [net_of_port $block "scan_in\[$chain\]"]
  set blocks [block_loads $shift_net]
  while {[llength $blocks]} {
    if {[llength $blocks] > 1} {
      error "scan_stitch: chain $chain feeds [llength $blocks] blocks at once"
    }
    set iterm [lindex $blocks 0]
    set output_pin [string map {scan_in scan_out} [[$iterm getMTerm] getName]]
    set shift_net [[[$iterm getInst] findITerm $output_pin] getNet]
    if {$shift_net eq "NULL"} {
      error "scan_stitch: [[$iterm getInst] getName]/$output_pin drives no net"
    }
    puts "scan_stitch: chain $chain passes through [[$iterm getInst] getName]"
    set blocks [block_loads $shift_net]
  }

  set previous ""
  set previous_branch ""
  foreach member $members {
    lassign $member branch flop
    if {$previous ne "" && $branch ne $previous_branch} {
      set latch_name "scan_lockup_${chain}_$lockups"
      set latch [odb::dbInst_create $block $lockup_master $latch_name]
      lassign [$previous getLocation] x y
      $latch setLocation $x $y
      $latch setPlacementStatus PLACED
      [$latch findITerm CLK] connect [[$previous findITerm CLK] getNet]
      [$latch findITerm D] connect $shift_net
      set shift_net [odb::dbNet_create $block "${latch_name}_q"]
      [$latch findITerm Q] connect $shift_net
      incr lockups
    }
    [$flop findITerm SI] connect $shift_net
    set shift_net [[$flop findITerm QN] getNet]
    if {$shift_net eq "NULL"} {
      set shift_net [odb::dbNet_create $block "[$flop getName]_qn"]
      [$flop findITerm QN] connect $shift_net
    }
    set previous $flop
    set previous_branch $branch
  }

  # the chain's end drives scan_out in place of the RTL's constant
  set out_port [$block findBTerm "scan_out\[$chain\]"]
  set old_net [$out_port getNet]
  if {$old_net ne "NULL"} {
    $out_port disconnect
    if {[llength [$old_net getITerms]] <= 1 && [llength [$old_net getBTerms]] == 0} {
      foreach iterm [$old_net getITerms] {
        odb::dbInst_destroy [$iterm getInst]
      }
      odb::dbNet_destroy $old_net
    }
  }
  $out_port connect $shift_net
  puts "scan_stitch: chain $chain has [llength $members] flops"
}

puts "scan_stitch: [llength [join [dict values $branches]]] flops in $chain_count chains, $lockups lockup latches"
dict for {branch flops} $branches {
  puts "scan_stitch: branch $branch has [llength $flops] flops"
}
