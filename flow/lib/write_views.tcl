# One corner a session: with several loaded, every view gets the slow
# clock-to-output. The inputs get an ideal drive in place of the SDC's
# driving cell, which write_timing_model would count into every arc, and
# scan_en stays free so that the top's shift mode finds the scan arcs.

set corner $::env(VIEW_CORNER)
set platform $::env(FLOW_HOME)/platforms/asap7
set tag [dict get {slow SS fast FF typical TT} $corner]
# the platform's releases: the kit also holds a later FF release of SIMPLE_RVT
set libraries [concat \
  [lsearch -all -inline -not [glob $platform/lib/NLDM/asap7sc7p5t_*_{R,L,SL}VT_${tag}_nldm_2*.lib*] *_250407.*] \
  $platform/lib/NLDM/fakeregfile_128x64.lib]
foreach library $libraries {
  read_liberty $library
}
read_db $::env(DESIGN_ODB)
set ::env(SCAN_EN) model
read_sdc $::env(SDC_FUNC)
set_drive 0 [all_inputs]
source $platform/setRC.tcl
set_wire_rc -clock -layer M5
estimate_parasitics -placement

set design [[ord::get_db_block] getName]
write_timing_model -library_name ${design}_$corner $::env(VIEWS)/${design}_$corner.lib
# a synthesized netlist has no layout, and its Liberty alone serves the
# top's synthesis
if {$corner eq "slow" && ![info exists ::env(VIEWS_LIBERTY_ONLY)]} {
  write_abstract_lef -bloat_occupied_layers $::env(VIEWS)/$design.lef
}
