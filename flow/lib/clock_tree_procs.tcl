proc is_register {inst} {
  return [regexp {^(SDF|DFF|DLL)} [[$inst getMaster] getName]]
}

# buffered nets of a tree, from its root down to the gates, registers and macros
proc tree_nets {root} {
  set nets [list $root]
  set queue [list $root]
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {![regexp {^(BUF|INV|CKINV)} [[$inst getMaster] getName]]} {
        continue
      }
      set output [[$inst findITerm Y] getNet]
      if {$output ne "NULL" && [lsearch -exact $nets $output] < 0} {
        lappend nets $output
        lappend queue $output
      }
    }
  }
  return $nets
}

proc distance {net inst} {
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    set box [[lindex [$net getBTerms] 0] getBBox]
    set x [$box xCenter]
    set y [$box yCenter]
  } else {
    lassign [[$driver getInst] getLocation] x y
  }
  lassign [$inst getLocation] inst_x inst_y
  return [ord::dbu_to_microns [expr {abs($x - $inst_x) + abs($y - $inst_y)}]]
}

# scan pins that a net reaches through buffers and inverters: flops' SI and
# hardened blocks' scan_in
proc scan_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set pin [[$iterm getMTerm] getName]
    if {$pin eq "SI" || ([[$inst getMaster] isBlock] && [string match scan_in* $pin])} {
      lappend loads $iterm
    } elseif {[regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
      set output [$inst findITerm Y]
      if {[$output getNet] ne "NULL"} {
        set loads [concat $loads [scan_loads [$output getNet]]]
      }
    }
  }
  return $loads
}

# A divider moved from the leaf tree to the trunk after the chains were
# stitched shifts ahead of the next flop of its chain by the leaf tree's
# delay. A lockup latch on the divider's own clock, transparent while it is
# low, holds the shifted bit for half a cycle, as the chain stitch does where
# a chain changes branch. The latch takes the divider's one scan load, a
# flop's SI pin or a scan_out port.
proc insert_divider_lockup {divider clock_net name} {
  set block [ord::get_db_block]
  set shift_net [[$divider findITerm QN] getNet]
  set loads [scan_loads $shift_net]
  set ports [$shift_net getBTerms]
  if {[llength $loads] + [llength $ports] != 1} {
    error "insert_divider_lockup: expected one scan load after [$divider getName], found [llength $loads] pins and [llength $ports] ports"
  }
  set lockup [odb::dbInst_create $block [[ord::get_db] findMaster DLLx1_ASAP7_75t_R] $name]
  lassign [$divider getLocation] x y
  $lockup setLocation $x $y
  $lockup setPlacementStatus PLACED
  [$lockup findITerm CLK] connect $clock_net
  set output [odb::dbNet_create $block ${name}_q]
  [$lockup findITerm Q] connect $output
  foreach load [concat $loads $ports] {
    set input [$load getNet]
    $load disconnect
    $load connect $output
    if {[string match *ITerm* $load]} {
      puts "insert_divider_lockup: [[$load getInst] getName]/[[$load getMTerm] getName] behind $name"
    } else {
      puts "insert_divider_lockup: port [$load getName] behind $name"
    }
  }
  [$lockup findITerm D] connect $input
}

# A divider flop reaches its bypass mux through the buffers and inverters
# that also drive its phase enable, behind nets that placement kept from
# buffering. A clock inverter of its own then drives the mux, so the phase
# nets become plain data nets that repair may buffer, and only the two short
# clock nets stay kept. Returns the divider.
proc split_divider_output {mux_inst data_buffer_name data_net_name inverter_name clock_net_name} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set mux_input [$mux_inst findITerm A1]
  set net [$mux_input getNet]
  set inversions 0
  while {1} {
    $net setDoNotTouch 0
    set driver [$net getFirstOutput]
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match SDFH* $master]} {
      break
    }
    if {[string match INV* $master]} {
      incr inversions
    } elseif {![string match BUF* $master]} {
      error "split_divider_output: unexpected $master [$inst getName] on the path to [$mux_inst getName]"
    }
    set net [[$inst findITerm A] getNet]
  }
  if {[[$driver getMTerm] getName] ne "QN" || $inversions % 2 != 1} {
    error "split_divider_output: the path to [$mux_inst getName] does not invert its divider's QN"
  }
  set divider $inst
  set divider_output $net

  # the data loads of QN move behind a buffer of their own
  set data_buffer [odb::dbInst_create $block [$db findMaster BUFx2_ASAP7_75t_L] $data_buffer_name]
  lassign [$divider getLocation] x y
  $data_buffer setLocation $x $y
  $data_buffer setPlacementStatus PLACED
  set data_net [odb::dbNet_create $block $data_net_name]
  foreach iterm [$divider_output getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    $iterm disconnect
    $iterm connect $data_net
  }
  [$data_buffer findITerm A] connect $divider_output
  [$data_buffer findITerm Y] connect $data_net

  set clock_inverter [odb::dbInst_create $block [$db findMaster INVx3_ASAP7_75t_L] $inverter_name]
  lassign [$mux_inst getLocation] x y
  $clock_inverter setLocation $x $y
  $clock_inverter setPlacementStatus PLACED
  [$clock_inverter findITerm A] connect $divider_output
  set divider_clock [odb::dbNet_create $block $clock_net_name]
  [$clock_inverter findITerm Y] connect $divider_clock
  $mux_input disconnect
  $mux_input connect $divider_clock
  $divider_output setDoNotTouch 1
  $divider_clock setDoNotTouch 1
  puts "split_divider_output: [$divider getName] drives [$mux_inst getName] through $inverter_name"
  return $divider
}

# tree buffers whose output net has no load, removed one at a time up to the
# first net that still has one; returns 1 when one was removed
proc remove_empty_branch {root} {
  foreach net [tree_nets $root] {
    set driver [$net getFirstOutput]
    if {$net eq $root || $driver eq "NULL" || [llength [$net getBTerms]] || [llength [$net getITerms]] > 1} {
      continue
    }
    set inst [$driver getInst]
    puts "remove_empty_branch: [$inst getName] drives nothing and is removed"
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    return 1
  }
  return 0
}

# timing repair against the built tree, with port budgets that follow it
# The hold delay cells are barred by the platform's list of cells, which
# takes in every *xp* name. The macros' 50 ps input hold needs them.
proc repair_after_tree {sdc} {
  set ::clock_tree_built 1
  read_sdc $sdc
  estimate_parasitics -placement
  report_worst_slack -max
  report_worst_slack -min
  report_tns

  unset_dont_use [get_lib_cells */HB*]
  repair_timing_helper -setup
  repair_timing_helper -hold
  detailed_placement
  check_placement -verbose
  global_connect
  estimate_parasitics -placement
  report_worst_slack -max
  report_worst_slack -min
  report_tns
}
