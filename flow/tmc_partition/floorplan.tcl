# outline from the scan-mapped cell area and the macros
lassign [flow::netlist_area $scan_exclude] cell_area macro_area
set core_area [expr {($cell_area * $buffer_margin + $macro_area) / $utilization}]
set site_width 0.054
set row_height 0.270
set core_width [flow::snap_up [expr {sqrt($core_area / $aspect)}] $site_width]
set core_height [flow::snap_up [expr {$core_width * $aspect}] [expr {2 * $row_height}]]
lassign $die_margin margin_x margin_y
set die_width [expr {$core_width + 2 * $margin_x}]
set die_height [expr {$core_height + 2 * $margin_y}]
puts [format "outline: cells %.1f um2, macros %.1f um2, core %.3f x %.3f um" \
  $cell_area $macro_area $core_width $core_height]

initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl

# the macros stand on the core edge, half an M4 pitch off the kit's grid, so
# their pins would lie between tracks, and the M6 pins must meet the top's
# tracks where it places the partitions. Both grids are laid again.
foreach {layer grid} $tracks {
  odb::dbTrackGrid_destroy [[flow::block] findTrackGrid [[[ord::get_db] getTech] findLayer $layer]]
  lassign $grid x_offset x_pitch y_offset y_pitch
  make_tracks $layer -x_offset $x_offset -x_pitch $x_pitch -y_offset $y_offset -y_pitch $y_pitch
}
set_routing_layers -signal $signal_layers -clock $clock_layers

# macro row along the south edge, with the bank pairs facing each other across
# a channel (the west one mirrored) and the matte store at the east end
set banks {}
foreach inst [flow::instances_of $bank_master] {
  if {![regexp $bank_index [string map {\\ ""} [$inst getName]] -> set_index bank]} {
    error "bank [$inst getName] does not match $bank_index"
  }
  lappend banks [list $inst $bank $set_index]
}
set banks [lsort -integer -index 2 $banks]
set banks [lsort -integer -index 1 $banks]
lassign $macro_halo halo_x halo_y
set halo [list $halo_x 0 $halo_x $halo_y]
set x $margin_x
set y $margin_y
foreach {west east} $banks {
  set west_inst [lindex $west 0]
  set width [flow::snap_up [flow::microns [[$west_inst getMaster] getWidth]] $site_width]
  flow::place_block $west_inst $x $y MY $halo
  set x [expr {$x + $width + [flow::snap_up $macro_channel $site_width]}]
  flow::place_block [lindex $east 0] $x $y R0 $halo
  set x [expr {$x + [flow::snap_up [expr {$width + $macro_gap}] $site_width]}]
}
foreach matte [flow::instances_of $matte_master] {
  flow::place_block $matte $x $y MY $halo
  set x [expr {$x + [flow::snap_up [flow::microns [[$matte getMaster] getWidth]] $site_width]}]
}

flow::insert_taps $tap_distance $halo_x $halo_y

# the M6 straps are the block's supply pins, and M5 crosses the macros' M4
# supply pins
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS
define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch $strap_pitch -offset $strap_offset
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch $strap_pitch -offset $strap_offset
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
define_pdn_grid -name macros -voltage_domains CORE -macro -default -halo {0 0 0 0}
add_pdn_stripe -grid macros -layer M5 -width 0.12 -spacing 0.072 -pitch $macro_strap_pitch -offset 1.0
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M6}
pdngen

# inputs west, with the streams spread and the static controls together at
# the north end, and outputs east
set fill [concat [flow::ports fill_data*] fill_valid]
set side [concat [flow::ports side_data*] side_valid]
set streams [flow::interleave $fill $side]
set middle [expr {[llength $streams] / 2}]
set streams [linsert $streams $middle core_clk]
set static [concat core_rst_n cfg_enable [flow::ports cfg_out_mode*] mbist_run test_mode scan_en \
  [flow::ports scan_in*]]
set core_low $margin_y
set core_high [expr {$margin_y + $core_height}]
flow::place_edge_pins west [concat $streams $static] $pin_layers $core_low $core_high
set outputs [concat [flow::ports pix_data*] pix_valid [flow::ports stat_error*] mbist_done mbist_fail \
  [flow::ports mbist_fail_macro*] [flow::ports scan_out*]]
flow::place_edge_pins east $outputs $pin_layers $core_low $core_high
