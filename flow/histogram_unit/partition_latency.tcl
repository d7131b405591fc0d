# Prints the partition's boundary latency for CHANNEL_CLOCK_LATENCY: the
# mean clock arrival, at the slow corner, of the registers that capture its
# input ports or drive its output ports, from its clk_core pin, at the
# corner of LATENCY_CORNER (slow unless given). Reads the
# partition's database with its SPEF (DESIGN_SPEF), or with placement
# parasitics where there is none yet.

set platform $::env(FLOW_HOME)/platforms/asap7
set tag SS
if {[info exists ::env(LATENCY_CORNER)]} {
  set tag [dict get {slow SS fast FF} $::env(LATENCY_CORNER)]
}
foreach library [concat \
  [lsearch -all -inline -not [glob $platform/lib/NLDM/asap7sc7p5t_*_{R,L,SL}VT_${tag}_nldm_2*.lib*] *_250407.*] \
  $platform/lib/NLDM/fakeregfile_128x64.lib] {
  read_liberty $library
}
read_db $::env(DESIGN_ODB)
if {[info exists ::env(DESIGN_SPEF)]} {
  read_spef $::env(DESIGN_SPEF)
} else {
  source $platform/setRC.tcl
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
}
set ::clock_tree_built 1
set ::env(SCAN_EN) model
read_sdc $::env(SDC_VIEWS)
source [file join [file dirname [info script]] .. lib partition_clock_slew.tcl]
set_input_transition [dict get $::clock_pin_slew [dict get {SS slow FF fast} $tag]] [get_ports clk_core]
set_propagated_clock [all_clocks]
source /opt/signoff/sdc.tcl

set block [ord::get_db_block]

proc is_register {inst} {
  return [regexp {^(SDF|DFF)} [[$inst getMaster] getName]]
}

# registers within three cells of an input port
proc captures {net depth} {
  set found {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[is_register $inst]} {
      if {[[$iterm getMTerm] getName] eq "D"} {
        lappend found [$inst getName]
      }
    } elseif {$depth < 3 && ![$inst isBlock]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend found {*}[captures [$output getNet] [expr {$depth + 1}]]
        }
      }
    }
  }
  return $found
}

# the register behind an output port's buffers
proc launches {net} {
  while {1} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return {}
    }
    set inst [$driver getInst]
    if {[is_register $inst]} {
      return [list [$inst getName]]
    }
    if {![regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]]} {
      return {}
    }
    set net [[$inst findITerm A] getNet]
  }
}

set registers {}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [regexp {^(clk_core|scan_|test_mode)} [$bterm getName]]} {
    continue
  }
  if {[$bterm getIoType] eq "INPUT"} {
    lappend registers {*}[captures $net 0]
  } else {
    lappend registers {*}[launches $net]
  }
}

sta::worst_slack_cmd max
set times {}
foreach name [lsort -unique $registers] {
  set arrivals [::clock_arrival::at_vertex [lindex [[get_pins $name/CLK] vertices] 0] rise]
  dict for {clock corners} $arrivals {
    # the divider sits on the clock pin itself and is no boundary register
    if {[set time [expr {[lindex [dict values $corners] 0] * 1e12}]] > 20.0} {
      lappend times $time
    }
  }
}
if {![llength $times]} {
  error "partition_latency: no boundary register with a clock arrival"
}
puts [format "partition_latency: $tag %d boundary registers, %.1f to %.1f ps, mean %.1f ps" [llength $times] \
  [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times] [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]]
