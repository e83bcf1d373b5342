# The flow times the functional constraints alone. scan_en stays free, so the flow also times and repairs the
# shift paths through the scan flops on clk_core.
source constraints/svr_lane_func.sdc
