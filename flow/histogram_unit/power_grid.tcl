add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

source [file join [file dirname [info script]] layout.tcl]

# M6 straps at the partitions' middle
# A partition's current is drawn at the middle of its M5 supply pins in the
# drop analysis, so a VDD and VSS pair of M6 straps is laid across that row,
# and the rest follow at the pitch.
set core [[ord::get_db_block] getCoreArea]
set partition_height [[[ord::get_db] findMaster channel_histogram] getHeight]
set partition_middle [expr {[lindex [lindex [partition_origins] 0] 1] + $partition_height / 2}]
set m6_width 0.288
set m6_pitch 5.4
set m6_offset [expr {fmod([ord::dbu_to_microns [expr {$partition_middle - [$core yMin]}]] - $m6_width / 2, $m6_pitch)}]

# rails on M1 and M2, straps on M5 for the own cells, M6 and M7 over the whole die
define_pdn_grid -name core -voltage_domains CORE -pins M7
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width $m6_width -spacing 0.096 -pitch $m6_pitch -offset [format %.3f $m6_offset]
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.128 -pitch 5.4 -offset 1.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# pdngen's default V6 array breaks the deck's cut spacing
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}

# the partitions' M5 supply pins join the M6 straps that cross them
define_pdn_grid -name partitions -voltage_domains CORE -macro -cells channel_histogram -halo {0 0 0 0}
add_pdn_connect -grid partitions -layers {M5 M6}

# the result buffers' M4 rails join the M5 straps that cross them
define_pdn_grid -name buffers -voltage_domains CORE -macro -cells fakeram_256x64 -halo {1.0 1.0 1.0 1.0}
add_pdn_connect -grid buffers -layers {M4 M5}
