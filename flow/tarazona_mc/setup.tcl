set modes {func mbist}

# floorplan
set partition_master tmc_partition
set partition_index {g_partition\[([0-9]+)\]}
set spine_width 35.0
set merge_width 25.0
set north_strip 30.0
# partition 0 stands one pin grid off the south edge, so that the grid and a
# bump row reach below its macro row as they do below the others'
set south_strip 8.64
set partition_channel 10.0
set pin_grid 8.64
set partition_halo {1.08 5.0}
set die_margin {1.08 1.08}
set tap_distance 25
set pin_layers {M4 M6}
set north_pin_layers {M5 M7}
set stream_span 160.0
set spine_cells {u_spine.*}
set merge_cells {u_merge.*}
set spine_copy_cells {u_spine.g_copy\[%d\].*}
set merge_copy_cells {u_merge.g_copy\[%d\].*}
set fence_width 8.0

# power grid
set strap_pitch 5.4
set strap_offset 1.35
# above M6 each layer alternates the two nets at 1 um spacing, M8 and M9 in
# 2 um straps (the widest that the grid generator takes). M7 is at most
# 640 nm wide, so it alternates bands of 608 nm straps (an odd multiple of
# the 32 nm track width) with 88 nm gaps, too narrow for a signal wire.
# The generator drops a strap within about 0.15 um of another of its net in
# the same grid, so of the five it keeps the first, third and fifth, with
# 784 nm gaps that signals do use.
set m7_straps 5
set m7_width 0.608
set m7_gap 0.088
set m7_spacing 1.0
set m7_pitch 10.8
set m8_width 2.0
set m8_spacing 1.0
set m9_width 2.0
set m9_spacing 1.0
set bump_pad 20.0
set bump_pitch 50.0
# the first bump row, from the core edge
set bump_offset 10.0
set landing_cut_pitch {0.34 0.08}
set m9_cut_pitch {0.5 0.5}
# straps a band of the partitions' own M7 grid, none leaving the core
# grid's bands over them, and the gap that the generator keeps
set partition_m7_straps 0
set partition_m7_gap 0.16
# extra M5 straps at the columns' edges beside the partitions
set edge_straps 0

# routing
set signal_layers M2-M7
set clock_layers M4-M7

# reset synchronizer and its test bypass, kept as the RTL instantiates them
set reset_sync u_test_ctrl.u_core_reset_sync
set reset_bypass_cells {AO22x1_ASAP7_75t_R INVx1_ASAP7_75t_R}

# scan
set scan_chains 2
set scan_first 32
set scan_clocks {hclk core_clk}
set scan_exclude {*_sync.*}
set scan_end_lockup 0
set scan_column_width 12.5

# sign-off times the tables without coupling between wires, which on the
# crowded spine column had read the paths about 430 ps worse at global route
set wire_coupling 0

# placement
set place_density 0.5
set max_wire_length 40
set setup_margin 10
set slvt_limit 35

# clock tree and routing; shift and capture join once the tree is built, so
# that hold is repaired in every mode that sign-off times
set tree_modes {func mbist capture shift}
set route_setup_limit -20
# the chains of small inverters that carry scan_en and test_mode down the
# west column read up to 26% more slew extracted than on the global routes
set route_slew_margin 35
set route_time_limit 3600

# clock tree limits for the project's own check, derived in the specification
set clock_insertion_limit_ps {core_clk 1000 hclk 1000 tck 1000}
set clock_skew_limit_ps {core_clk 100 hclk 100 tck 100}

# a grade other than the 1.0 GHz one sets its own values over these
if {[info exists ::env(GRADE)] && $::env(GRADE) ne ""} {
  source [file join [file dirname [info script]] setup_$::env(GRADE).tcl]
}
