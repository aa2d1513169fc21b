# the routed partition keeps the hold margin that flat timing at the top
# takes from it, and setup is met without one
set eco_setup_margin 0
set eco_hold_margin 6
set eco_buffer_percent 5

# a grade other than the 1.0 GHz one sets its own values over these
if {[info exists ::env(GRADE)] && $::env(GRADE) ne ""} {
  source [file join [file dirname [info script]] setup_$::env(GRADE).tcl]
}
