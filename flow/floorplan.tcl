source flow/lib.tcl
source flow/scan.tcl
source flow/$::env(DESIGN)/setup.tcl

flow::read_physical
flow::read_timing
read_verilog $::env(NETLIST)
link_design $::env(DESIGN)
flow::read_constraints $modes
flow::check_constraints 2_floorplan $modes
if {[info exists reset_sync]} {
  flow::check_reset_bypass $reset_sync core_rst_n test_mode {*}$reset_bypass_cells
}

source flow/$::env(DESIGN)/floorplan.tcl

flow::scan_swap $scan_exclude $scan_clocks scan_en

flow::report_timing 2_floorplan
flow::check_macros
flow::check_pins
flow::check_supplies 2_floorplan
flow::report_area 2_floorplan
flow::save 2_floorplan
flow::write_summary 2_floorplan
flow::finish
