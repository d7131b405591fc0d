# One corner a session: with several loaded, every view gets the slow
# clock-to-output. The constraints come without the driving cell, which
# write_timing_model would count into every arc, and scan_en stays free so
# that the top's shift mode finds the scan arcs.

set corner $::env(VIEW_CORNER)
set platform $::env(FLOW_HOME)/platforms/asap7
set tag [dict get {slow SS fast FF typical TT} $corner]
foreach library [concat \
  [glob $platform/lib/NLDM/asap7sc7p5t_*_{R,L,SL}VT_${tag}_nldm_2*.lib*] \
  $platform/lib/NLDM/fakeregfile_128x64.lib] {
  read_liberty $library
}
read_db $::env(DESIGN_ODB)

# parasitics ahead of the constraints, whose port budgets read the tree
read_spef $::env(DESIGN_SPEF)
set ::clock_tree_built 1
set ::env(SCAN_EN) model
read_sdc $::env(SDC_VIEWS)

set design [[ord::get_db_block] getName]
write_timing_model -library_name ${design}_$corner $::env(VIEWS)/${design}_$corner.lib
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $::env(VIEWS)/$design.lef
}
