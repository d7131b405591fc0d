read_db $::env(DESIGN_ODB)

# cells and macros, without the supply grid that would hide them
set height [ord::dbu_to_microns [[[ord::get_db_block] getBBox] getDY]]
save_image -resolution [expr {$height / 1200.0}] \
  -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  $::env(LAYOUT_IMAGE)
