set failed 0
proc figure {name value limit pass} {
  global failed
  puts "CHECK $name $value $limit [expr {$pass ? "PASS" : "FAIL"}]"
  if {!$pass} {
    set failed 1
  }
}

foreach variable {PARTITION_ODB TOP_ODB PARTITION} {
  if {![info exists ::env($variable)]} {
    error "floorplan_figures: $variable is not set"
  }
}

proc read_block {path} {
  if {![file isfile $path]} {
    error "floorplan_figures: no database $path"
  }
  set database [odb::dbDatabase_create]
  odb::read_db $database $path
  set chip [$database getChip]
  if {$chip eq "NULL"} {
    error "floorplan_figures: no design in $path"
  }
  return [$chip getBlock]
}

# partition: cells, taps and macros over the core
set block [read_block $::env(PARTITION_ODB)]
set micron [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $micron / $micron}]
set used 0.0
set counted 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] in {CORE_SPACER CORE_ANTENNACELL} || [string match DECAP* [$master getName]]} continue
  if {[$inst getPlacementStatus] eq "NONE"} {
    error "floorplan_figures: [$inst getName] is not placed"
  }
  set used [expr {$used + double([$master getWidth]) * [$master getHeight] / $micron / $micron}]
  incr counted
}
if {$counted == 0} {
  error "floorplan_figures: no instance in $::env(PARTITION_ODB)"
}
set utilization [expr {100.0 * $used / $core_area}]
puts [format "floorplan_figures: %s has %d instances, %.1f um2 of %.1f um2 core" \
        [$block getName] $counted $used $core_area]
# the specification's 56% is the finished block's figure, set for die cost
figure partition_utilization_pct [format %.2f $utilization] 56 [expr {$utilization >= 56.0}]

# top: gaps between the partition copies, which stand in one row
set block [read_block $::env(TOP_ODB)]
set micron [$block getDbUnitsPerMicron]
set boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $::env(PARTITION)} continue
  set box [$inst getBBox]
  lappend boxes [list [$box xMin] [$box xMax] [$box yMin] [$box yMax] [$inst getName]]
}
if {[llength $boxes] < 2} {
  error "floorplan_figures: [llength $boxes] copies of $::env(PARTITION) in $::env(TOP_ODB)"
}
set boxes [lsort -integer -index 0 $boxes]
set widest 0.0
for {set index 1} {$index < [llength $boxes]} {incr index} {
  lassign [lindex $boxes [expr {$index - 1}]] left_x0 left_x1 left_y0 left_y1 left_name
  lassign [lindex $boxes $index] right_x0 right_x1 right_y0 right_y1 right_name
  if {$right_y0 >= $left_y1 || $left_y0 >= $right_y1} {
    error "floorplan_figures: $left_name and $right_name do not stand side by side"
  }
  set channel [expr {double($right_x0 - $left_x1) / $micron}]
  puts [format "floorplan_figures: channel %.3f um between %s and %s" $channel $left_name $right_name]
  set widest [expr {max($widest, $channel)}]
}
figure partition_channel_um [format %.3f $widest] 8 [expr {$widest <= 8.0}]
exit $failed
