# The tree is built from BUFx12 down against M5, where its trunks are routed,
# not against the platform's 51 ohm/um for clock wires.
set_wire_rc -clock -layer M5

set block [ord::get_db_block]
set db [ord::get_db]

# divider clock path
# The flop output reaches the bypass mux through the buffer and inverter that
# also drive h_phase, behind the nets that placement kept from buffering. A
# clock inverter of its own drives the mux, so the h_phase nets become plain
# data nets that repair may buffer, and only the two short clock nets stay kept.
set divider_mux [get_cells -hierarchical *u_clk_h_mux.u_mux]
if {[llength $divider_mux] != 1} {
  error "clock.tcl: expected one divider mux, found [llength $divider_mux]"
}
set mux_inst [$block findInst [get_full_name $divider_mux]]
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
    error "clock.tcl: unexpected $master [$inst getName] on the divider's clock path"
  }
  set net [[$inst findITerm A] getNet]
}
set divider $inst
set divider_output $net
set ::divider_flop [$divider getName]
if {[[$driver getMTerm] getName] ne "QN" || $inversions % 2 != 1} {
  error "clock.tcl: the divider's clock path does not invert its QN"
}

# the data loads of QN move behind a buffer of their own
set data_buffer [odb::dbInst_create $block [$db findMaster BUFx2_ASAP7_75t_L] divider_data_buffer]
lassign [$divider getLocation] x y
$data_buffer setLocation $x $y
$data_buffer setPlacementStatus PLACED
set h_phase_net [odb::dbNet_create $block divider_data]
foreach iterm [$divider_output getITerms] {
  if {[$iterm isOutputSignal]} {
    continue
  }
  $iterm disconnect
  $iterm connect $h_phase_net
}
[$data_buffer findITerm A] connect $divider_output
[$data_buffer findITerm Y] connect $h_phase_net

set clock_inverter [odb::dbInst_create $block [$db findMaster INVx3_ASAP7_75t_L] divider_clock_inverter]
lassign [$mux_inst getLocation] x y
$clock_inverter setLocation $x $y
$clock_inverter setPlacementStatus PLACED
[$clock_inverter findITerm A] connect $divider_output
set divider_clock [odb::dbNet_create $block divider_clock]
[$clock_inverter findITerm Y] connect $divider_clock
$mux_input disconnect
$mux_input connect $divider_clock
$divider_output setDoNotTouch 1
$divider_clock setDoNotTouch 1
puts "clock.tcl: [$divider getName] drives the divider mux through divider_clock_inverter"

# memory clock gates
# The gates in front of the level memories would sit on the root's macro
# tree, about 250 ps ahead of the registers that drive their enables and
# addresses. They are taken off the tree here, and hung on register leaves
# once it is built.
set ::held_clock_pins {}
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set gated [[$inst findITerm GCLK] getNet]
  if {$gated eq "NULL"} {
    continue
  }
  set drives_memory 0
  foreach iterm [$gated getITerms] {
    if {[[[$iterm getInst] getMaster] isBlock]} {
      set drives_memory 1
    }
  }
  if {!$drives_memory} {
    continue
  }
  # an x1 gate drives the macro's 25 fF clock pin with a 500 ps edge
  $inst swapMaster [$db findMaster ICGx5_ASAP7_75t_L]
  set clock_pin [$inst findITerm CLK]
  lappend ::held_clock_pins [list [$inst getName] [[$clock_pin getNet] getName]]
  $clock_pin disconnect
}
puts "clock.tcl: [llength $::held_clock_pins] memory clock gates held off the tree"
