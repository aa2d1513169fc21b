# the trees of core_clk, hclk and tck are built on M5, whose resistance is
# far below the platform's default for clock wires
set_wire_rc -clock -layer M5

# trees; the partitions' clock pins are sinks whose views carry their own
# insertion delay, which the tree allows for
set clock_buffers {BUFx4_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12_ASAP7_75t_R}
set clock_root_buffer BUFx12_ASAP7_75t_R
set clock_max_skew 25

set hold_margin 3
set hold_buffers {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}
