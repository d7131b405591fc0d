# The tree is built from BUFx12 down against M5, where its trunks are routed,
# not against the platform's 51 ohm/um for clock wires.
set_wire_rc -clock -layer M5

set block [ord::get_db_block]
set db [ord::get_db]

# divider clock path
source [file dirname [info script]]/../lib/clock_tree_procs.tcl
set divider_mux [get_cells -hierarchical *u_clk_h_mux.u_mux]
if {[llength $divider_mux] != 1} {
  error "clock.tcl: expected one divider mux, found [llength $divider_mux]"
}
set mux_inst [$block findInst [get_full_name $divider_mux]]
set divider [split_divider_output $mux_inst divider_data_buffer divider_data divider_clock_inverter divider_clock]
set ::divider_flop [$divider getName]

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
