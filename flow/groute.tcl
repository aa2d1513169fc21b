source flow/lib.tcl
source flow/$::env(DESIGN)/setup.tcl

flow::read_timing
read_db $::env(BUILD_DIR)/3_place.odb
flow::read_constraints $modes
flow::hook after_constraints
source flow/$::env(DESIGN)/clock.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

# a share of each layer can be held back, to see how much room is left
set adjustment [expr {[info exists ::env(ROUTING_ADJUSTMENT)] ? $::env(ROUTING_ADJUSTMENT) : 0.0}]
set_global_routing_layer_adjustment $signal_layers $adjustment

global_route -allow_congestion -verbose \
  -congestion_report_file $flow::reports/3_groute_overflow.rpt

# repair with the global route's parasitics, then legalize and route again
# only what moved, so that the other nets keep the wires that repair timed.
# A level that meets its margin keeps its sizes, since repair would trade
# the spare slack for area.
estimate_parasitics -global_routing
repair_design {*}$flow::repair_options
if {[flow::worst_setup] < $setup_margin} {
  repair_timing -setup -setup_margin $setup_margin
}
global_route -start_incremental
detailed_placement
global_route -end_incremental -allow_congestion \
  -congestion_report_file $flow::reports/3_groute_overflow.rpt
if {[catch {check_placement -verbose -report_file_name $flow::reports/3_groute_legality.txt} message]} {
  flow::fail "placement after repair is not legal: $message"
}
write_guides $::env(BUILD_DIR)/3_groute.guide
set overflow [flow::report_congestion 3_groute $signal_layers]
if {$overflow > 0} {
  flow::fail [format "global route leaves an overflow of %.0f tracks" $overflow]
}

estimate_parasitics -global_routing
flow::report_timing 3_groute
flow::report_area 3_groute
flow::save 3_groute
flow::write_summary 3_groute
flow::finish
