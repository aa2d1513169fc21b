source flow/lib.tcl
source flow/scan.tcl
source flow/$::env(DESIGN)/setup.tcl

flow::read_timing
read_db $::env(BUILD_DIR)/2_floorplan.odb
flow::read_constraints $modes
flow::hook after_constraints
source flow/$::env(DESIGN)/clock.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

# first placement, then the chains in placement order
global_placement -timing_driven -density $place_density
flow::scan_stitch -chains $scan_chains -exclude $scan_exclude -clocks $scan_clocks \
  -column_width $scan_column_width -end_lockup $scan_end_lockup -first $scan_first
flow::check_constraints 3_place $modes

source flow/$::env(DESIGN)/repair.tcl

detailed_placement
optimize_mirroring
if {[catch {check_placement -verbose -report_file_name $flow::reports/3_place_legality.txt} message]} {
  flow::fail "placement is not legal: $message"
}

estimate_parasitics -placement
flow::report_timing 3_place
set slvt_share [flow::report_area 3_place]
if {$slvt_share > $slvt_limit} {
  flow::fail [format "SLVT share %.1f %% is over %.0f %%" $slvt_share $slvt_limit]
}
flow::check_macros
flow::check_supplies 3_place
if {[info exists reset_sync]} {
  flow::check_reset_bypass $reset_sync core_rst_n test_mode {*}$reset_bypass_cells
}
flow::save 3_place
write_verilog $::env(BUILD_DIR)/3_place.v
flow::write_summary 3_place
flow::finish
