# The level memories stand in two facing columns at mid-height, flush with the
# west and east core edges, pins toward the logic between them. The lower half
# of the levels goes west. Neighbours in a column are mirrored about their gap,
# so the clock pins of a pair face each other.

set block [ord::get_db_block]
set core [$block getCoreArea]
set memories {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeregfile_128x64"} {
    lappend memories [$inst getName]
  }
}
set memories [lsort -dictionary $memories]
set count [llength $memories]
if {$count < 3} {
  error "expected one level memory a level, found $count"
}

set master [[ord::get_db] findMaster fakeregfile_128x64]
set width [$master getWidth]
set height [$master getHeight]
set gap [ord::microns_to_dbu 4.32]
set middle [expr {([$core yMin] + [$core yMax]) / 2}]
set west_count [expr {($count + 1) / 2}]

foreach name $memories index [lrange {0 1 2 3 4 5} 0 [expr {$count - 1}]] {
  if {$index < $west_count} {
    set x [$core xMin]
    set slot $index
    set column $west_count
    set orientations {MY R180}
  } else {
    set x [expr {[$core xMax] - $width}]
    set slot [expr {$index - $west_count}]
    set column [expr {$count - $west_count}]
    set orientations {R0 MX}
  }
  set column_height [expr {$column * $height + ($column - 1) * $gap}]
  set y [expr {$middle - $column_height / 2 + $slot * ($height + $gap)}]
  place_macro -macro_name $name -orientation [lindex $orientations [expr {$slot % 2}]] \
    -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
}
