source flow/lib.tcl
source flow/$::env(DESIGN)/setup.tcl

flow::read_physical
flow::read_timing
read_verilog $::env(NETLIST)
link_design $::env(DESIGN)

flow::check_reset_bypass $reset_sync core_rst_n test_mode {*}$reset_bypass_cells
flow::finish
