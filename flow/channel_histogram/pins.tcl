# Every pin has a fixed place, read from pin_positions.tcl: the events enter
# from the die edge below and the rest faces the top's logic above, with
# clk_core at the middle of the north edge beside the divider. Placed pins
# are left where they are by the flow's pin placement, so the partition's
# abstract does not move with its cell placement, and the top, placed and
# routed on one abstract, fits the partition built after it.
source [file dirname [info script]]/pin_positions.tcl

set unplaced {}
foreach bterm [[ord::get_db_block] getBTerms] {
  foreach bpin [$bterm getBPins] {
    if {[$bpin getPlacementStatus] eq "NONE"} {
      lappend unplaced [$bterm getName]
    }
  }
}
if {[llength $unplaced]} {
  error "pins.tcl: no position for [llength $unplaced] pins: [lrange $unplaced 0 9]"
}
