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
sta::with_output_to_variable annotation { report_parasitic_annotation }
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated] ||
    ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
  error "unparsed parasitic annotation report: $annotation"
}
set unannotated [expr {$unannotated + $partial}]
puts "CHECK flat_unannotated_drivers_$::env(FLAT_MODE)_$::env(FLAT_CORNER) $unannotated 0 [expr {$unannotated == 0 ? "PASS" : "FAIL"}]"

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
