# Slow leaf edges of the top's trees on the routed layout, sourced by the
# last ECO round's slow pass with the routed parasitics loaded. The TT clock
# slew limit is applied here at SS, because a leaf buffer left far from its
# registers sets the edge with its wire, and TT then reads nearly what SS
# reads.

set leaf_slew_ps 60.0

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
sta::worst_slack_cmd max

# buffers and inverters of the trees whose loads see an edge over the limit
# The timer's pins are kept by database pin, since database names carry the
# escapes of the netlist's bus brackets and find no pin by name.
set drivers {}
set clock_pins {}
foreach pin [concat [get_pins -quiet -hierarchical */CLK] [get_pins -quiet -hierarchical */clk]] {
  set iterm [sta::sta_to_db_pin $pin]
  if {$iterm eq "NULL"} continue
  dict set clock_pins $iterm $pin
  if {[get_property $pin slew_max] <= $leaf_slew_ps} continue
  set net [$iterm getNet]
  foreach driver [$net getITerms] {
    if {![$driver isOutputSignal]} continue
    set inst [$driver getInst]
    if {[regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
      dict set drivers [$inst getName] $inst
    } else {
      puts "clock_leaf_slew: [get_full_name $pin] [format %.1f [get_property $pin slew_max]] ps behind [$inst getName], not a buffer, left"
    }
  }
}

# leaf driver repair
# The far loads are gathered in groups, each within leaf_split_um of the
# load that opened it, since one buffer at the middle of loads spread on
# both sides of the driver leaves the long wires in place. A driver with no
# near load goes to the middle of its largest group. Every other group gets
# a buffer of its own at its middle, rather than the driver moving there,
# because the middle can fall on a macro, where legalizing puts the driver
# back. That buffer is fed from the driver's own input, beside it, so that
# the group keeps the leaf's depth. Each such buffer is a BUFx12, the size
# of the trees' leaf drivers. A driver near all its loads is sized up.
set leaf_split_um 15.0
dict for {name inst} $drivers {
  set box [$inst getBBox]
  set x_driver [expr {([$box xMin] + [$box xMax]) / 2}]
  set y_driver [expr {([$box yMin] + [$box yMax]) / 2}]
  set near {}
  set far {}
  foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
    if {[$iterm isOutputSignal]} continue
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
      set load_box [[$iterm getInst] getBBox]
      set x [expr {([$load_box xMin] + [$load_box xMax]) / 2}]
      set y [expr {([$load_box yMin] + [$load_box yMax]) / 2}]
    }
    set entry [list $iterm $x $y]
    if {hypot($x - $x_driver, $y - $y_driver) / $dbu > $leaf_split_um} {
      lappend far $entry
    } else {
      lappend near $entry
    }
  }
  if {![llength $far]} {
    if {![string match BUFx12* [[$inst getMaster] getName]]} {
      $inst swapMaster [[ord::get_db] findMaster BUFx12_ASAP7_75t_L]
      puts "clock_leaf_slew: $name to BUFx12, [llength $near] loads"
    }
    continue
  }
  # far loads in groups, each within leaf_split_um of the load that opened it
  set groups {}
  foreach entry $far {
    lassign $entry iterm x y
    set placed 0
    for {set index 0} {$index < [llength $groups]} {incr index} {
      lassign [lindex $groups $index 0] seed_iterm x_seed y_seed
      if {hypot($x - $x_seed, $y - $y_seed) / $dbu <= $leaf_split_um} {
        lset groups $index end+1 $entry
        set placed 1
        break
      }
    }
    if {!$placed} {
      lappend groups [list $entry]
    }
  }
  set groups [lsort -command {apply {{a b} {expr {[llength $b] - [llength $a]}}}} $groups]
  set group_index 0
  foreach group $groups {
    set x_sum 0
    set y_sum 0
    set pins {}
    foreach entry $group {
      lassign $entry iterm x y
      incr x_sum $x
      incr y_sum $y
      lappend pins [dict get $clock_pins $iterm]
    }
    set x_new [expr {$x_sum / [llength $group]}]
    set y_new [expr {$y_sum / [llength $group]}]
    set distance [expr {hypot($x_new - $x_driver, $y_new - $y_driver) / $dbu}]
    if {![llength $near] && $group_index == 0} {
      $inst setLocation [expr {$x_new - [$box getDX] / 2}] [expr {$y_new - [$box getDY] / 2}]
      $inst setPlacementStatus PLACED
      puts [format "clock_leaf_slew: %s moved %.1f um to the middle of %d of its loads" $name $distance [llength $group]]
      incr group_index
      continue
    }
    incr group_index
    insert_buffer -load_pins $pins -buffer_cell BUFx12_ASAP7_75t_L \
      -location [list [expr {double($x_new) / $dbu}] [expr {double($y_new) / $dbu}]] \
      -buffer_name clock_leaf_split -net_name clock_leaf_split_net
    set split_net [[lindex $group 0 0] getNet]
    if {$split_net eq [[$inst findITerm Y] getNet]} {
      error "clock_leaf_slew: no buffer went into the leaf of $name"
    }
    if {[regexp {^BUF} [[$inst getMaster] getName]]} {
      set split_input [[[$split_net getFirstOutput] getInst] findITerm A]
      $split_input disconnect
      $split_input connect [[$inst findITerm A] getNet]
    }
    puts [format "clock_leaf_slew: %s split, %d of its loads %.1f um off behind a buffer of their own" $name [llength $group] $distance]
  }
  # The groups' buffers and their wires load the net ahead of the driver,
  # and a slow edge there delays every leaf below it, so a buffer driving
  # that net goes to BUFx16f.
  if {$group_index > ([llength $near] ? 0 : 1) && [regexp {^BUF} [[$inst getMaster] getName]]} {
    set parent [[[$inst findITerm A] getNet] getFirstOutput]
    if {$parent ne "NULL"} {
      set parent_inst [$parent getInst]
      set parent_master [[$parent_inst getMaster] getName]
      if {[regexp {^BUFx([0-9]+)} $parent_master -> size] && $size < 16} {
        $parent_inst swapMaster [[ord::get_db] findMaster BUFx16f_ASAP7_75t_L]
        puts "clock_leaf_slew: [$parent_inst getName] from $parent_master to BUFx16f, ahead of the split leaf of $name"
      }
    }
  }
}
puts "clock_leaf_slew: [dict size $drivers] leaf drivers repaired"
