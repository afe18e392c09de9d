foreach lef $::env(LAYOUT_LEFS) {
  read_lef $lef
}
read_def $::env(DEF_IN)

# picture of about 800 pixels a side unless IMAGE_PIXELS says otherwise, without the grid over the cells
set pixels [expr {[info exists ::env(IMAGE_PIXELS)] ? $::env(IMAGE_PIXELS) : 800}]
set block [ord::get_db_block]
set width [expr {double([[$block getDieArea] dx]) / [$block getDbUnitsPerMicron]}]
save_image -resolution [expr {$width / double($pixels)}] \
  -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  $::env(IMAGE_OUT)
