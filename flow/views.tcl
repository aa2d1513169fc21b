source flow/lib.tcl

set tag $::env(VIEW_TAG)
set views $::env(BUILD_DIR)/views
foreach lib $::env(VIEW_LIBS) {
  read_liberty $lib
}
read_db $::env(BUILD_DIR)/3_place.odb
read_sdc $::env(VIEW_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
source flow/$::env(DESIGN)/clock.tcl
estimate_parasitics -placement

write_timing_model -library_name $::env(DESIGN)_$tag -cell_name $::env(DESIGN) $views/$::env(DESIGN)_$tag.lib
if {$tag eq "ss"} {
  write_abstract_lef -bloat_occupied_layers $views/$::env(DESIGN).lef
}
