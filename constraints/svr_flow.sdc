# The flow times the functional constraints with scan_en free, so it also times and repairs the shift paths through
# the scan flops on the functional clocks. scan_en is static in both sign-off modes; here it is due within one
# clk_core period, which gives it a buffer tree.
source constraints/svr_func.sdc
unset_case_analysis [get_ports scan_en]
set_input_delay {*}[at_mean_arrival clk_core] -max 0 [get_ports scan_en]
set_input_delay {*}[at_mean_arrival clk_core] -min 0 [get_ports scan_en]
