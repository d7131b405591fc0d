# one corner a session, as sign-off times it: a divided clock's latency
# mixes the corners of one session
source $::env(SCRIPTS_DIR)/load.tcl
set from $::env(ECO_FROM)
set to $::env(ECO_TO)
load_design $from.odb $from.sdc
set_propagated_clock [all_clocks]

# nets named like an instance
# The tree's delay buffers and their output nets share names, which
# Verilator, and so the gate-level checks, refuse.
set block [ord::get_db_block]
foreach net [$block getNets] {
  if {[$block findInst [$net getName]] ne "NULL"} {
    puts "eco: net [$net getName] renamed [$net getName]_net"
    $net rename "[$net getName]_net"
  }
}

# routed parasitics
proc read_routed_parasitics {name} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $::env(RESULTS_DIR)/$name.spef
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $::env(RESULTS_DIR)/$name.spef
  }
}

proc report_slack {label} {
  foreach side {max min} {
    puts [format "eco: %s worst %s slack %.1f ps" $label $side [sta::time_sta_ui [sta::worst_slack_cmd $side]]]
  }
  report_tns
}

read_routed_parasitics ${to}_before
report_slack routed
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -format end
report_checks -path_delay min -group_path_count 20 -endpoint_path_count 1 -format end

set setup_miss [expr {[sta::worst_slack_cmd max] < 0}]
set hold_miss [expr {[sta::worst_slack_cmd min] < 0}]
if {!$setup_miss && !$hold_miss} {
  puts "eco: timing met on the routed layout, no change"
  orfs_write_db $::env(RESULTS_DIR)/$to.odb
  orfs_write_sdc $::env(RESULTS_DIR)/$to.sdc
  exit
}

# cells and their places before the repair
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}

remove_fillers
global_route -start_incremental
# the result buffers' 50 ps input hold needs the delay cells that the
# platform's list of cells bars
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

detailed_route -output_drc $::env(REPORTS_DIR)/${to}_drc.rpt \
  -bottom_routing_layer $::env(MIN_ROUTING_LAYER) \
  -top_routing_layer $::env(MAX_ROUTING_LAYER) \
  -verbose 1
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

read_routed_parasitics ${to}_after
report_slack repaired
orfs_write_db $::env(RESULTS_DIR)/$to.odb
orfs_write_sdc $::env(RESULTS_DIR)/$to.sdc
