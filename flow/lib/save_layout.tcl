read_db $::env(DESIGN_ODB)

# cells and macros, without the supply grid that would hide them
set height [ord::dbu_to_microns [[[ord::get_db_block] getBBox] getDY]]
set pixels [expr {[info exists ::env(LAYOUT_PIXELS)] ? $::env(LAYOUT_PIXELS) : 1200}]
save_image -resolution [expr {$height / double($pixels)}] \
  -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  $::env(LAYOUT_IMAGE)
