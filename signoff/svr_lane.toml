include = "signoff/svr_lane.limits.toml"
design = "designs/svr_lane.json"

[vars]
build = "build"

[files]
synth = "$build/svr_lane/synth/svr_lane.v"
def = "$build/svr_lane/stages/6_final.def"
gds = "$build/svr_lane/stages/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/svr_lane_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/svr_lane_shift.sdc"]

# Port budgets of the lane within the top, as the lane's SDC sets them: 60% of the period is the top's, and the
# clock enables and scan ports get half of it.
[[timing.port]]
name = ["sc_data*", "core_rst_n"]
modes = ["func"]
input_ns = [0.0, 0.5647]

[[timing.port]]
name = ["core_clk_en", "half_clk_en", "scan_en", "scan_in"]
modes = ["func"]
input_ns = [0.0, 0.4705]

[[timing.port]]
name = ["half_rst_n", "tap_load_*", "tap_snap_req", "lreg_valid", "lreg_write", "lreg_addr*", "lreg_wdata*"]
modes = ["func"]
input_ns = [0.0, 1.1294]

[[timing.port]]
name = ["dec_*", "tap_snap_valid", "tap_snap_index*", "tap_snap_data*", "lreg_ack", "lreg_rdata*"]
modes = ["func"]
output_ns = [0.0, 1.1294]

[[timing.port]]
name = ["scan_out"]
modes = ["func"]
output_ns = [0.0, 0.4705]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in", "scan_out"]
stage = "layout"
reason = "scan flops replace the plain flops after the floorplan and are stitched after placement"
