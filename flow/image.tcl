foreach lef $::env(LEF_FILES) {
  read_lef $lef
}
read_def $::env(IMAGE_DEF)
file mkdir [file dirname $::env(IMAGE_FILE)]

# a width in pixels sets the scale from the die, which the picture spans
if {[info exists ::env(IMAGE_WIDTH)]} {
  set die [[ord::get_db_block] getDieArea]
  set resolution [expr {[ord::dbu_to_microns [$die dx]] / $::env(IMAGE_WIDTH)}]
} else {
  set resolution $::env(IMAGE_RESOLUTION)
}
save_image -resolution $resolution \
  -display_option {Nets/Power false} -display_option {Nets/Ground false} $::env(IMAGE_FILE)
