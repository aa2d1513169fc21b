# timing, repair and reports aim at what sign-off will read, not at the
# library tables alone. A level that sets wire_coupling to 0 is timed by
# the tables alone, as sign-off times it: without the coupling between
# neighbouring wires, which laypnr adds and buffers against, and without the
# share below 1 that laypnr then gives late data at this supply.
# A level that sets timing_by_tables is timed as the sign-off's timer reads
# the same layout: no coupling, no share, no late stack term, port delays that
# are no shares of the period, and a gate's inputs that carry one signal
# timed one by one, which laypnr otherwise takes as switching together.
if {[info exists ::timing_by_tables] && $::timing_by_tables} {
  set_signoff_aim -coupling 1 -share 1 -early 1 -stacks 0 -ports 0
  set_joint_inputs 0
} elseif {[info exists ::wire_coupling] && !$::wire_coupling} {
  set_signoff_aim -coupling 1 -share 1
} else {
  set_signoff_aim
}

# nets of ports under case analysis (scan_en, test_mode) are left unbuffered
# unless repair_design is told otherwise
set ::flow::repair_options -case_ports
