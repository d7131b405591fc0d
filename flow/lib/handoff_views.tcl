# A mode's constraints at one corner are first written out with every port
# budget a number, and the model is then written from them in a session of
# its own. Once a session has timed the design, as at_mean_arrival does,
# write_timing_model keeps stale delays: the clock-to-output arcs came out
# 28 ps later than from a fresh session.

foreach library $::env(HANDOFF_LIBERTY_FILES) {
  read_liberty $library
}
read_db $::env(HANDOFF_ODB)

# parasitics ahead of the constraints, whose port budgets read the tree
read_spef $::env(HANDOFF_SPEF)
set ::clock_tree_built 1
read_sdc $::env(HANDOFF_SDC)

if {[info exists ::env(HANDOFF_RESOLVED_SDC)]} {
  write_sdc -no_timestamp -digits 4 $::env(HANDOFF_RESOLVED_SDC)
}
if {[info exists ::env(HANDOFF_LIBERTY)]} {
  write_timing_model -library_name [file rootname [file tail $::env(HANDOFF_LIBERTY)]] $::env(HANDOFF_LIBERTY)
}
