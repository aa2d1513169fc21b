# ECO 1, the block count across a core reset
set eco_name eco1
# the cones' cells carry this prefix, given to the cone extraction too
set eco_prefix eco1_

# the window is centred on the cells that the new cones read and drive, all
# of them in or beside u_cdc and u_ahb_regs, and holds about three times the
# new cells' area in fill, so that the legalizer and the router have room
set eco_window_fill_ratio 3.0
set eco_window_aspect 2.0

# timing of every mode at the three corners; a real miss is a negative slack
set eco_corners {slow typical fast}
set eco_library_names {slow {*_SS_* *_ss} typical {*_TT_* *_tt} fast {*_FF_* *_ff}}
set eco_setup_margin 0
set eco_hold_margin 0
