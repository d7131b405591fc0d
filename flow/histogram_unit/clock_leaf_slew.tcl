# Slow leaf edges of the top's trees on the routed layout, sourced by the
# last ECO round's slow pass with the routed parasitics loaded. In run 017
# the tree builder left a leaf buffer of clk_q 30 um from its 15 registers,
# and sign-off read 128.6 ps of clock slew at TT against 60. Such a wire
# dominates the edge, so that TT reads nearly what SS reads (133 ps), and
# the limit is applied at SS.

set leaf_slew_ps 60.0
set leaf_move_um 5.0

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
sta::worst_slack_cmd max

# buffers and inverters of the trees whose loads see an edge over the limit
set drivers {}
foreach pin [concat [get_pins -quiet -hierarchical */CLK] [get_pins -quiet -hierarchical */clk]] {
  if {[get_property $pin slew_max] <= $leaf_slew_ps} continue
  set iterm [sta::sta_to_db_pin $pin]
  if {$iterm eq "NULL"} continue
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

# each such driver goes to the middle of its loads, and one that stands
# there already is sized up
dict for {name inst} $drivers {
  set net [[$inst findITerm Y] getNet]
  set x_sum 0
  set y_sum 0
  set count 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
      set box [[$iterm getInst] getBBox]
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    incr x_sum $x
    incr y_sum $y
    incr count
  }
  if {!$count} continue
  set box [$inst getBBox]
  set x_now [expr {([$box xMin] + [$box xMax]) / 2}]
  set y_now [expr {([$box yMin] + [$box yMax]) / 2}]
  set x_new [expr {$x_sum / $count}]
  set y_new [expr {$y_sum / $count}]
  set distance [expr {hypot($x_new - $x_now, $y_new - $y_now) / $dbu}]
  if {$distance > $leaf_move_um} {
    $inst setLocation [expr {$x_new - [$box getDX] / 2}] [expr {$y_new - [$box getDY] / 2}]
    $inst setPlacementStatus PLACED
    puts [format "clock_leaf_slew: %s moved %.1f um to the middle of its %d loads" $name $distance $count]
  } elseif {![string match BUFx12* [[$inst getMaster] getName]]} {
    replace_cell [get_cells $name] BUFx12_ASAP7_75t_L
    puts "clock_leaf_slew: $name to BUFx12, $count loads"
  }
}
puts "clock_leaf_slew: [dict size $drivers] leaf drivers repaired"
