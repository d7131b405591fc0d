# Input ports' paths to registers on an undivided clock, with setup at SS and
# hold at FF timed in one session. Such a path holds no divided clock, so the
# two corners loaded together time it as sign-off does one corner a session.
# The fast passes repair hold without seeing SS, and in run 032 they left the
# partition's event inputs a few picoseconds from a setup miss at SS with
# hold at FF still short. Here the buffers and delay cells already on such a
# path are resized until both corners keep their margins. Resizing keeps
# every net's pins, so the routed parasitics still hold.
# Sourced by flow/lib/port_pass.tcl with both corners' parasitics read.

# The top's event inputs reach the partition's pins through the top's own
# wires and buffers, which in run 031 took 14 ps more than the 5% of the
# period between the top's input budget and the partition's, so setup keeps
# 25 ps here.
set port_setup_margin 25.0
set port_hold_margin 5.0
set port_delay_steps {BUFx2_ASAP7_75t_R HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}

# worst setup at SS and hold at FF from a port to registers on an undivided
# clock, and the buffers and delay cells of each path, port side first:
# {setup setup_cells hold hold_cells}, or an empty list where the port
# reaches no such register
proc port_window {port} {
  set found {}
  foreach {delay corner} {max slow min fast} {
    set slack ""
    set cells {}
    foreach path [find_timing_paths -from $port -path_delay $delay -corner $corner -group_path_count 1 -endpoint_path_count 1] {
      set clock [get_property $path endpoint_clock]
      if {$clock eq "" || [get_property $clock is_generated]} continue
      set slack [get_property $path slack]
      foreach point [get_property $path points] {
        set pin [get_property $point pin]
        if {[get_property $pin direction] ne "output"} continue
        if {[catch {get_cells -of_objects $pin} cell] || ![llength $cell]} continue
        if {[regexp {^(BUF|HB)} [get_property $cell ref_name]]} {
          lappend cells [get_full_name $cell]
        }
      }
    }
    if {$slack eq ""} {
      return {}
    }
    lappend found $slack $cells
  }
  return $found
}

# the first master from the list that leaves both margins, or the cell's own
# master back where none does
proc port_resize {port cell masters} {
  set instance [get_cells $cell]
  set own [get_property $instance ref_name]
  foreach master $masters {
    replace_cell $instance $master
    lassign [port_window $port] setup setup_cells hold hold_cells
    if {$setup >= $::port_setup_margin && $hold >= $::port_hold_margin} {
      return $master
    }
  }
  replace_cell $instance $own
  return ""
}

set port_changes 0
foreach port [all_inputs -no_clocks] {
  set name [get_full_name $port]
  set window [port_window $port]
  if {![llength $window]} continue
  lassign $window setup setup_cells hold hold_cells
  if {$setup >= $port_setup_margin && $hold >= $port_hold_margin} continue
  set master ""

  # a setup miss takes a smaller step on a delay cell of its path, port side
  # first, since that one drives the long wire
  if {$setup < $port_setup_margin} {
    foreach cell $setup_cells {
      set own [get_property [get_cells $cell] ref_name]
      set step [lsearch -exact $port_delay_steps $own]
      if {$step <= 0} continue
      set master [port_resize $port $cell [lreverse [lrange $port_delay_steps 0 [expr {$step - 1}]]]]
      if {$master ne ""} break
    }
  } else {
    # a hold miss takes a larger step on the buffer or delay cell nearest its
    # register, whose net is the shortest
    set cell [lindex $hold_cells end]
    if {$cell ne ""} {
      set own [get_property [get_cells $cell] ref_name]
      set step [lsearch -exact $port_delay_steps $own]
      set master [port_resize $port $cell [lrange $port_delay_steps [expr {$step + 1}] end]]
    }
  }
  lassign [port_window $port] new_setup new_cells new_hold
  if {$master ne ""} {
    incr port_changes
    puts [format "port_paths: %s %s to %s, setup %.1f to %.1f ps, hold %.1f to %.1f ps" \
      $name $cell $master $setup $new_setup $hold $new_hold]
  } else {
    puts [format "port_paths: %s left at setup %.1f ps and hold %.1f ps" $name $setup $hold]
  }
}
puts "port_paths: $port_changes cells resized"
