# sessions without an aim (timing views, flat timing) time a gate's inputs
# that carry one signal one by one, as the sign-off's timer does, where the
# level sets timing_by_tables
if {[info exists ::timing_by_tables] && $::timing_by_tables} {
  set_joint_inputs 0
}
