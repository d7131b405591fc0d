source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route.odb 5_route.sdc
set_propagated_clock [all_clocks]

# routed parasitics
# One extraction is read into each corner on its own. Read once for both,
# the fast corner's hold came out a few ps away from sign-off's.
proc read_routed_parasitics {name} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $::env(RESULTS_DIR)/$name.spef
  foreach corner {slow fast} {
    read_spef -corner $corner $::env(RESULTS_DIR)/$name.spef
  }
}

proc report_slack {label} {
  foreach side {max min} {
    puts [format "eco: %s worst %s slack %.1f ps" $label $side [sta::time_sta_ui [sta::worst_slack_cmd $side]]]
  }
  report_tns
}

read_routed_parasitics 5_4_eco_before
report_slack routed
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -format end
report_checks -path_delay min -group_path_count 20 -endpoint_path_count 1 -format end

set setup_miss [expr {[sta::worst_slack_cmd max] < 0}]
set hold_miss [expr {[sta::worst_slack_cmd min] < 0}]
if {!$setup_miss && !$hold_miss} {
  puts "eco: timing met on the routed layout, no change"
  orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
  orfs_write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
  exit
}

# cells and their places before the repair
set block [ord::get_db_block]
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}

remove_fillers
global_route -start_incremental
unset_dont_use [get_lib_cells */HB*]
if {$setup_miss} {
  repair_timing -setup -setup_margin 5 -verbose
}
repair_timing -hold -hold_margin 5 -verbose
detailed_placement
check_placement -verbose

# wires of every net whose pins were added, resized or moved
set touched {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list [[$inst getMaster] getName] {*}[$inst getLocation]]
  if {[dict exists $before $name] && [dict get $before $name] eq $now} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] $net
    }
  }
}
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "eco: [dict size $touched] nets rerouted"
global_route -end_incremental

detailed_route -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt \
  -bottom_routing_layer $::env(MIN_ROUTING_LAYER) \
  -top_routing_layer $::env(MAX_ROUTING_LAYER) \
  -verbose 1
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

read_routed_parasitics 5_4_eco_after
report_slack repaired
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
orfs_write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
