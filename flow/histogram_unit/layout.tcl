# lower-left corners of the four partitions: a row 4 um above the south die
# edge, centred on the die. place_macro puts each on the M5 pin tracks, which
# can widen a channel by up to one pitch, so the row is laid out one pitch
# short of the 8 um channels.
proc partition_origins {} {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set width [[[ord::get_db] findMaster channel_histogram] getWidth]
  set pitch [[[ord::get_db_tech] findLayer M5] getPitch]
  set spacing [expr {[ord::microns_to_dbu 8.0] - $pitch}]
  set row_width [expr {4 * $width + 3 * $spacing}]
  set left [expr {([$die xMin] + [$die xMax] - $row_width) / 2}]
  set bottom [expr {[$die yMin] + [ord::microns_to_dbu 4.0]}]
  set origins {}
  for {set channel 0} {$channel < 4} {incr channel} {
    lappend origins [list [expr {$left + $channel * ($width + $spacing)}] $bottom]
  }
  return $origins
}
