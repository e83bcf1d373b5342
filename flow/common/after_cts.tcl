source [file join [file dirname [info script]] stage.tcl]

# CONSTRAINTS ON THE TREE
# Port budgets count from the registers' mean clock arrival, which exists only once the tree stands, so the
# constraints are read again before timing repair.
set ::clock_tree_built 1
read_sdc $::env(LEVEL_SDC)
estimate_parasitics -placement

# REPAIR
repair_timing_helper
detailed_placement
check_placement -verbose

save_stage 4_cts placement
