foreach library $::env(FLAT_LIBS) {
  read_liberty $library
}
read_verilog $::env(FLAT_TOP_NETLIST)
read_verilog $::env(FLAT_PARTITION_NETLIST)
link_design $::env(FLAT_TOP)

# partition copies
set partition_name $::env(FLAT_PARTITION)
set partitions [get_cells -filter "ref_name == $partition_name"]
if {[llength $partitions] == 0} {
  error "no instance of $partition_name in $::env(FLAT_TOP)"
}
set partition_paths {}
foreach partition $partitions {
  lappend partition_paths [get_full_name $partition]
}
puts "flat_session: [llength $partitions] copies of $partition_name: [lsort $partition_paths]"

# parasitics
read_spef $::env(FLAT_TOP_SPEF)
foreach partition $partitions {
  read_spef -path [get_full_name $partition] $::env(FLAT_PARTITION_SPEF)
}

# Each partition makes its own clk_h, in phase with the top's, so the clock
# takes the partitions' divider muxes as further source pins.
set sdc_file [open $::env(FLAT_RESOLVED_SDC)]
set sdc_text [read $sdc_file]
close $sdc_file
set muxes [get_cells -hierarchical *u_mux -filter "ref_name =~ AO22*"]
if {[regexp {create_generated_clock -name clk_h [^\n]*\[get_pins \{([^\}]*)\}\]} $sdc_text -> top_pins]} {
  set source_pins $top_pins
  foreach partition $partitions {
    set prefix "[get_full_name $partition]/"
    set own {}
    foreach mux $muxes {
      if {[string first $prefix [get_full_name $mux]] == 0} {
        lappend own $mux
      }
    }
    if {[llength $own] != 1} {
      error "expected one clock mux in [get_full_name $partition], found [llength $own]"
    }
    lappend source_pins [get_full_name [get_pins -of_objects $own -filter "direction == output"]]
  }
  set sdc_text [string map [list "\[get_pins \{$top_pins\}\]" "\[get_pins \{$source_pins\}\]"] $sdc_text]
  puts "flat_session: clk_h sources $source_pins"
}
set flat_sdc "$::env(FLAT_RESOLVED_SDC).flat"
set sdc_file [open $flat_sdc w]
puts -nonewline $sdc_file $sdc_text
close $sdc_file
read_sdc $flat_sdc

# The partitions' SDC derates their typical-only memories, and the top's
# SDC, which is the only one read here, does not name them.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeregfile_128x64]
set_propagated_clock [all_clocks]
sta::worst_slack_cmd max

# {clock seconds}: the late arrival at a pin of each clock's rising source edge, less
# the edge time; with any_edge, of falling source edges through inverters too
proc clock_arrivals {pin {any_edge 0}} {
  set found {}
  set marks [expr {$any_edge ? {[v^]} : {\^}}]
  set paths [[lindex [$pin vertices] 0] path_iterator rise max]
  while {[$paths has_next]} {
    set path [$paths next]
    if {![regexp "^\\S+ \\S+ \\S+ (\\S+) $marks \\(clock (?:prop|ideal)\\)" [$path tag] -> clock]} continue
    set time [expr {[$path arrival] - [[sta::find_clock $clock] time rise]}]
    if {![dict exists $found $clock] || $time > [dict get $found $clock]} {
      dict set found $clock $time
    }
  }
  $paths finish
  return $found
}

# a clock gate or mux of the tree, whose output carries a clock on
proc feeds_clock {pin} {
  foreach output [get_pins -of_objects [get_cells -of_objects $pin] -filter "direction == output"] {
    if {[dict size [clock_arrivals $output 1]]} {
      return 1
    }
  }
  return 0
}

# register and macro clock pins, without the clock gates and muxes of the tree
proc sink_clock_pins {} {
  set sinks {}
  foreach pin [all_registers -clock_pins] {
    if {![feeds_clock $pin]} {
      lappend sinks $pin
    }
  }
  return $sinks
}

