# Loads that still see a slow edge after the ECO's slew repair, on the routed
# parasitics at SS. The repair counts long nets of this kind but leaves
# them, because its rebuffering estimates wires that this session only reads
# from extraction. Each load group more than long_wire_um from its driver
# therefore gets a BUFx4 of its own at the driver, which then drives only a
# short stub. The partitions' inputs are handled after that, below.

set long_wire_slew_ps 288.0
set long_wire_um 15.0

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
sta::worst_slack_cmd max

set slow_nets {}
set input_pins {}
foreach pin [get_pins -hierarchical *] {
  if {[get_property $pin direction] ne "input"} continue
  set iterm [sta::sta_to_db_pin $pin]
  if {$iterm eq "NULL" || [[[$iterm getInst] getMaster] isBlock]} continue
  dict set input_pins $iterm $pin
  if {[get_property $pin slew_max] <= $long_wire_slew_ps} continue
  set net [$iterm getNet]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
  dict set slow_nets [$net getName] $net
  puts [format "long_wire_slew: %s %.1f ps" [get_full_name $pin] [get_property $pin slew_max]]
}

set split 0
dict for {name net} $slow_nets {
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    puts "long_wire_slew: $name has no driving cell, left"
    continue
  }
  lassign [$driver getAvgXY] found x_driver y_driver
  if {!$found} {
    set box [[$driver getInst] getBBox]
    set x_driver [expr {([$box xMin] + [$box xMax]) / 2}]
    set y_driver [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  set far {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal] || ![dict exists $input_pins $iterm]} continue
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
      set box [[$iterm getInst] getBBox]
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    if {hypot($x - $x_driver, $y - $y_driver) / $dbu > $long_wire_um} {
      lappend far [dict get $input_pins $iterm]
    }
  }
  if {![llength $far]} {
    puts "long_wire_slew: $name has no load beyond $long_wire_um um, left to the repair"
    continue
  }
  set first_load [sta::sta_to_db_pin [lindex $far 0]]
  insert_buffer -load_pins $far -buffer_cell BUFx4_ASAP7_75t_R \
    -location [list [expr {double($x_driver) / $dbu}] [expr {double($y_driver) / $dbu}]] \
    -buffer_name long_wire_split -net_name long_wire_split_net
  if {[$first_load getNet] eq $net} {
    error "long_wire_slew: no buffer went into $name"
  }
  incr split
  puts "long_wire_slew: $name, [llength $far] far loads behind a buffer at [[$driver getInst] getName]"
}
puts "long_wire_slew: $split nets split"

# partition inputs
# The partitions' models limit their inputs' slew to 60 ps, which a small
# driver at the end of a long wire breaks without a slow edge of its own to
# show: in run 031 an INVx1 fed by a 238 ps edge gave u_channel3/shot_level[1]
# 70 ps at SS. Such a driver becomes the x4 of its kind, which gives about
# 46 ps from the same edge.
set block_input_slew_ps 50.0
set sized 0
foreach pin [get_pins -hierarchical *] {
  if {[get_property $pin direction] ne "input"} continue
  set iterm [sta::sta_to_db_pin $pin]
  if {$iterm eq "NULL" || ![[[$iterm getInst] getMaster] isBlock]} continue
  set slew [get_property $pin slew_max]
  if {$slew <= $block_input_slew_ps} continue
  set driver [[$iterm getNet] getFirstOutput]
  if {$driver eq "NULL"} {
    puts [format "long_wire_slew: %s %.1f ps with no driving cell, left" [get_full_name $pin] $slew]
    continue
  }
  set inst [$driver getInst]
  set master [[$inst getMaster] getName]
  if {![regexp {^(INV|BUF)x(p?\d+)[a-z]*_(ASAP7_75t_\w+)$} $master -> kind size flavor] || ![string is integer $size] || $size >= 4} {
    puts [format "long_wire_slew: %s %.1f ps behind %s (%s), left" [get_full_name $pin] $slew [$inst getName] $master]
    continue
  }
  $inst swapMaster [[ord::get_db] findMaster ${kind}x4_$flavor]
  incr sized
  puts [format "long_wire_slew: %s %.1f ps, %s from %s to %sx4_%s" [get_full_name $pin] $slew [$inst getName] $master $kind $flavor]
}
puts "long_wire_slew: $sized partition input drivers sized up"
