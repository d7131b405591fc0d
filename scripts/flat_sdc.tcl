# The top's SDC finds its clock muxes by a hierarchical pattern that also
# matches the partitions' own muxes once they are linked flat. It is therefore
# read with the partitions as empty modules, as at the top's own sign-off, and
# written out with every object named, for the flat session to read.

foreach library $::env(FLAT_LIBS) {
  read_liberty $library
}
read_verilog $::env(FLAT_TOP_NETLIST)
read_verilog $::env(FLAT_PARTITION_STUB)
link_design $::env(FLAT_TOP)
read_spef $::env(FLAT_TOP_SPEF)

set ::clock_tree_built 1
source $::env(FLAT_MODE_SDC)
write_sdc -no_timestamp -digits 4 $::env(FLAT_RESOLVED_SDC)
puts "flat_sdc: wrote $::env(FLAT_RESOLVED_SDC)"
