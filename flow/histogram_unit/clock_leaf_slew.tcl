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
# A driver whose loads all stand far off goes to their middle. One with a
# far group beside near loads gets a buffer at that group instead, because
# the middle can fall on a macro, where legalizing puts the driver back.
# That buffer is fed from the driver's own input, beside it, so that the far
# group keeps the leaf's depth. That buffer is a BUFx12, the size of the
# trees' leaf drivers, since a BUFx4 leaves a split group of some 30 fF
# with an edge well over the limit. One near its loads is sized up.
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
  set x_sum 0
  set y_sum 0
  set pins {}
  foreach entry $far {
    lassign $entry iterm x y
    incr x_sum $x
    incr y_sum $y
    lappend pins [dict get $clock_pins $iterm]
  }
  set x_new [expr {$x_sum / [llength $far]}]
  set y_new [expr {$y_sum / [llength $far]}]
  set distance [expr {hypot($x_new - $x_driver, $y_new - $y_driver) / $dbu}]
  if {![llength $near]} {
    $inst setLocation [expr {$x_new - [$box getDX] / 2}] [expr {$y_new - [$box getDY] / 2}]
    $inst setPlacementStatus PLACED
    puts [format "clock_leaf_slew: %s moved %.1f um to the middle of its %d loads" $name $distance [llength $far]]
    continue
  }
  insert_buffer -load_pins $pins -buffer_cell BUFx12_ASAP7_75t_L \
    -location [list [expr {double($x_new) / $dbu}] [expr {double($y_new) / $dbu}]] \
    -buffer_name clock_leaf_split -net_name clock_leaf_split_net
  set split_net [[lindex $far 0 0] getNet]
  if {$split_net eq [[$inst findITerm Y] getNet]} {
    error "clock_leaf_slew: no buffer went into the leaf of $name"
  }
  if {[regexp {^BUF} [[$inst getMaster] getName]]} {
    set split_input [[[$split_net getFirstOutput] getInst] findITerm A]
    $split_input disconnect
    $split_input connect [[$inst findITerm A] getNet]
  }
  puts [format "clock_leaf_slew: %s split, %d of its loads %.1f um off behind a buffer of their own" $name [llength $far] $distance]
}
puts "clock_leaf_slew: [dict size $drivers] leaf drivers repaired"
