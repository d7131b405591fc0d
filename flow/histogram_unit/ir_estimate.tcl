# The top's static drop, estimated by the flow before routing. Each partition
# and result buffer draws its stated power at the middle of its supply pins,
# as the sign-off's analysis of a black box does, the top's own cells are left
# out, and the chip feeds the grid at the feed points of the integration notes.
source [file join [file dirname [info script]] feed_points.tcl]
read_db $::env(DESIGN_ODB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]

# sheet and cut resistances from the platform's RC settings, whose wire
# figures are per micron at the minimum width
set rc_file [open $::env(PLATFORM_DIR)/setRC.tcl]
foreach line [split [read $rc_file] \n] {
  if {[regexp {^\s*set_layer_rc\s+-layer\s+(M\d)\s+-resistance\s+(\S+)} $line -> name kohm]} {
    set layer [$tech findLayer $name]
    $layer setResistance [expr {$kohm * 1000.0 * [ord::dbu_to_microns [$layer getWidth]]}]
  } elseif {[regexp {^\s*set_layer_rc\s+-via\s+(V\d)\s+-resistance\s+(\S+)} $line -> name kohm]} {
    [$tech findLayer $name] setResistance [expr {$kohm * 1000.0}]
  }
}
close $rc_file

# the power figures are typical, at 0.7 V
set volts 0.7
set powers [dict create channel_histogram [expr {$::env(PARTITION_POWER_MW) / 1000.0}] fakeram_256x64 0.002]
set loaded 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[dict exists $powers $master]} {
    psm::set_inst_power $inst [sta::cmd_scene] [dict get $powers $master]
    incr loaded
  }
}
if {$loaded != 6} {
  error "ir_estimate: expected four partitions and two result buffers, found $loaded"
}
set_pdnsim_net_voltage -net VDD -voltage $volts
set_pdnsim_net_voltage -net VSS -voltage 0

# feed points as the net's only pins
set failed 0
set half [expr {[ord::microns_to_dbu 0.544] / 2}]
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  foreach port [$net getBTerms] {
    foreach pin [$port getBPins] {
      odb::dbBPin_destroy $pin
    }
  }
  set port [lindex [$net getBTerms] 0]
  if {$port eq ""} {
    set port [odb::dbBTerm_create $net ${net_name}_feed]
  }
  set pin [odb::dbBPin_create $port]
  set points [feed_points $block $net_name $::env(M8_PITCH)]
  foreach point $points {
    lassign $point x y
    set x [ord::microns_to_dbu $x]
    set y [ord::microns_to_dbu $y]
    odb::dbBox_create $pin [$tech findLayer M7] [expr {$x - $half}] [expr {$y - $half}] [expr {$x + $half}] [expr {$y + $half}]
  }
  $pin setPlacementStatus FIRM

  set voltage_file $::env(IR_ESTIMATE_DIR)/$net_name.voltage.csv
  file delete $voltage_file
  analyze_power_grid -net $net_name -voltage_file $voltage_file
  if {![file isfile $voltage_file]} {
    error "ir_estimate: no voltages written for $net_name"
  }
  set channel [open $voltage_file]
  gets $channel
  set drop ""
  while {[gets $channel line] >= 0} {
    set voltage [lindex [split $line ,] end]
    set here [expr {$net_name eq "VDD" ? $volts - $voltage : $voltage}]
    if {$drop eq "" || $here > $drop} {
      set drop $here
      set worst [lrange [split $line ,] 0 end-1]
    }
  }
  close $channel
  if {$drop eq ""} {
    error "ir_estimate: $voltage_file holds no voltage"
  }
  puts [format "ir_estimate: %s worst %.1f mV at %s" $net_name [expr {$drop * 1000}] [join $worst { }]]
  set percent [expr {100.0 * $drop / $volts}]
  set pass [expr {$percent <= 2.0}]
  puts [format "CHECK ir_estimate_%s %.2f 2 %s (%d feed points)" $net_name $percent [expr {$pass ? "PASS" : "FAIL"}] [llength $points]]
  if {!$pass} {
    set failed 1
  }
}
exit $failed
