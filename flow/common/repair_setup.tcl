# SETUP REPAIR
# Repair runs on the globally placed netlist, ahead of legalization. It changes no threshold flavour: with flavour
# swaps it took SLVT from 22% to 38% of the lane's cells, over the 35% limit, on paths that already met.
estimate_parasitics -placement
repair_timing -setup -repair_tns $::env(TNS_END_PERCENT) -skip_vt_swap
