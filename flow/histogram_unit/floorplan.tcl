# Partitions stand in a row along the south edge, channel 0 to the west. The
# result buffers sit at the north edge either side of the middle, pins toward
# the formatter, stream logic and clock unit between them.

source [file join [file dirname [info script]] layout.tcl]

set block [ord::get_db_block]
set core [$block getCoreArea]

set channels {}
set buffers {}
foreach inst [$block getInsts] {
  switch [[$inst getMaster] getName] {
    channel_histogram { lappend channels [$inst getName] }
    fakeram_256x64 { lappend buffers [$inst getName] }
  }
}
if {[llength $channels] != 4 || [llength $buffers] != 2} {
  error "expected four partitions and two result buffers, found [llength $channels] and [llength $buffers]"
}

foreach name [lsort -dictionary $channels] origin [partition_origins] {
  lassign $origin x y
  place_macro -macro_name $name -orientation R0 \
    -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
}

set master [[ord::get_db] findMaster fakeram_256x64]
set width [$master getWidth]
set top [expr {[$core yMax] - [$master getHeight]}]
set middle [expr {([$core xMin] + [$core xMax]) / 2}]
set gap [ord::microns_to_dbu 8.0]
set places [list \
  [list [expr {$middle - $gap - $width}] MY] \
  [list [expr {$middle + $gap}] R0]]
foreach name [lsort -dictionary $buffers] place $places {
  lassign $place x orientation
  place_macro -macro_name $name -orientation $orientation \
    -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $top]]
}
