set modes {func mbist}

# floorplan
set utilization 0.52
set aspect 0.5
# the routed partition holds 1.18 times the scan-mapped cell area, with its
# taps, clock tree, hold and repair buffers
set buffer_margin 1.18
set die_margin {1.08 1.08}
set bank_master fakeram7_256x32
set matte_master fakeregfile_64x64
set bank_index {g_set\[([0-9])\]\.g_bank\[([0-9])\]}
set macro_channel 6.0
# macros that stand back to back keep this gap, as the site grid would leave
# 0.01 um between their obstructions, below the metal spacing
set macro_gap 0.1
set macro_halo {3.0 1.08}
set tap_distance 25
set pin_layers {M4 M6}
set tracks {M4 {0.009 0.036 0.036 0.048} M6 {0.012 0.048 0.024 0.064}}

# power grid
set strap_pitch 5.4
set strap_offset 1.35
# the matte store dropped 0.807 % with M5 over the macros at half the strap
# pitch, against the partition's 0.8 %
set macro_strap_pitch 1.35

# routing
set signal_layers M2-M6
set clock_layers M4-M6

# scan
set scan_chains 4
set scan_clocks {core_clk}
set scan_exclude {}
set scan_end_lockup 1
set scan_column_width 10.0

# placement
# near the share of the free rows that the cells fill, so that the logic band
# spreads from the west pins to the east ones
set place_density 0.45
set setup_margin 10
set slvt_limit 35
set scan_first 0

# clock tree and routing; shift and capture join once the tree is built, so
# that hold is repaired in every mode that sign-off times
set tree_modes {func mbist capture shift}
set route_setup_limit -20
# slew margin of the repair after global route
set route_slew_margin 10
set route_time_limit 3600

# clock tree limits for the project's own check, derived in the specification
set clock_insertion_limit_ps {core_clk 350}
set clock_skew_limit_ps {core_clk 50}

# a grade other than the 1.0 GHz one sets its own values over these
if {[info exists ::env(GRADE)] && $::env(GRADE) ne ""} {
  source [file join [file dirname [info script]] setup_$::env(GRADE).tcl]
}
