# One corner a pass (make sets CORNERS). With both loaded, clk_h takes the
# slow corner's latency up to its divider at the fast corner too, which
# shows hold misses that the fast corner alone does not have.
set from $::env(ECO_FROM)
set ::to $::env(ECO_TO)
set to $::to
source $::env(SCRIPTS_DIR)/load.tcl
# ECO_MODE_SDC names another mode's constraints: the pass repairs that mode,
# and the functional constraints pass on unchanged to the next stage. They
# are read once the routed parasitics are in, since their port budgets count
# from the tree's mean arrival.
if {[info exists ::env(ECO_MODE_SDC)] && $::env(ECO_MODE_SDC) ne ""} {
  set ::mode_sdc $::env(ECO_MODE_SDC)
  close [open $::env(RESULTS_DIR)/${to}_empty.sdc w]
  load_design $from.odb ${to}_empty.sdc
} else {
  set ::mode_sdc ""
  load_design $from.odb $from.sdc
}
set_propagated_clock [all_clocks]

# A net named like an instance loses its parasitics, since SPEF reads the
# net's inner nodes (NET:N) as that instance's pins, and Verilator refuses
# the netlist. The tree builder gives its delay buffers and their nets one
# name.
set block [ord::get_db_block]
foreach net [$block getNets] {
  set name [$net getName]
  if {[$block findInst $name] ne "NULL"} {
    $net rename ${name}_net
    puts "eco: net $name renamed ${name}_net"
  }
}

# routed parasitics
# Extraction runs in a session of its own on the written database, since it
# drops the router's patches from the database that it leaves.
proc read_routed_parasitics {name database} {
  set script $::env(RESULTS_DIR)/$name.extract.tcl
  set channel [open $script w]
  puts $channel "read_db $::env(RESULTS_DIR)/$database.odb"
  puts $channel "source [file dirname [info script]]/via_resistance.tcl"
  puts $channel "define_process_corner -ext_model_index 0 X"
  puts $channel "extract_parasitics -ext_model_file $::env(RCX_RULES)"
  puts $channel "write_spef $::env(RESULTS_DIR)/$name.spef"
  close $channel
  exec $::env(OPENROAD_EXE) -no_init -exit $script >@ stdout 2>@ stderr
  drop_unconnected_nets $::env(RESULTS_DIR)/$name.spef
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $::env(RESULTS_DIR)/$name.spef
  }
}

# A net whose pins a deferred pass changed keeps wires that reach none of
# them, and the extraction writes it with an empty *CONN section, which
# read_spef refuses. Such nets are left out, to be routed by the last pass.
proc drop_unconnected_nets {spef} {
  set input [open $spef]
  set lines [split [read $input] \n]
  close $input
  set kept {}
  set section {}
  set dropped {}
  set state outside
  foreach line $lines {
    if {[string match {\*D_NET *} $line]} {
      set state conn
      set section [list $line]
      set pins 0
      continue
    }
    if {$state eq "outside"} {
      lappend kept $line
      continue
    }
    lappend section $line
    if {$state eq "conn" && [regexp {^\*[IP] } $line]} {
      incr pins
    } elseif {$state eq "conn" && $line eq "*CAP"} {
      set state net
    } elseif {$line eq "*END"} {
      if {$pins} {
        lappend kept {*}$section
      } else {
        lappend dropped [lindex $section 0 1]
      }
      set state outside
    }
  }
  if {[llength $dropped]} {
    set output [open $spef w]
    puts -nonewline $output [join $kept \n]
    close $output
    puts "eco: [llength $dropped] nets without a connected pin left out of [file tail $spef]: [lrange $dropped 0 9]"
  }
}

proc report_slack {label} {
  foreach side {max min} {
    puts [format "eco: %s worst %s slack %.1f ps" $label $side [sta::time_sta_ui [sta::worst_slack_cmd $side]]]
  }
  report_tns
}

proc write_constraints {} {
  if {$::mode_sdc ne ""} {
    file copy -force $::env(RESULTS_DIR)/$::env(ECO_FROM).sdc $::env(RESULTS_DIR)/$::to.sdc
  } else {
    orfs_write_sdc $::env(RESULTS_DIR)/$::to.sdc
  }
}

