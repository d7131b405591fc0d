# Supply rules for a routed database that lost them in a pass through DEF,
# and the supply pins of every cell joined by them. The top of run 008 was
# repaired so; refresh_abstracts.tcl now carries the rules itself.
source $::env(SCRIPTS_DIR)/load.tcl
set design $::env(SUPPLY_DESIGN)
load_design $design.odb $design.sdc
set block [ord::get_db_block]
if {![llength [$block getGlobalConnects]]} {
  add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
  add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
  puts "restore_supplies: supply rules set again"
}
global_connect
set open 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      incr open
    }
  }
}
if {$open} {
  error "restore_supplies: $open supply pins still on no net"
}
orfs_write_db $::env(RESULTS_DIR)/$design.odb
puts "restore_supplies: every supply pin on its net"
