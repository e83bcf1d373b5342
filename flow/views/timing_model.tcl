# ROUTED LEVEL AT ONE CORNER
foreach lef $::env(VIEWS_LEFS) {
  read_lef $lef
}
foreach lib $::env(VIEWS_LIBS) {
  read_liberty $lib
}
read_def $::env(VIEWS_DEF)

# The tree is built, so the model carries its insertion and the extracted wires.
set ::clock_tree_built 1
read_sdc $::env(VIEWS_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(VIEWS_SPEF)

# MODEL
set cell $::env(VIEWS_CELL)
set corner $::env(VIEWS_CORNER)
write_timing_model -library_name ${cell}_$corner -cell_name $cell $::env(VIEWS_LIB)
