# Ports pass on the routed partition: both corners with their routed
# parasitics in one session, and the cells on the input ports' paths resized
# (port_paths.tcl). A second session, flow/lib/eco.tcl as a clock-only pass,
# then legalizes and routes what changed.
set from $::env(ECO_FROM)
set to $::env(ECO_TO)
source $::env(SCRIPTS_DIR)/load.tcl
close [open $::env(RESULTS_DIR)/${to}_empty.sdc w]
load_design $from.odb ${to}_empty.sdc

# routed parasitics, extracted in a session of its own as in eco.tcl
set script $::env(RESULTS_DIR)/$to.extract.tcl
set channel [open $script w]
puts $channel "read_db $::env(RESULTS_DIR)/$from.odb"
puts $channel "source [file dirname [info script]]/via_resistance.tcl"
puts $channel "define_process_corner -ext_model_index 0 X"
puts $channel "extract_parasitics -ext_model_file $::env(RCX_RULES)"
puts $channel "write_spef $::env(RESULTS_DIR)/$to.spef"
close $channel
exec $::env(OPENROAD_EXE) -no_init -exit $script >@ stdout 2>@ stderr
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/$to.spef
}

# the functional constraints once the parasitics are in, since their port
# budgets count from the tree's mean arrival
set ::clock_tree_built 1
read_sdc $::env(ECO_MODE_SDC)
set_propagated_clock [all_clocks]

unset_dont_use [get_lib_cells */HB*]
source [file dirname [info script]]/port_paths.tcl
orfs_write_db $::env(RESULTS_DIR)/$to.odb
file copy -force $::env(RESULTS_DIR)/$from.sdc $::env(RESULTS_DIR)/$to.sdc
