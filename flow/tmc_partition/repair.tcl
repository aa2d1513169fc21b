estimate_parasitics -placement

# scan_en is held by case analysis in every timed mode, so the router's own
# options (set by a hook) must let its tree be built all the same
repair_design {*}$flow::repair_options -slew_margin 10 -cap_margin 10

# setup with LVT and RVT first, SLVT only where they fall short
set_dont_use [flow::threshold_cells SL]
repair_timing -setup -setup_margin $setup_margin
if {[flow::worst_setup] < 0} {
  # freeing SLVT also frees the barred SLVT cells, so the bar is laid again
  unset_dont_use [flow::threshold_cells SL]
  set_dont_use $::env(DONT_USE)
  repair_timing -setup -setup_margin $setup_margin
}
