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