# the pass's input for extraction; $to.odb is written only once the pass
# has done its work, so that a failed pass leaves no result that make takes
# for a finished one
orfs_write_db $::env(RESULTS_DIR)/${to}_input.odb
read_routed_parasitics ${to}_before ${to}_input
if {$::mode_sdc ne ""} {
  set ::clock_tree_built 1
  read_sdc $::mode_sdc
  set_propagated_clock [all_clocks]
}
report_slack routed
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -format end
report_checks -path_delay min -group_path_count 20 -endpoint_path_count 1 -format end

# clock scripts, in a slow functional pass that names them
set functional [expr {$::mode_sdc eq "" || [string match *.func.sdc $::mode_sdc]}]
if {$::env(CORNERS) eq "slow" && $functional && [info exists ::env(ECO_CLOCK_TCL)] && $::env(ECO_CLOCK_TCL) ne ""} {
  foreach script [split $::env(ECO_CLOCK_TCL) :] {
    source $script
  }
  report_slack balanced
}

set setup_miss [expr {[sta::worst_slack_cmd max] < 0}]
set hold_miss [expr {[sta::worst_slack_cmd min] < 0}]
set design_repair [expr {$::env(CORNERS) eq "slow" && $functional && [info exists ::env(ECO_REPAIR_DESIGN)] && $::env(ECO_REPAIR_DESIGN)}]
set hold_margin [expr {[info exists ::env(ECO_HOLD_MARGIN)] ? $::env(ECO_HOLD_MARGIN) : 5}]

# A clock pass changes the trees alone and routes them, so that the passes
# after it repair against routed clock wires and not against estimates.
set clock_only [expr {[info exists ::env(ECO_CLOCK_ONLY)] && $::env(ECO_CLOCK_ONLY)}]
if {$clock_only} {
  set setup_miss 0
  set hold_miss 0
  set design_repair 0
}

# hold cells on paths that missed setup at SS, which the slow pass lists and
# the fast functional pass takes out or shrinks where hold allows
set listed_file $::env(RESULTS_DIR)/[file rootname $::env(ECO_GUARD)].hold_cells
if {$::env(CORNERS) eq "slow" && $functional} {
  file delete $listed_file
}
set listed_cells {}
if {$::env(CORNERS) eq "fast" && $functional && [file exists $listed_file]} {
  set channel [open $listed_file]
  set listed_cells [string trim [read $channel]]
  close $channel
}

# setup guard
# The slow pass lists the nets within ECO_GUARD_PS of a setup miss, and the
# fast passes leave them alone, as on the global route.
source [file dirname [info script]]/setup_guard.tcl
set guard_file $::env(RESULTS_DIR)/$::env(ECO_GUARD)
set guarded {}
# the functional mode, named or from the database, gives the guard
if {$::env(CORNERS) eq "slow" && $functional} {
  write_setup_guard $guard_file $::env(ECO_GUARD_PS)
} elseif {[file exists $guard_file]} {
  set guarded [read_setup_guard $guard_file]
}

# A pass with ECO_ROUTE 0 leaves its changes placed beside the old wires,
# and the next pass that routes takes them up, so that one detailed route
# serves every corner and mode.
set route [expr {![info exists ::env(ECO_ROUTE)] || $::env(ECO_ROUTE)}]
set deferred [file exists $::env(RESULTS_DIR)/$from.unrouted]
file delete $::env(RESULTS_DIR)/$to.unrouted
if {!$setup_miss && !$hold_miss && !$design_repair && ![llength $listed_cells] && !$clock_only} {
  puts "eco: timing met on the routed layout at $::env(CORNERS), no change"
  if {!$deferred} {
    orfs_write_db $::env(RESULTS_DIR)/$to.odb
    write_constraints
    exit
  }
  if {!$route} {
    orfs_write_db $::env(RESULTS_DIR)/$to.odb
    write_constraints
    close [open $::env(RESULTS_DIR)/$to.unrouted w]
    exit
  }
}

