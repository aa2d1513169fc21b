set eco_setup_margin 0
set eco_hold_margin 3
set eco_buffer_percent 5
# hold buffers that the extracted layout shows to be surplus are removed down
# to this hold slack, which leaves room for the wires that are laid again and
# for flat timing across the partitions
set eco_trim_margin 15

# a grade other than the 1.0 GHz one sets its own values over these
if {[info exists ::env(GRADE)] && $::env(GRADE) ne ""} {
  source [file join [file dirname [info script]] setup_$::env(GRADE).tcl]
}
