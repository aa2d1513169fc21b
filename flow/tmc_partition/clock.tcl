# the tree is built on M5, whose resistance is far below the platform's
# default for clock wires
set_wire_rc -clock -layer M5

# tree
set clock_buffers {BUFx4_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12_ASAP7_75t_R}
set clock_root_buffer BUFx12_ASAP7_75t_R
set clock_max_skew 25
set clock_followers {}

# the SRAM clock pins hang on taps of their own, ahead of the bank interface
# registers, so that the macro inputs need no hold buffers
set macro_clock_lead 50
set macro_clock_tolerance 15
set macro_tap_buffers {BUFx12_ASAP7_75t_R BUFx6f_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx16f_ASAP7_75t_R}
set macro_tap_delay 60
set macro_tap_slope 0.7

# a path inside the partition reads 4 to 6 ps worse in flat timing at the top
set hold_margin 6
set port_buffer BUFx4_ASAP7_75t_R

# a grade other than the 1.0 GHz one sets its own values over these
if {[info exists ::env(GRADE)] && $::env(GRADE) ne ""} {
  source [file join [file dirname [info script]] setup_$::env(GRADE).tcl]
}
