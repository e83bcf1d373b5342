# PLACED LANE AT ONE CORNER
# CI places the lane only through global placement: no tree and no routed wires yet, so the views take ideal clocks
# and wires estimated from the placement. The routed lane's views come from lane_abstract.tcl.
foreach lef $::env(ABSTRACT_LEFS) {
  read_lef $lef
}
foreach lib $::env(ABSTRACT_LIBS) {
  read_liberty $lib
}
read_def $::env(ABSTRACT_DEF)
read_sdc $::env(ABSTRACT_SDC)
source $::env(ABSTRACT_RC)
estimate_parasitics -placement

# VIEWS
set corner $::env(ABSTRACT_CORNER)
set folder $::env(ABSTRACT_DIR)
write_timing_model -library_name svr_lane_$corner -cell_name svr_lane $folder/svr_lane_$corner.lib
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $folder/svr_lane.lef
}
