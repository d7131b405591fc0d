# Held by make ci-place to the placed partition: every endpoint constrained,
# every constraint matching an object, macros legal and every supply pin
# connected. Failures print FAIL; unmatched names print STA's "not found".

set platform $::env(FLOW_HOME)/platforms/asap7
foreach library [concat \
  [glob $platform/lib/NLDM/asap7sc7p5t_*_{R,L,SL}VT_SS_nldm_2*.lib*] \
  $platform/lib/NLDM/fakeregfile_128x64.lib] {
  read_liberty $library
}
read_db $::env(DESIGN_ODB)
read_sdc $::env(CHECK_SDC)
set setup_report [file rootname $::env(DESIGN_ODB)].[file rootname [file tail $::env(CHECK_SDC)]].check_setup.txt
check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks \
  -no_input_delay -no_output_delay > $setup_report
set channel [open $setup_report]
set findings [string trim [read $channel]]
close $channel
if {$findings ne ""} {
  puts "FAIL check_setup\n$findings"
}
puts "endpoints checked: [llength [all_registers -data_pins]] register data pins"

set block [ord::get_db_block]
set core [$block getCoreArea]
set grid [[ord::get_db_tech] getManufacturingGrid]

# macros
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "BLOCK"} {
    continue
  }
  lappend macros $inst
  set name [$inst getName]
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    puts "FAIL macro $name is [$inst getPlacementStatus], not fixed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
      [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    puts "FAIL macro $name lies outside the core"
  }
  lassign [$inst getOrigin] x y
  if {$x % $grid || $y % $grid} {
    puts "FAIL macro $name is off the manufacturing grid"
  }
}
foreach first $macros {
  foreach second $macros {
    if {[$first getName] >= [$second getName]} {
      continue
    }
    set a [$first getBBox]
    set b [$second getBBox]
    if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
      puts "FAIL macros [$first getName] and [$second getName] overlap"
    }
  }
}
puts "macros checked: [llength $macros]"

# supplies
set open 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [$iterm getSigType]
    if {$type ni {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      incr open
      if {$open <= 20} {
        puts "FAIL supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on a $type net"
      }
    }
  }
}
foreach net_name {VDD VSS} {
  if {[catch {check_power_grid -net $net_name -floorplanning} message]} {
    puts "FAIL supply net $net_name: $message"
  }
}
puts "supply pins not connected: $open"
