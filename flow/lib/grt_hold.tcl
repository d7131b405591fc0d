# Hold repair on the globally routed database, one mode a pass, ahead of
# detailed routing. Hold at the fast corner and in the shift mode is
# repaired here, where only guides change, because an ECO on the routed top
# makes the detailed router reroute every net and stop (segfault after
# checkConnectivity breaks). Each pass loads one corner, since with both
# loaded a divided clock takes the slow latency up to its divider at the
# other corner too. A slow pass first lists the nets within GRT_GUARD_PS of
# a setup miss at SS, and the hold passes leave those nets alone, so that
# delay cells at the fast corner keep off the slow corner's setup paths.
set from $::env(GRT_FROM)
set to $::env(GRT_TO)
source $::env(SCRIPTS_DIR)/load.tcl

# GRT_MODE_SDC names another mode's constraints, read once the parasitics
# are in, since their port budgets count from the tree's mean arrival; the
# functional constraints pass on unchanged
set mode_sdc ""
if {[info exists ::env(GRT_MODE_SDC)]} {
  set mode_sdc $::env(GRT_MODE_SDC)
}
if {$mode_sdc ne ""} {
  close [open $::env(RESULTS_DIR)/${to}_empty.sdc w]
  load_design $from.odb ${to}_empty.sdc
} else {
  load_design $from.odb $from.sdc
}

# global route again, for its parasitics
pin_access
global_route -congestion_iterations 30
set_propagated_clock [all_clocks]
estimate_parasitics -global_routing
if {$mode_sdc ne ""} {
  set ::clock_tree_built 1
  read_sdc $mode_sdc
  set_propagated_clock [all_clocks]
  estimate_parasitics -global_routing
}

proc report_slack {label} {
  foreach side {max min} {
    puts [format "grt_hold: %s worst %s slack %.1f ps" $label $side [sta::time_sta_ui [sta::worst_slack_cmd $side]]]
  }
}

report_slack "global route at $::env(CORNERS)"

# guard list at the slow corner
source [file dirname [info script]]/setup_guard.tcl
set guard_file $::env(RESULTS_DIR)/$::env(GRT_GUARD)
if {$::env(CORNERS) eq "slow"} {
  write_setup_guard $guard_file $::env(GRT_GUARD_PS)
  exit
}
set guarded [read_setup_guard $guard_file]
set_setup_guard $guarded 1
puts "grt_hold: [llength $guarded] nets guarded"
report_checks -path_delay min -group_path_count 20 -endpoint_path_count 1 -format end

# repair
# the memories' 50 ps input hold needs the delay cells that the platform's
# list of cells bars with every *xp* name
if {[sta::worst_slack_cmd min] < 0} {
  unset_dont_use [get_lib_cells */HB*]
  global_route -start_incremental
  repair_timing -hold -hold_margin 5 -verbose
  detailed_placement
  check_placement -verbose
  global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_$to.rpt
  estimate_parasitics -global_routing
  report_slack repaired
} else {
  puts "grt_hold: hold met at $::env(CORNERS), no change"
}

# the guard is written with the database, so it is lifted on both branches
set_setup_guard $guarded 0

write_guides $::env(RESULTS_DIR)/route.guide
orfs_write_db $::env(RESULTS_DIR)/$to.odb
if {$mode_sdc ne ""} {
  file copy -force $::env(RESULTS_DIR)/$from.sdc $::env(RESULTS_DIR)/$to.sdc
} else {
  orfs_write_sdc $::env(RESULTS_DIR)/$to.sdc
}