# Listed hold cells go where the worst hold slack through each, less its own
# delay, stays above the margin, since the setup repair removes no buffers
# here. They go ahead of the incremental global route, which stops with
# GRT-0703 on a net that a removal has merged.
proc remove_hold_cells {names margin path_kind} {
  global swap_cell
  foreach name $names {
    set cell [get_cells -quiet $name]
    if {![llength $cell]} continue
    set input [get_pins $name/A]
    set output [get_pins $name/Y]
    set delay [expr {max([get_property $output arrival_min_rise] - [get_property $input arrival_min_rise], \
                         [get_property $output arrival_min_fall] - [get_property $input arrival_min_fall])}]
    set slack [get_property $output slack_min]
    if {$slack - $delay >= $margin} {
      remove_buffers $name
      sta::worst_slack_cmd min
      puts [format "eco: %s removed from %s, hold slack %.1f ps through its %.1f ps" $name $path_kind $slack $delay]
      continue
    }
    # a delay cell that cannot go takes the smallest buffer where hold allows
    set master [get_property $cell ref_name]
    if {[string match HB* $master]} {
      replace_cell $cell $swap_cell
      sta::worst_slack_cmd min
      set swapped_slack [get_property $output slack_min]
      if {$swapped_slack >= $margin} {
        puts [format "eco: %s from %s to %s on %s, hold slack %.1f ps, then %.1f ps" $name $master $swap_cell $path_kind $slack $swapped_slack]
        continue
      }
      replace_cell $cell $master
      sta::worst_slack_cmd min
    }
    puts [format "eco: %s kept, hold slack %.1f ps through its %.1f ps" $name $slack $delay]
  }
}
set swap_cell BUFx2_ASAP7_75t_R
# the memories' 50 ps input hold needs the delay cells that the platform's
# list of cells bars with every *xp* name
unset_dont_use [get_lib_cells */HB*]
remove_hold_cells $listed_cells $hold_margin "a path that misses setup at SS"

# A fast pass cannot see SS, where a delay cell is about twice as slow. In
# run 031 the partition's fast pass put HB4xp67 on a routed event input wire
# for a 1.5 ps miss, and it cost 210 ps at SS, more than the guard's 120 ps.
# The fast passes take the two smaller delay cells only.
if {$::env(CORNERS) eq "fast"} {
  set_dont_use [get_lib_cells {*/HB3xp67_* */HB4xp67_*}]
}

# cells and their places before the repair
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}

remove_fillers
# the repair's rebuffering reads the global router, also in a pass that
# defers routing (a segmentation fault without it)
global_route -start_incremental
# slew and capacitance from the routed parasitics
# The delay cells are barred here, since the repair would otherwise drive a
# long wire from a delay cell.
if {$design_repair} {
  set_dont_use [get_lib_cells */HB*]
  repair_design -slew_margin 10 -cap_margin 10 -verbose
  unset_dont_use [get_lib_cells */HB*]
  if {[info exists ::env(ECO_SLEW_TCL)] && $::env(ECO_SLEW_TCL) ne ""} {
    source $::env(ECO_SLEW_TCL)
  }
}

if {$setup_miss} {
  # buffer removal crashed in stitchTrees on the routed partition (signal 11)
  repair_timing -setup -setup_margin 5 -skip_buffer_removal -verbose
}
if {!$clock_only} {
  set_setup_guard $guarded 1
  repair_timing -hold -hold_margin $hold_margin -verbose
  set_setup_guard $guarded 0
}

# The hold repair can stop short of a scan input (RSZ-0064), as it left the
# top's core_request at -0.4 ps in run 031. A scan input's own setup belongs
# to the shift mode's 10 ns period, so a delay cell goes in front of that
# pin alone, where the functional paths through the same net keep their
# timing. Pins with less than 200 ps of setup slack at this corner are left.
proc repair_scan_input_hold {margin} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set count 0
  foreach path [find_timing_paths -path_delay min -slack_max $margin -group_path_count 1000 -endpoint_path_count 1] {
    set pin [get_property $path endpoint]
    set name [get_full_name $pin]
    if {![string match */SI $name]} continue
    set setup_slack [get_property $pin slack_max]
    if {$setup_slack eq "" || $setup_slack < 200} {
      puts [format "eco: %s hold slack %.1f ps left, setup slack %s ps" $name [get_property $path slack] $setup_slack]
      continue
    }
    set box [[[sta::sta_to_db_pin $pin] getInst] getBBox]
    set location [list [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}]]
    insert_buffer -load_pins $pin -buffer_cell HB1xp67_ASAP7_75t_R -location $location \
      -buffer_name scan_hold -net_name scan_hold_net
    incr count
    puts [format "eco: %s hold slack %.1f ps, delay cell in front of it" $name [get_property $path slack]]
  }
  if {$count} {
    sta::worst_slack_cmd min
  }
  puts "eco: $count scan inputs given a delay cell"
}
if {!$clock_only} {
  repair_scan_input_hold 0
}

