# ROUTED LANE AT ONE CORNER
foreach lef $::env(ABSTRACT_LEFS) {
  read_lef $lef
}
foreach lib $::env(ABSTRACT_LIBS) {
  read_liberty $lib
}
read_def $::env(ABSTRACT_DEF)

# The lane's tree is built, so port budgets count from its registers' clock arrival, and the views carry the
# tree's insertion and the extracted wires.
set ::clock_tree_built 1
read_sdc $::env(ABSTRACT_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(ABSTRACT_SPEF)

# VIEWS
# Each session loads one corner's libraries, so the view holds that corner's delays alone. The LEF is written once.
set corner $::env(ABSTRACT_CORNER)
set folder $::env(ABSTRACT_DIR)
write_timing_model -library_name svr_lane_$corner -cell_name svr_lane $folder/svr_lane_$corner.lib
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $folder/svr_lane.lef
}