proc ps {seconds} {
  return [format %.1f [expr {$seconds * 1e12}]]
}

# a driver with at least one load pin, flat across the hierarchy
proc has_load {pin} {
  set loaded 0
  set connected [$pin connected_pin_iterator]
  while {[$connected has_next]} {
    if {[[$connected next] is_load]} {
      set loaded 1
      break
    }
  }
  $connected finish
  return $loaded
}

# register clock pins whose output is the source of a generated clock, as
# {pin {clocks}}, found from the generated clocks' source pins
proc divider_clock_pins {} {
  set dividers {}
  foreach clock [all_clocks] {
    if {![get_property $clock is_generated]} continue
    foreach source [get_property $clock sources] {
      foreach pin [get_fanin -to $source -flat -startpoints_only] {
        if {[get_property $pin is_register_clock]} {
          dict lappend dividers $pin [get_name $clock]
        }
      }
    }
  }

  # The lockup latch behind a divider on its scan chain is clocked with the
  # divider, ahead of the leaf tree, and is listed with it.
  foreach pin [dict keys $dividers] {
    set outputs [get_pins -of_objects [get_cells -of_objects $pin] -filter "direction == output"]
    foreach endpoint [get_fanout -from $outputs -flat -endpoints_only] {
      set cell [get_cells -of_objects $endpoint]
      if {![string match DLL* [get_property $cell ref_name]] || [get_property $endpoint lib_pin_name] ne "D"} continue
      foreach clock_pin [get_pins -of_objects $cell -filter "is_register_clock"] {
        dict lappend dividers $clock_pin lockup
      }
    }
  }
  return $dividers
}

# sink clock pins without the divider registers
proc leaf_clock_pins {} {
  set dividers [divider_clock_pins]
  set leaves {}
  foreach pin [sink_clock_pins] {
    if {![dict exists $dividers $pin]} {
      lappend leaves $pin
    }
  }
  return $leaves
}

# A test input may change the loaded design here, before anything is counted.
if {[info exists ::env(FLAT_INJECT)] && $::env(FLAT_INJECT) ne ""} {
  puts "flat_session: test input $::env(FLAT_INJECT)"
  source $::env(FLAT_INJECT)
  sta::worst_slack_cmd max
}

# parasitic annotation
# A driver with no load, such as a dummy clock load, a tie cell or an unread
# input, has no parasitics to annotate, so it is counted apart.
sta::with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
set expected {}
set listed {unannotated {} partially {}}
set section ""
foreach line [split $annotation "\n"] {
  set name [string trim $line]
  if {[regexp {^Found (\d+) (unannotated|partially unannotated) drivers\.?$} $name -> count kind]} {
    set section [lindex $kind 0]
    dict set expected $section $count
  } elseif {$name eq ""} {
    continue
  } elseif {$section eq ""} {
    error "unparsed parasitic annotation line: $line"
  } else {
    set pin [sta::find_pin $name]
    if {$pin eq "NULL" || $pin eq ""} {
      error "no pin $name from the parasitic annotation report"
    }
    dict lappend listed $section $pin
  }
}
foreach section {unannotated partially} {
  if {![dict exists $expected $section] || [dict get $expected $section] != [llength [dict get $listed $section]]} {
    error "unparsed parasitic annotation report: $annotation"
  }
}

set unannotated_drivers [dict get $listed partially]
set loadless 0
foreach pin [dict get $listed unannotated] {
  if {[has_load $pin]} {
    lappend unannotated_drivers $pin
  } else {
    incr loadless
  }
}
puts "flat_session: $loadless drivers without loads left out of the annotation count"
foreach pin [lrange $unannotated_drivers 0 9] {
  puts "flat_session: unannotated driver with loads [get_full_name $pin]"
}
set unannotated [llength $unannotated_drivers]
puts "CHECK flat_unannotated_drivers_$::env(FLAT_MODE)_$::env(FLAT_CORNER) $unannotated 0 [expr {$unannotated == 0 ? "PASS" : "FAIL"}]"
