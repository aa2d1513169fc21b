source flow/lib.tcl
source flow/$::env(DESIGN)/setup.tcl

flow::read_timing
read_db $::env(BUILD_DIR)/5_eco.odb
set ::clock_tree_built 1
flow::read_constraints $tree_modes
flow::hook after_constraints
source flow/$::env(DESIGN)/clock.tcl
foreach mode $tree_modes {
  set_mode $mode
  set_propagated_clock [all_clocks]
}
set_mode [lindex $tree_modes 0]

# plain fillers only, since the kit's decap cells carry M1 that the routed
# wires do not keep clear of
filler_placement $::env(FILL_CELLS)
global_connect
if {[catch {check_placement -verbose -report_file_name $flow::reports/6_final_legality.txt} message]} {
  flow::fail "placement with fill is not legal: $message"
}

# the rules once more over the filled rows, and the metal of every net
set violations [flow::drc_count $flow::reports/6_final_drc.rpt]
dict set flow::figures drc $violations
if {$violations > 0} {
  flow::fail "the filled layout has $violations violations, see $flow::reports/6_final_drc.rpt"
}
flow::hook after_fill
flow::check_macros
flow::check_supplies 6_final

flow::extract 6_final
flow::report_timing 6_final
flow::report_area 6_final
flow::save 6_final
write_verilog $::env(BUILD_DIR)/6_final.v
flow::write_summary 6_final
flow::finish
