foreach lef $::env(LEF_FILES) {
  read_lef $lef
}
read_def $::env(IMAGE_DEF)
file mkdir [file dirname $::env(IMAGE_FILE)]

# cells and supply metal up to M5 only, so that the straps, rails and
# stacks stand out under the wide upper straps
set hidden {}
foreach layer {V5 M6 V6 M7 V7 M8 V8 M9 V9 Pad} {
  lappend hidden -display_option [list Layers/$layer false]
}
save_image -area $::env(IMAGE_AREA) -width $::env(IMAGE_WIDTH) {*}$hidden \
  -display_option {Nets/Signal false} -display_option {Nets/Clock false} \
  -display_option {{Instances/Physical/Fill cell} false} $::env(IMAGE_FILE)
