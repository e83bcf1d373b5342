# HOLD ON THE GLOBAL ROUTES
# The routed clock wires move arrivals by tens of picoseconds from the placement estimate, so hold is repaired
# again here. Only hold: slew repair at this stage buffered the nets over the lanes and left no room round the
# tap banks.
estimate_parasitics -global_routing
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -skip_vt_swap -verbose
source [file join [file dirname [info script]] hub_logic.tcl]
return_logic_to_hub
global_route -start_incremental
detailed_placement
global_route -end_incremental
check_placement -verbose

source [file join [file dirname [info script]] .. common after_global_route.tcl]