# hold cells on the setup paths within a slack, written to a file for the
# fast pass
proc list_hold_cells {slack file} {
  set names {}
  foreach path [find_timing_paths -path_delay max -slack_max $slack -group_path_count 10000 -endpoint_path_count 1] {
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      # ports have no cell
      if {[catch {get_cells -of_objects $pin} cell] || ![llength $cell]} continue
      set name [get_full_name $cell]
      if {[string match hold* $name] && [get_property $pin direction] eq "output"} {
        lappend names $name
      }
    }
  }
  set names [lsort -unique $names]
  set channel [open $file w]
  puts $channel [join $names "\n"]
  close $channel
  return [llength $names]
}

if {$::env(CORNERS) eq "slow" && $functional} {
  set count [list_hold_cells 0 $listed_file]
  puts "eco: $count hold cells on paths that miss setup"
}
detailed_placement
check_placement -verbose
if {!$route} {
  orfs_write_db $::env(RESULTS_DIR)/$to.odb
  write_constraints
  close [open $::env(RESULTS_DIR)/$to.unrouted w]
  puts "eco: changes placed, routing deferred"
  exit
}

# nets that differ from a routed database: pins, or a cell on them added,
# removed, resized or moved
proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}

proc nets_changed_since {block file} {
  set base_db [odb::dbDatabase_create]
  odb::read_db $base_db $file
  set base [[$base_db getChip] getBlock]
  set changed {}
  foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set base_net [$base findNet [$net getName]]
    if {$base_net eq "NULL" || [net_pins $base_net] ne [net_pins $net]} {
      dict set changed [$net getName] $net
    }
  }
  foreach inst [$block getInsts] {
    set base_inst [$base findInst [$inst getName]]
    if {$base_inst ne "NULL"
        && [[$base_inst getMaster] getName] eq [[$inst getMaster] getName]
        && [$base_inst getLocation] eq [$inst getLocation]
        && [$base_inst getOrient] eq [$inst getOrient]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set changed [$net getName] $net
      }
    }
  }
  odb::dbDatabase_destroy $base_db
  return $changed
}

# ECO_ROUTE_BASE names the routed database that a round of passes started
# from. Only the nets that differ from it are routed again, and every other
# wire stays, so that the balanced clock arrivals keep their routed
# parasitics. With no net changed the round's layout is the base's, and the
# detailed router, which takes as long for one net as for fifty, is skipped.
set route_base [expr {[info exists ::env(ECO_ROUTE_BASE)] && $::env(ECO_ROUTE_BASE) ne ""}]
set unchanged 0
if {$route_base} {
  set base_odb $::env(RESULTS_DIR)/$::env(ECO_ROUTE_BASE).odb
  set changed [nets_changed_since $block $base_odb]

  # nets listed by an earlier run of the round on the same base
  set access_list $::env(RESULTS_DIR)/$to.access
  set base_digest [lindex [exec sha256sum $base_odb] 0]
  set access_nets {}
  if {[file exists $access_list]} {
    set handle [open $access_list]
    set lines [split [string trim [read $handle]] \n]
    close $handle
    if {[lindex $lines 0] eq "base $base_digest"} {
      foreach line [lrange $lines 1 end] {
        set net [$block findNet [lindex $line 1]]
        if {[lindex $line 0] ne "net" || $net eq "NULL"} {
          error "eco: $access_list: no net for '$line'"
        }
        lappend access_nets [$net getName]
        dict set changed [$net getName] $net
      }
      puts "eco: [llength $access_nets] nets from $access_list routed again from new guides"
    }
  }
  set unchanged [expr {[dict size $changed] == 0}]
}
if {$route_base && $unchanged} {
  puts "eco: no net differs from $::env(ECO_ROUTE_BASE), its wires stand"
  global_route -end_incremental
} elseif {$route_base} {
  # a net is routed again by the incremental global route once a pin of it
  # is connected again
  dict for {name net} $changed {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    set iterm [lindex [$net getITerms] 0]
    if {$iterm ne ""} {
      $iterm disconnect
      $iterm connect $net
    }
  }
  puts "eco: [dict size $changed] nets differ from $::env(ECO_ROUTE_BASE), routed again"
  global_route -end_incremental

  # The incremental global route gives no guide to a net whose pins share a
  # gcell, and the detailed router leaves a net without guides open. Each
  # such net gets the gcells around its pins on M1 to M3.
  set grid [$block getGCellGrid]
  set grid_x [$grid getGridX]
  set grid_y [$grid getGridY]
  set tech [ord::get_db_tech]
  set guide_layers [list [$tech findLayer M1] [$tech findLayer M2] [$tech findLayer M3]]
  set guided 0
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getWire] ne "NULL" || [llength [$net getGuides]]} continue
    if {[llength [$net getITerms]] < 1 || [llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
    set boxes {}
    foreach iterm [$net getITerms] {
      set box [$iterm getBBox]
      lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    lassign [lindex $boxes 0] x_min y_min x_max y_max
    foreach box $boxes {
      lassign $box x0 y0 x1 y1
      set x_min [expr {min($x_min, $x0)}]
      set y_min [expr {min($y_min, $y0)}]
      set x_max [expr {max($x_max, $x1)}]
      set y_max [expr {max($y_max, $y1)}]
    }
    set x_low [lindex $grid_x [expr {max(0, [lsearch -integer -bisect $grid_x $x_min] - 1)}]]
    set y_low [lindex $grid_y [expr {max(0, [lsearch -integer -bisect $grid_y $y_min] - 1)}]]
    set x_high [lindex $grid_x [expr {min([llength $grid_x] - 1, [lsearch -integer -bisect $grid_x $x_max] + 2)}]]
    set y_high [lindex $grid_y [expr {min([llength $grid_y] - 1, [lsearch -integer -bisect $grid_y $y_max] + 2)}]]
    set rect [odb::new_Rect $x_low $y_low $x_high $y_high]
    foreach layer $guide_layers via_layer [lrange $guide_layers 1 end] {
      if {$via_layer eq ""} {
        set via_layer [lindex $guide_layers 1]
      }
      odb::dbGuide_create $net $layer $via_layer $rect 0
    }
    incr guided
  }
  puts "eco: $guided nets without a global route given guides around their pins"
} else {
  # wires of every net whose pins were added, resized or moved
  set touched {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set now [list [[$inst getMaster] getName] {*}[$inst getLocation]]
    if {[dict exists $before $name] && [dict get $before $name] eq $now} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set touched [$net getName] $net
      }
    }
  }
  dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  puts "eco: [dict size $touched] nets changed"
  global_route -end_incremental

  # every signal wire goes, and the router starts again from the guides,
  # since with the old wires kept it stops on untouched pins (DRT-1231)
  set cleared 0
  foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr cleared
    }
  }
  puts "eco: wires of $cleared nets cleared"

  # guides for every net, since the incremental route leaves out the nets
  # that a deferred pass added
  global_route -congestion_iterations 30
}

