# One corner a session: with several loaded, every view gets the slow
# clock-to-output. The constraints come without the driving cell, which
# write_timing_model would count into every arc, and scan_en stays free so
# that the top's shift mode finds the scan arcs.
# Each corner takes three sessions. The first writes the constraints with
# every port budget as a number, the second times each input in the shift
# mode, and the third writes the model from the first's constraints, since
# once a session has timed the design, as the budgets' clock arrivals do,
# write_timing_model keeps stale delays.

set corner $::env(VIEW_CORNER)
set input_slew_limit 60.0
source [file join [file dirname [info script]] partition_clock_slew.tcl]
set platform $::env(FLOW_HOME)/platforms/asap7
set tag [dict get {slow SS fast FF typical TT} $corner]
# the platform's releases: the kit also holds a later FF release of SIMPLE_RVT
foreach library [concat \
  [lsearch -all -inline -not [glob $platform/lib/NLDM/asap7sc7p5t_*_{R,L,SL}VT_${tag}_nldm_2*.lib*] *_250407.*] \
  $platform/lib/NLDM/fakeregfile_128x64.lib] {
  read_liberty $library
}
read_db $::env(DESIGN_ODB)

# parasitics ahead of the constraints, whose port budgets read the tree
read_spef $::env(DESIGN_SPEF)
set ::clock_tree_built 1
set ::env(SCAN_EN) model
set design [[ord::get_db_block] getName]
set resolved $::env(VIEWS)/${design}_$corner.views.sdc
# worst check from one edge at an input over every capture clock, as the
# arc that would cover it: data, setup and capture latency, or the reverse
# for hold
proc input_check {port check edge} {
  set worst ""
  foreach path [find_timing_paths -${edge}_from $port -path_delay [expr {$check eq "setup" ? "max" : "min"}] -group_path_count 1] {
    set points [get_property $path points]
    set data [expr {[get_property [lindex $points end] arrival] - [get_property [lindex $points 0] arrival]}]
    set clock [sta::time_sta_ui [$path target_clk_delay]]
    set library [sta::time_sta_ui [$path margin]]
    set arc [expr {$check eq "setup" ? $data + $library - $clock : $clock + $library - $data}]
    if {$worst eq "" || $arc > $worst} {
      set worst $arc
    }
  }
  return $worst
}

# The model serves both modes, and in the shift mode the bypass mux clocks
# the clk_h registers without the divider's delay, which leaves them earlier
# than the functional constraints time them. Each input's checks are timed
# here in the shift mode too, and the model takes the worse of the two.
# Only the slow view is timed so. At FF the shift session's first search
# did not end in 20 minutes, and there the bypass only makes the clk_h
# registers' hold easier than the functional constraints time it.
if {$::env(VIEW_STEP) eq "shift"} {
  set channel [open $::env(VIEWS)/${design}_$corner.shift_checks w]
  if {$corner ne "slow"} {
    close $channel
    exit
  }
  # The register nearest the mean arrival can sit behind the bypass mux that
  # test_mode selects. With it as the budgets' reference pin and the routed
  # parasitics read, the first search from an input had not ended after an
  # hour on run 031's partition, and with a register on clk_core's own
  # branches it took a second. The copy of the shift constraints that make
  # writes for this session names the reference below, which ranks the
  # registers as the signoff command's at_mean_arrival does and leaves out
  # those behind the mux.
  proc views_shift_reference {clock} {
    lassign [::clock_arrival::measure $clock] name pins means
    set behind [registers_behind [get_pins -of_objects [get_cells -hierarchical *u_mux -filter "ref_name =~ AO22*"] \
      -filter "direction == output"]]
    set ranked {}
    dict for {pin corners} $pins {
      set label [sta::get_full_name $pin]
      if {[dict exists $behind [string map {\\ {}} $label]]} continue
      set off 0
      dict for {corner time} $corners {
        set off [expr {max($off, abs($time - [dict get $means $corner]))}]
      }
      lappend ranked [list $off $label $pin]
    }
    if {![llength $ranked]} {
      error "views_shift_reference: every register of $name is behind the bypass mux"
    }
    lassign [lindex [lsort -real -index 0 [lsort -index 1 $ranked]] 0] off label pin
    puts [format "write_final_views: shift budgets from %s, %.1f ps off the mean, %d registers behind the mux left out" \
      $label [sta::time_sta_ui $off] [dict size $behind]]
    return [list -clock $name -reference_pin $pin]
  }

  # register clock pins down the clock nets from the given pins, through
  # the tree's buffers, inverters and gates
  proc registers_behind {pins} {
    set found {}
    set nets {}
    foreach pin $pins {
      lappend nets [[sta::sta_to_db_pin $pin] getNet]
    }
    while {[llength $nets]} {
      set net [lindex $nets 0]
      set nets [lrange $nets 1 end]
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[regexp {^(BUF|INV|ICG|CKINV)} $master]} {
          foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
              lappend nets [$output getNet]
            }
          }
        } else {
          dict set found [string map {\\ {}} [$inst getName]]/[[$iterm getMTerm] getName] 1
        }
      }
    }
    return $found
  }

  read_sdc $::env(SDC_SHIFT)
  set_input_transition [dict get $::clock_pin_slew $corner] [get_ports clk_core]
  set_input_transition $input_slew_limit [all_inputs -no_clocks]
  foreach port [all_inputs -no_clocks] {
    foreach check {setup hold} {
      foreach edge {rise fall} {
        set arc [input_check $port $check $edge]
        if {$arc ne ""} {
          puts $channel [format "%s %s %s %.2f" [get_full_name $port] $check $edge $arc]
        }
      }
    }
  }
  close $channel
  exit
}

