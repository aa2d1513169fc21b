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
  -congestion_report_file $flow::reports/3_groute_overflow.rpt \
  -guide_file $::env(BUILD_DIR)/3_groute.guide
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
