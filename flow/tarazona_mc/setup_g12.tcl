# 1.2 GHz grade: core_clk at 833 ps

# timing as the sign-off's timer reads the layout
set timing_by_tables 1

# power grid
# the partitions draw about 69 mW each, so over them M7 is laid in bands of
# six straps a net, each landing takes 3 x 7 cuts and each V8 array 8 x 8,
# within the kit's cut spacing of 45 and 57 nm
set partition_m7_straps 6
set landing_cut_pitch {0.08 0.08}
set m9_cut_pitch {0.25 0.25}
set edge_straps 1

# port budgets from the register at the mean arrival on the timed wires
set port_budgets_on_wires 1

# a trimmed hold chain leaves its load on a longer wire
set eco_slew_margin 5

# The tree is built on estimates of M5 wire. Routed on M4 to M7 with the
# signals, core_clk's trunk from clkbuf_1_0_0 ran round the spine column's
# wiring on M6 and M7 (328 um against 217 um), which put half of the
# registers 55 ps late, so the trunks keep to M4 and M5.
set clock_trunk_layers M4-M5

# Repair margins. The last repair, on the extracted layout, aims at no less
# than the most optimistic gap between the flow's timing and the sign-off's
# with the budgets read on timed wires, 13.1 ps of setup on a spine register
# at SS and 10.0 ps of hold on the stream inputs at FF, where the sign-off
# picks the reference register for each corner apart. A 30 ps aim from
# placement on grew the stream inputs' hold chains and missed by 14 ps in
# flat timing.
set setup_margin 10
set hold_margin 6
set eco_setup_margin 15
set eco_hold_margin 11
set eco_setup_floor 13.1
set eco_hold_floor 10.0

# Release run 57's comparison read the flow at most 7.0 ps better than the
# sign-off on the stream inputs, whose setup and hold windows are the
# narrowest of the top, so setup paths from input ports fail the round only
# below that. The hold aim stands 1 ps over its floor, because the repaired
# nets are routed again after the repair (10.0 ps aimed, 9.9 ps landed).
set eco_input_setup_floor 7.0

# The stream inputs' hold chains, laid on global-route estimates, are
# trimmed by the early delay of each buffer, since its late one at SS is about
# four times the hold slack that its removal costs. Priced so everywhere, the
# trim took 5,991 buffers and the ECO's hold repair ran out of its share.
set eco_trim_early_ports {fill_data* side_data* fill_valid side_valid}

# clock tree limits of the project's check, 10% of the period
set clock_skew_limit_ps {core_clk 83 hclk 83 tck 83}


# Registers on port paths may lie 5% of the period (41.7 ps) from their mean
# clock arrival. The routed tree left three of the merge's up to 45 ps early,
# where the tree stage's estimate had every one within 15 ps, so the ECO
# delays the clock of each that the extracted layout shows more than 30 ps
# ahead.
set port_skew_aim_ps {core_clk 30}
