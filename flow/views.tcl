source flow/lib.tcl
source flow/$::env(DESIGN)/setup.tcl

set tag $::env(VIEW_TAG)
set views $::env(VIEW_DIR)
foreach lib $::env(VIEW_LIBS) {
  read_liberty $lib
}
read_db $::env(BUILD_DIR)/$::env(VIEW_STAGE).odb

# a routed partition is timed on its tree and its extracted wires
set routed [expr {$::env(VIEW_STAGE) ne "3_place"}]
if {$routed} {
  set ::clock_tree_built 1
}
read_sdc $::env(VIEW_SDC)
flow::hook plain_timing
source $::env(PLATFORM_DIR)/setRC.tcl
source flow/$::env(DESIGN)/clock.tcl
if {$routed} {
  set_propagated_clock [all_clocks]
  extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
  write_spef $views/$tag.spef
  read_spef $views/$tag.spef
} else {
  estimate_parasitics -placement
}

file mkdir $views
write_timing_model -library_name $::env(DESIGN)_$tag -cell_name $::env(DESIGN) $views/$::env(DESIGN)_$tag.lib
if {$tag eq "ss"} {
  write_abstract_lef -bloat_occupied_layers $views/$::env(DESIGN).lef
}
