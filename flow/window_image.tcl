foreach lef $::env(LEF_FILES) {
  read_lef $lef
}
read_def $::env(IMAGE_DEF)
file mkdir [file dirname $::env(IMAGE_FILE)]

# cells without wires or fill, so that the cells of an edit stand out
# against the same area before it
save_image -area $::env(IMAGE_AREA) -width $::env(IMAGE_WIDTH) \
  -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  -display_option {Nets/Signal false} -display_option {Nets/Clock false} \
  -display_option {{Instances/Physical/Fill cell} false} $::env(IMAGE_FILE)
