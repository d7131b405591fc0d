# The chip feeds the top at every crossing of the top's M7 straps with the
# chip's M8 straps. Those run east to west, a pitch apart for each net, VDD a
# quarter pitch above the core's edge and VSS half a pitch above VDD.
# Returns {x y} in microns for each crossing of the net.
proc feed_points {block net_name pitch} {
  set offset [dict get {VDD 0.25 VSS 0.75} $net_name]
  set core [$block getCoreArea]
  set bottom [ord::dbu_to_microns [$core yMin]]
  set top [ord::dbu_to_microns [$core yMax]]
  set columns {}
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach shape [$swire getWires] {
      if {[$shape isVia] || [[$shape getTechLayer] getName] ne "M7"} {
        continue
      }
      set x [ord::dbu_to_microns [expr {([$shape xMin] + [$shape xMax]) / 2}]]
      dict set columns $x [list [ord::dbu_to_microns [$shape yMin]] [ord::dbu_to_microns [$shape yMax]]]
    }
  }
  set points {}
  for {set y [expr {$bottom + $offset * $pitch}]} {$y < $top} {set y [expr {$y + $pitch}]} {
    foreach x [lsort -real [dict keys $columns]] {
      lassign [dict get $columns $x] low high
      if {$y > $low && $y < $high} {
        lappend points [list $x $y]
      }
    }
  }
  return $points
}
