foreach lef $::env(LEF_FILES) {
  read_lef $lef
}
read_def $::env(IMAGE_DEF)
file mkdir [file dirname $::env(IMAGE_FILE)]
save_image -resolution $::env(IMAGE_RESOLUTION) \
  -display_option {Nets/Power false} -display_option {Nets/Ground false} $::env(IMAGE_FILE)
