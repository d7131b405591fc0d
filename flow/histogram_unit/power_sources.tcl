# Writes the [power] sources of signoff/histogram_unit.toml: every crossing
# of the top's M7 straps with the chip's M8 straps. Those run east to west,
# M8_PITCH apart for each net, VDD a quarter pitch above the core's edge and
# VSS half a pitch above VDD.
read_db $::env(DESIGN_ODB)
set block [ord::get_db_block]
set pitch $::env(M8_PITCH)
set core [$block getCoreArea]
set bottom [ord::dbu_to_microns [$core yMin]]
set top [ord::dbu_to_microns [$core yMax]]

set lines {}
foreach net_name {VDD VSS} offset {0.25 0.75} {
  set columns {}
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach shape [$swire getWires] {
      if {[$shape isVia] || [[$shape getTechLayer] getName] ne "M7"} {
        continue
      }
      set x [ord::dbu_to_microns [expr {([$shape xMin] + [$shape xMax]) / 2}]]
      dict set columns $x [list [ord::dbu_to_microns [$shape yMin]] [ord::dbu_to_microns [$shape yMax]]]
    }
  }
  set points {}
  for {set y [expr {$bottom + $offset * $pitch}]} {$y < $top} {set y [expr {$y + $pitch}]} {
    foreach x [lsort -real [dict keys $columns]] {
      lassign [dict get $columns $x] low high
      if {$y > $low && $y < $high} {
        lappend points [format {["M7", %.3f, %.3f]} $x $y]
      }
    }
  }
  lappend lines "sources.$net_name = \[[join $points {, }]\]"
}

# written to a file, since lines this long came out of the console with
# pieces of other lines spliced in
set channel [open $::env(SOURCES_FILE) w]
puts $channel [join $lines "\n"]
close $channel