# The detailed router can stop on a pin of a kept net that has no access
# point (DRT-1231), although nothing near it changed. A second route in the
# same session reuses the router's state from the stopped one and stays at
# the violations it had. The pin's net, which only the log names, is
# therefore listed in TO.access with the base's digest, and the pass stops.
# The next run of the round routes the listed nets again from new guides.
# The routing layers are the database's, set at the floorplan.
if {!$unchanged && [catch {detailed_route -output_drc $::env(REPORTS_DIR)/${to}_drc.rpt -verbose 1} message]} {
  if {![string match *DRT-1231* $message] || !$route_base} {
    error $message
  }
  flush stdout
  set log $::env(LOG_DIR)/$::env(RUN_LOG_NAME_STEM).log
  set handle [open $log]
  set text [read $handle]
  close $handle
  set pins [regexp -all -inline {\[ERROR DRT-1231\] Pin (\S+) does not have access point} $text]
  if {![llength $pins]} {
    error "eco: DRT-1231 without its pin in $log"
  }
  set pin [lindex $pins end]
  set slash [string last / $pin]
  set inst [$block findInst [string range $pin 0 [expr {$slash - 1}]]]
  if {$inst eq "NULL"} {
    error "eco: no instance for pin $pin"
  }
  set net [[$inst findITerm [string range $pin [expr {$slash + 1}] end]] getNet]
  if {[lsearch -exact $access_nets [$net getName]] >= 0} {
    error "eco: DRT-1231 again at $pin, whose net was routed again from new guides"
  }
  set handle [open $access_list w]
  puts $handle "base $base_digest"
  foreach name [concat $access_nets [list [$net getName]]] {
    puts $handle "net $name"
  }
  close $handle
  error "eco: DRT-1231 at $pin, net [$net getName] listed in $access_list for the next run of the round"
}
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

set open_nets {}
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] eq "NULL"
      && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    lappend open_nets [$net getName]
  }
}
if {[llength $open_nets]} {
  utl::error FLW 1 "eco: [llength $open_nets] nets left without wires: [lrange $open_nets 0 9]"
}
orfs_write_db $::env(RESULTS_DIR)/$to.odb
write_constraints

read_routed_parasitics ${to}_after $to
report_slack repaired
