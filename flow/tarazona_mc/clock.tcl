# the trees of core_clk, hclk and tck are built on M5, whose resistance is
# far below the platform's default for clock wires
set_wire_rc -clock -layer M5

# trees; the partitions' clock pins are sinks whose views carry their own
# insertion delay, which the tree allows for
set clock_buffers {BUFx4_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12_ASAP7_75t_R}
set clock_root_buffer BUFx12_ASAP7_75t_R
# a limit of 25 ps had the tall core_clk tree padded to 1.1 ns of latency,
# against 0.69 ns at this one, with 26 ps between most of its registers
set clock_max_skew 75

# hclk is timed with core_clk in shift, and its short tree would otherwise
# leave every path between the two to hold repair
set clock_followers {hclk core_clk}
set clock_delay_buffer BUFx4_ASAP7_75t_R

# repair
set hold_margin 3
set port_buffer BUFx4_ASAP7_75t_R

# a grade other than the 1.0 GHz one sets its own values over these
if {[info exists ::env(GRADE)] && $::env(GRADE) ne ""} {
  source [file join [file dirname [info script]] setup_$::env(GRADE).tcl]
}