if {$::env(VIEW_STEP) eq "constraints"} {
  read_sdc $::env(SDC_VIEWS)
  # the clock's slew at the pin as the top's trunk delivers it, in place of
  # an ideal edge that left the partition's tree 12 ps fast at SS
  set_input_transition [dict get $::clock_pin_slew $corner] [get_ports clk_core]
  # The model's setup arcs are single values. The slow view is written with
  # its data inputs at the slew limit that the model sets on them, so that
  # its arcs bound every slew that the top may deliver, and the fast view
  # keeps ideal inputs, which bound hold the same way.
  if {$corner eq "slow"} {
    set_input_transition $input_slew_limit [all_inputs -no_clocks]
  }
  write_sdc -no_timestamp -digits 4 $resolved
  exit
}

read_sdc $resolved
set model $::env(VIEWS)/${design}_$corner.lib
write_timing_model -library_name ${design}_$corner $model

# on-chip variation of the input arcs
# The model's setup and hold arcs are nominal, while flat timing applies the
# 5% variation inside the partition to the capture tree and to the path from
# the pin to its register. Each pin's rise and fall arcs are raised, each on
# its own, to the worst check from that edge at the pin over every capture
# clock, timed with the partition's own derates at the view's corner and
# input slew, here and in the shift session. The binding edge can be the
# one with the smaller arc.
set channel [open $model]
set lines [split [read $channel] \n]
close $channel
set model_arcs {}
set kind ""
set pin ""
set edge ""
foreach line $lines {
  regexp {^\s*pin\("([^"]+)"\)} $line -> pin
  regexp {timing_type : (\w+);} $line -> kind
  regexp {^\s*(rise|fall)_constraint\(} $line -> edge
  if {[regexp {values\("([-0-9.eE+]+)"\)} $line -> value] && [regexp {^(setup|hold)_} $kind -> check]} {
    set key [list $pin $check $edge]
    if {![dict exists $model_arcs $key] || $value > [dict get $model_arcs $key]} {
      dict set model_arcs $key $value
    }
  }
}
set shift_checks {}
set channel [open $::env(VIEWS)/${design}_$corner.shift_checks]
foreach line [split [string trim [read $channel]] \n] {
  if {[llength $line] != 4 || [lindex $line 2] ni {rise fall}} {
    error "unparsed line in ${design}_$corner.shift_checks: $line"
  }
  lassign $line pin check edge arc
  dict set shift_checks [list $pin $check $edge] $arc
}
close $channel
set variation {}
set functional {}
dict for {key value} $model_arcs {
  lassign $key pin check edge
  set derated [input_check [get_ports $pin] $check $edge]
  if {$derated eq ""} {
    error "model pin $pin has a $check arc on its $edge edge and no timed path from it"
  }
  dict set functional $key $derated
  set shift ""
  if {[dict exists $shift_checks $key]} {
    set shift [dict get $shift_checks $key]
    set derated [expr {max($derated, $shift)}]
  }
  dict set variation $key [expr {max(0.0, $derated - $value)}]
  puts [format "write_final_views: %s %s %s %s arc %.1f ps, derated %.1f ps%s" $corner $pin $check $edge $value $derated \
    [expr {$shift eq "" ? ", not timed in shift" : [format ", %.1f ps in shift" $shift]}]]
}
set widest [lindex [lsort -real -decreasing [dict values $variation]] 0]
puts [format "write_final_views: %s input arcs raised by up to %.1f ps" $corner $widest]

# arcs against the input slew
# A single value holds at the slew the view is written at, which left the
# event inputs 15 ps pessimistic where the top drives them at 13 ps. Each arc
# becomes a table over the pin's slew up to the limit, each entry moved from
# the written value by the change of the functional check at that slew.
set slews {1 15 30 60}
set slew_offsets {}
foreach slew $slews {
  set_input_transition $slew [all_inputs -no_clocks]
  dict for {key value} $model_arcs {
    lassign $key pin check edge
    dict lappend slew_offsets $key [expr {[input_check [get_ports $pin] $check $edge] - [dict get $functional $key]}]
  }
}
dict for {key offsets} $slew_offsets {
  puts [format "write_final_views: %s %s %s %s against slew %s: %s ps" $corner {*}$key [join $slews /] \
    [join [lmap offset $offsets {format %+.1f $offset}] /]]
}

# wire behind each output
# The clock-to-output tables hold the port net's wire delay at no external
# load and index the driver's whole load. The resistance from the driver to
# the pin also carries the load outside the partition, which flat timing
# counts. Each table entry above the pin's own capacitance is raised by
# that resistance times the load beyond it.
set output_ports {}
foreach port [all_outputs] {
  dict set output_ports [get_full_name $port] 1
}
set names {}
set pin_resistance {}
set channel [open $::env(DESIGN_SPEF)]
set section ""
while {[gets $channel line] >= 0} {
  if {[regexp {^\*(NAME_MAP|PORTS|D_NET|CONN|CAP|RES|END)\M} $line -> section]} {
    if {$section eq "D_NET"} {
      set port ""
      set driver ""
      set links {}
    } elseif {$section eq "END" && $port ne "" && $driver ne ""} {
      set reached [dict create $driver 0.0]
      set front [list $driver]
      while {[llength $front] && ![dict exists $reached $port]} {
        set node [lindex $front 0]
        set front [lrange $front 1 end]
        if {![dict exists $links $node]} continue
        foreach {next ohms} [dict get $links $node] {
          if {![dict exists $reached $next]} {
            dict set reached $next [expr {[dict get $reached $node] + $ohms}]
            lappend front $next
          }
        }
      }
      if {![dict exists $reached $port]} {
        error "no resistive path from the driver to output $port in $::env(DESIGN_SPEF)"
      }
      dict set pin_resistance $port [list [dict get $reached $port] $driver]
    }
    continue
  }
  switch $section {
    NAME_MAP {
      if {[llength $line] == 2} {
        dict set names [lindex $line 0] [lindex $line 1]
      }
    }
    CONN {
      if {[lindex $line 0] eq "*P" && [lindex $line 2] eq "O" && [dict exists $output_ports [lindex $line 1]]} {
        set port [lindex $line 1]
      } elseif {[lindex $line 0] eq "*I" && [lindex $line 2] eq "O"} {
        set driver [lindex $line 1]
      }
    }
    RES {
      if {$port ne "" && [llength $line] == 4} {
        lassign $line index from to ohms
        dict lappend links $from $to $ohms
        dict lappend links $to $from $ohms
      }
    }
  }
}
close $channel
if {[dict size $pin_resistance] != [dict size $output_ports]} {
  error "wire resistance found for [dict size $pin_resistance] of [dict size $output_ports] outputs in $::env(DESIGN_SPEF)"
}

# slew limit on every data input, not on its clock or supplies, and every
# setup and hold arc as its table over the pin's slew
set limited 0
set adjusted 0
set raised 0
set kind ""
set pin ""
set edge ""
set table ""
set loads {}
set output {}
set slew_index [join [lmap slew $slews {format %.5f $slew}] ", "]
foreach line $lines {
  if {[regexp {^(\s*)lu_table_template\(template_1\)} $line -> indent]} {
    lappend output "${indent}lu_table_template(constraint_slew) \{" \
      "$indent  variable_1 : constrained_pin_transition;" "$indent  index_1(\"$slew_index\");" "$indent\}"
  }
  regexp {timing_type : (\w+);} $line -> kind
  if {[regexp {^(\s*)(rise|fall)_constraint\(scalar\) \{$} $line -> indent edge] && [regexp {^(setup|hold)_} $kind]} {
    lappend output "${indent}${edge}_constraint(constraint_slew) \{" "$indent  index_1(\"$slew_index\");"
    continue
  }
  if {[regexp {^(\s*)direction : input;} $line -> indent] && [regexp {pin\("([^"]+)"\)} [lindex $output end] -> name]
      && $name ni {clk_core VDD VSS}} {
    lappend output $line "$indent[format {max_transition : %.1f;} $input_slew_limit]"
    incr limited
    continue
  }
  regexp {^\s*pin\("([^"]+)"\)} $line -> pin
  regexp {^\s*capacitance : ([-0-9.eE+]+);} $line -> own_load
  regexp {^\s*(cell_rise|cell_fall|rise_transition|fall_transition)\(} $line -> table
  regexp {^\s*index_1\("([^"]+)"\);} $line -> loads
  if {[regexp {^(\s*)values\("([^"]+,[^"]+)"\);$} $line -> indent row] && $kind eq "rising_edge"
      && $table in {cell_rise cell_fall}} {
    lassign [dict get $pin_resistance $pin] ohms driver
    set row [lmap value [split $row ,] load [split $loads ,] {
      format %.5f [expr {$value + 1e-3 * $ohms * max(0.0, $load - $own_load)}]
    }]
    lappend output "${indent}values(\"[join $row ,]\");"
    if {$table eq "cell_rise"} {
      regexp {^([^:]+)(.*)$} $driver -> id terminal
      puts [format "write_final_views: %s %s behind %.1f ohm from %s%s, %.2f fF of its own" $corner $pin $ohms \
        [dict get $names $id] $terminal $own_load]
    }
    incr raised
    continue
  }
  if {[regexp {^(\s*)values\("([-0-9.eE+]+)"\);$} $line -> indent value] && [regexp {^(setup|hold)_} $kind -> check]} {
    set key [list $pin $check $edge]
    set base [expr {$value + [dict get $variation $key]}]
    set row [join [lmap offset [dict get $slew_offsets $key] {format %.5f [expr {$base + $offset}]}] ", "]
    lappend output "${indent}values(\"$row\");"
    incr adjusted
    continue
  }
  lappend output $line
}
if {$limited != [llength [all_inputs -no_clocks]]} {
  error "slew limit set on $limited model inputs, expected [llength [all_inputs -no_clocks]]"
}
if {$adjusted == 0} {
  error "no setup or hold arc found in $model"
}
set expected [expr {2 * [llength [lsearch -all -regexp $lines {timing_type : rising_edge;}]]}]
if {$raised != $expected} {
  error "$raised clock-to-output tables raised in $model, expected $expected"
}
set channel [open $model w]
puts -nonewline $channel [join $output \n]
close $channel
puts "write_final_views: $limited inputs limited to $input_slew_limit ps, $adjusted constraint values adjusted, $raised output tables raised"
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $::env(VIEWS)/$design.lef
}
