set eco_setup_margin 0
set eco_hold_margin 3
set eco_buffer_percent 5
