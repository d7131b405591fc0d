# The nets from a divider flop to the clock_mux input A1 (clk_functional),
# on which its generated clock is made, are kept from buffering. Rebuffering
# in timing-driven placement crashes OpenSTA (RequiredCmp::requiredsSave) once
# it touches that source path.

set registers {}
foreach register [all_registers -cells] {
  dict set registers [get_full_name $register] 1
}

proc keep_source_path {pin registers} {
  set net [get_nets -quiet -of_objects $pin]
  if {$net eq ""} {
    return
  }
  set_dont_touch $net
  puts "keep_clock_sources: [get_full_name $net]"
  foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
    set cell [get_cells -of_objects $driver]
    if {[dict exists $registers [get_full_name $cell]]} {
      continue
    }
    foreach input [get_pins -of_objects $cell -filter "direction == input"] {
      keep_source_path $input $registers
    }
  }
}

foreach clock [all_clocks] {
  if {![get_property $clock is_generated]} {
    continue
  }
  foreach source [get_property $clock sources] {
    keep_source_path [get_pins -of_objects [get_cells -of_objects $source] -filter "lib_pin_name == A1"] $registers
  }
}
