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

# The lane's chain ends on a lockup latch that opens on the falling edge, so scan_out leaves only 3 ns of the shift
# period to the top, and the top's own end latch takes 5 ns of it before scan_in.
[[timing.port]]
name = ["scan_out"]
modes = ["shift"]
output_ns = [0.0, 3.0]

[[timing.port]]
name = ["scan_in"]
modes = ["shift"]
input_ns = [0.0, 5.0]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5

[[allow]]
what = "latch"
names = ["scan_lockup*"]
reason = "lockup latches of the scan chain, at the change from the clk_core to the clk_half branch and at the chain's end"

[[allow]]
what = "constant_output"
names = [
  "lreg_rdata[16]", "lreg_rdata[17]", "lreg_rdata[18]", "lreg_rdata[19]", "lreg_rdata[20]", "lreg_rdata[21]",
  "lreg_rdata[22]", "lreg_rdata[23]", "lreg_rdata[24]", "lreg_rdata[25]", "lreg_rdata[26]", "lreg_rdata[27]",
  "lreg_rdata[28]", "lreg_rdata[29]", "lreg_rdata[30]", "lreg_rdata[31]", "tap_snap_data[60]",
  "tap_snap_data[61]", "tap_snap_data[62]", "tap_snap_data[63]"]
reason = "no lane register field reaches above bit 15, and bits 63 to 60 of a tap-set word are zero by its format"

[[allow]]
what = "unread_input"
names = [
  "lreg_wdata[6]", "lreg_wdata[7]", "lreg_wdata[12]", "lreg_wdata[13]", "lreg_wdata[14]", "lreg_wdata[15]",
  "lreg_wdata[16]", "lreg_wdata[17]", "lreg_wdata[18]", "lreg_wdata[19]", "lreg_wdata[20]", "lreg_wdata[21]",
  "lreg_wdata[22]", "lreg_wdata[23]", "lreg_wdata[24]", "lreg_wdata[25]", "lreg_wdata[26]", "lreg_wdata[27]",
  "lreg_wdata[28]", "lreg_wdata[29]", "lreg_wdata[30]", "lreg_wdata[31]", "tap_load_data[60]",
  "tap_load_data[61]", "tap_load_data[62]", "tap_load_data[63]"]
reason = "bits 7 and 6 and bits above 11 belong to no writable lane register field, and bits 63 to 60 of a tap-set word carry no tap"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in", "scan_out"]
stage = "layout"
reason = "scan flops replace the plain flops after the floorplan and are stitched after placement"

# The lane's port bench drives one lane from its own pins, so it sees what the top never asks of the lane: an
# acknowledge with no request, and load words with their valid low between words.
[[extra_bench]]
top = "svr_lane_tb"
files = ["tb/svr_lane_tb.sv"]
plusargs = ["+test=ports"]

# POWER GOAL OF RELEASE 2.0
# The lane's power on the bench's workload, functional mode at TT (the limits' power corner and method), at most
# 5.70 mW, against 6.33 mW in release 1.2 (run E-L2).
[[goal]]
figure = "power_mw"
max = 5.70
