# The technology LEF gives the cut layers no resistance, so extraction took
# every via as a short. The platform's via resistances (setRC.tcl, in kohm)
# go onto the cut layers ahead of each extraction, as sign-off's extraction
# has them.
set tech [ord::get_db_tech]
set rc_file [open $::env(PLATFORM_DIR)/setRC.tcl]
set vias 0
foreach line [split [read $rc_file] \n] {
  if {[regexp {^\s*set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)} $line -> name kohm]} {
    [$tech findLayer $name] setResistance [expr {$kohm * 1000.0}]
    incr vias
  }
}
close $rc_file
if {!$vias} {
  error "via_resistance: no via resistance in $::env(PLATFORM_DIR)/setRC.tcl"
}
puts "via_resistance: $vias cut layers"
