foreach lef $::env(LAYOUT_LEFS) {
  read_lef $lef
}
read_def $::env(DEF_IN)

# a picture of about 800 pixels a side, and one of 400 where SMALL_IMAGE_OUT names it, without the grid over
# the cells
set block [ord::get_db_block]
set width [expr {double([[$block getDieArea] dx]) / [$block getDbUnitsPerMicron]}]
set pictures [list $::env(IMAGE_OUT) 800]
if {[info exists ::env(SMALL_IMAGE_OUT)]} {
  lappend pictures $::env(SMALL_IMAGE_OUT) 400
}
foreach {path pixels} $pictures {
  save_image -resolution [expr {$width / double($pixels)}] \
    -display_option {Nets/Power false} -display_option {Nets/Ground false} \
    $path
}
