# ECO 2, the spine's VDD strap beside the partitions
set eco_name eco2

# the new strap keeps the grid's spacing to the VSS strap east of it
set eco_strap_layer M5
set eco_strap_neighbour VSS
set eco_strap_spacing 0.072

# the neighbours that the router's repair moves within reach get their old
# wires back
set eco_restore_reach 30
set eco_restore_rounds 20

# timing of every mode at the three corners; a real miss is a negative slack
set eco_corners {slow typical fast}
set eco_library_names {slow {*_SS_* *_ss} typical {*_TT_* *_tt} fast {*_FF_* *_ff}}
set eco_setup_margin 0
set eco_hold_margin 0
