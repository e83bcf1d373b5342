source [file join [file dirname [info script]] stage.tcl]

# CONSTRAINTS ON THE TREE
# Port budgets count from the registers' mean clock arrival, which exists only once the tree stands, so the
# constraints are read again before timing repair.
set ::clock_tree_built 1
read_sdc $::env(LEVEL_SDC)
estimate_parasitics -placement

# REPAIR
# A level that fences its logic into a region (the top) puts back what repair moved out of it.
repair_timing_helper
if {[info procs return_logic_to_hub] ne ""} { return_logic_to_hub }
detailed_placement
check_placement -verbose

save_stage 4_cts placement
