source [file join [file dirname [info script]] stage.tcl]

# FINAL VIEWS
# The DEF and netlist are the ones written before extraction, which drops the router's patches. The extracted
# parasitics go beside them for the views of the block.
file copy -force $::env(RESULTS_DIR)/6_final.def $::env(RESULTS_DIR)/6_final.v $::env(RESULTS_DIR)/6_final.spef \
  $::env(STAGE_DIR)

# TIMING ON EXTRACTED WIRES
# Every corner reads the extracted parasitics, not only the first.
foreach scene [stage_scenes] {
  read_spef -corner $scene $::env(RESULTS_DIR)/6_final.spef
}
report_stage 6_final
