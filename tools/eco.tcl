# ECO ON A ROUTED LEVEL
# Runs in the router on the filled, routed database between the fill and final-report stages of the flow. The
# design is timed as sign-off times it: the sign-off constraints of both modes, at SS, TT and FF, on extracted
# wires. Hold is repaired in both modes at once, so that the shift-mode hold at input ports (which the flow, timing
# the functional constraints only, leaves alone) and what routing moved get their buffers. Routing and extraction
# follow each round, and a round that loses is undone. The margins are set in tools/top.mk.
foreach lef $::env(ECO_LEFS) {
  read_lef $lef
}
foreach lib [lsort -unique [concat $::env(ECO_LIBS_SS) $::env(ECO_LIBS_TT) $::env(ECO_LIBS_FF)]] {
  read_liberty $lib
}
read_db $::env(ECO_DB)
set_routing_layers -signal $::env(ECO_SIGNAL_LAYERS) -clock $::env(ECO_CLOCK_LAYERS)

# MODES AND CORNERS
# The port budgets of the SDCs count from the register whose clock arrival lies nearest the mean, which the
# constraints choose as they are read. Read before the corners and the extracted wires, they chose it on the
# default corner without wires: at the top a spare flop that arrives 10 ps after the mean with wires at FF, so the
# ECO read shift-mode hold at input ports 8 ps better than sign-off did (run F-2: +15.0 against +6.8 ps). The
# corners and the wires therefore come first, and the constraints after them.
set ::clock_tree_built 1
foreach mode {func shift} {
  set_mode $mode
  foreach corner {SS TT FF} {
    define_scene ${mode}_$corner -mode $mode -liberty $::env(ECO_LIBS_$corner)
  }
}
source $::env(PLATFORM_DIR)/setRC.tcl
set extract [list -ext_model_file $::env(ECO_RCX_RULES)]
extract_parasitics {*}$extract -for_timing
foreach mode {func shift} {
  read_sdc -mode $mode $::env(ECO_SDC_DIR)/$::env(ECO_DESIGN)_$mode.sdc
  set_mode $mode
  set_propagated_clock [all_clocks]
}

# REPAIR
remove_fillers
# Setup is repaired with the margin that tools/top.mk sets for the level, and with the extra rounds that a narrow
# miss gets.
repair_routed_timing -rounds 6 -more_rounds -setup_margin $::env(ECO_SETUP_MARGIN) -hold_margin $::env(ECO_HOLD_MARGIN) \
  -extract_args $extract -skip_design
filler_placement $::env(ECO_FILL_CELLS)
global_connect
check_placement

# SUMMARY
# The worst setup and hold of each scene over all path groups, on the final wires. Runs F-1 to F-3 printed the
# first group's path alone (F-2: +65.6 ps of functional hold at FF, where sign-off read +11.7 ps).
extract_parasitics {*}$extract -for_timing

foreach scene {func_SS func_TT func_FF shift_SS shift_TT shift_FF} {
  set hold [lmap path [find_timing_paths -path_delay min -scenes $scene -group_path_count 1] { get_property $path slack }]
  set setup [lmap path [find_timing_paths -path_delay max -scenes $scene -group_path_count 1] { get_property $path slack }]
  puts [format "eco %s setup %.1f ps hold %.1f ps" $scene [tcl::mathfunc::min {*}$setup] [tcl::mathfunc::min {*}$hold]]
}
write_db $::env(ECO_OUT)
