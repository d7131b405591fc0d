# OpenROAD's scan_replace fails on ASAP7, so every plain flop becomes the
# SDFH of the same drive and Vt here. SDFH keeps D, CLK and QN of DFFHQN.
# The first stage of a synchroniser stays a plain flop: it is left off the
# chains. SI stays open until the chains are stitched after placement.

set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]

set replaced 0
set kept {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^DFFHQN(x[0-9]+)_ASAP7_75t_(\w+)$} $master_name -> drive vt]} {
    continue
  }
  set name [$inst getName]
  if {[string match *first_stage* $name]} {
    lappend kept $name
    continue
  }

  set nets {}
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst

  set scan_master [$db findMaster SDFH${drive}_ASAP7_75t_$vt]
  set scan_flop [odb::dbInst_create $block $scan_master $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan_flop findITerm $pin] connect $net
    }
  }
  [$scan_flop findITerm SE] connect $scan_enable
  incr replaced
}

puts "scan_replace: $replaced flops made scan flops, [llength $kept] synchroniser first stages kept plain"
foreach name $kept {
  puts "scan_replace: kept $name"
}
