include = "signoff/svr.limits.toml"
design = "designs/svr.json"

[vars]
build = "build"
lane_build = "build"
lane_report = "build/svr_lane/signoff/report.json"

[files]
synth = "$build/svr/synth/svr.v"
def = "$build/svr/stages/6_final.def"
gds = "$build/svr/stages/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/svr_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/svr_shift.sdc"]

# MACROS
# The kit ships the tap bank's LEF and a typical Liberty view; its behavioural model is the project's own.
[[macro]]
name = "fakeregfile_64x64"
model = ["tb/models/fakeregfile_64x64.sv"]

# Each lane is the hardened partition, by the abstract and the timing views written from its layout.
[[macro]]
name = "svr_lane"
lef = "$build/svr/lane_abstract/svr_lane.lef"
gds = "$lane_build/svr_lane/stages/6_final.gds"
report = "$lane_report"

[macro.lib]
slow = "$build/svr/lane_abstract/svr_lane_SS.lib"
typical = "$build/svr/lane_abstract/svr_lane_TT.lib"
fast = "$build/svr/lane_abstract/svr_lane_FF.lib"

# POWER
# Bumps stand on a 43.2 um grid over the M9 straps, each rail in every other strap column. A bump's 16 um pad
# feeds its strap at four points.
[power]
sources.VDD = [
  ["M9", 8.28, 14.00], ["M9", 8.28, 18.00], ["M9", 8.28, 22.00], ["M9", 8.28, 26.00], ["M9", 8.28, 57.20], ["M9", 8.28, 61.20],
  ["M9", 8.28, 65.20], ["M9", 8.28, 69.20], ["M9", 8.28, 100.40], ["M9", 8.28, 104.40], ["M9", 8.28, 108.40], ["M9", 8.28, 112.40],
  ["M9", 8.28, 143.60], ["M9", 8.28, 147.60], ["M9", 8.28, 151.60], ["M9", 8.28, 155.60], ["M9", 8.28, 186.80], ["M9", 8.28, 190.80],
  ["M9", 8.28, 194.80], ["M9", 8.28, 198.80], ["M9", 8.28, 230.00], ["M9", 8.28, 234.00], ["M9", 8.28, 238.00], ["M9", 8.28, 242.00],
  ["M9", 51.48, 14.00], ["M9", 51.48, 18.00], ["M9", 51.48, 22.00], ["M9", 51.48, 26.00], ["M9", 51.48, 57.20], ["M9", 51.48, 61.20],
  ["M9", 51.48, 65.20], ["M9", 51.48, 69.20], ["M9", 51.48, 100.40], ["M9", 51.48, 104.40], ["M9", 51.48, 108.40], ["M9", 51.48, 112.40],
  ["M9", 51.48, 143.60], ["M9", 51.48, 147.60], ["M9", 51.48, 151.60], ["M9", 51.48, 155.60], ["M9", 51.48, 186.80], ["M9", 51.48, 190.80],
  ["M9", 51.48, 194.80], ["M9", 51.48, 198.80], ["M9", 51.48, 230.00], ["M9", 51.48, 234.00], ["M9", 51.48, 238.00], ["M9", 51.48, 242.00],
  ["M9", 94.68, 14.00], ["M9", 94.68, 18.00], ["M9", 94.68, 22.00], ["M9", 94.68, 26.00], ["M9", 94.68, 57.20], ["M9", 94.68, 61.20],
  ["M9", 94.68, 65.20], ["M9", 94.68, 69.20], ["M9", 94.68, 100.40], ["M9", 94.68, 104.40], ["M9", 94.68, 108.40], ["M9", 94.68, 112.40],
  ["M9", 94.68, 143.60], ["M9", 94.68, 147.60], ["M9", 94.68, 151.60], ["M9", 94.68, 155.60], ["M9", 94.68, 186.80], ["M9", 94.68, 190.80],
  ["M9", 94.68, 194.80], ["M9", 94.68, 198.80], ["M9", 94.68, 230.00], ["M9", 94.68, 234.00], ["M9", 94.68, 238.00], ["M9", 94.68, 242.00],
  ["M9", 137.88, 14.00], ["M9", 137.88, 18.00], ["M9", 137.88, 22.00], ["M9", 137.88, 26.00], ["M9", 137.88, 57.20], ["M9", 137.88, 61.20],
  ["M9", 137.88, 65.20], ["M9", 137.88, 69.20], ["M9", 137.88, 100.40], ["M9", 137.88, 104.40], ["M9", 137.88, 108.40], ["M9", 137.88, 112.40],
  ["M9", 137.88, 143.60], ["M9", 137.88, 147.60], ["M9", 137.88, 151.60], ["M9", 137.88, 155.60], ["M9", 137.88, 186.80], ["M9", 137.88, 190.80],
  ["M9", 137.88, 194.80], ["M9", 137.88, 198.80], ["M9", 137.88, 230.00], ["M9", 137.88, 234.00], ["M9", 137.88, 238.00], ["M9", 137.88, 242.00],
  ["M9", 181.08, 14.00], ["M9", 181.08, 18.00], ["M9", 181.08, 22.00], ["M9", 181.08, 26.00], ["M9", 181.08, 57.20], ["M9", 181.08, 61.20],
  ["M9", 181.08, 65.20], ["M9", 181.08, 69.20], ["M9", 181.08, 100.40], ["M9", 181.08, 104.40], ["M9", 181.08, 108.40], ["M9", 181.08, 112.40],
  ["M9", 181.08, 143.60], ["M9", 181.08, 147.60], ["M9", 181.08, 151.60], ["M9", 181.08, 155.60], ["M9", 181.08, 186.80], ["M9", 181.08, 190.80],
  ["M9", 181.08, 194.80], ["M9", 181.08, 198.80], ["M9", 181.08, 230.00], ["M9", 181.08, 234.00], ["M9", 181.08, 238.00], ["M9", 181.08, 242.00],
  ["M9", 224.28, 14.00], ["M9", 224.28, 18.00], ["M9", 224.28, 22.00], ["M9", 224.28, 26.00], ["M9", 224.28, 57.20], ["M9", 224.28, 61.20],
  ["M9", 224.28, 65.20], ["M9", 224.28, 69.20], ["M9", 224.28, 100.40], ["M9", 224.28, 104.40], ["M9", 224.28, 108.40], ["M9", 224.28, 112.40],
  ["M9", 224.28, 143.60], ["M9", 224.28, 147.60], ["M9", 224.28, 151.60], ["M9", 224.28, 155.60], ["M9", 224.28, 186.80], ["M9", 224.28, 190.80],
  ["M9", 224.28, 194.80], ["M9", 224.28, 198.80], ["M9", 224.28, 230.00], ["M9", 224.28, 234.00], ["M9", 224.28, 238.00], ["M9", 224.28, 242.00],
  ["M9", 267.48, 14.00], ["M9", 267.48, 18.00], ["M9", 267.48, 22.00], ["M9", 267.48, 26.00], ["M9", 267.48, 57.20], ["M9", 267.48, 61.20],
  ["M9", 267.48, 65.20], ["M9", 267.48, 69.20], ["M9", 267.48, 100.40], ["M9", 267.48, 104.40], ["M9", 267.48, 108.40], ["M9", 267.48, 112.40],
  ["M9", 267.48, 143.60], ["M9", 267.48, 147.60], ["M9", 267.48, 151.60], ["M9", 267.48, 155.60], ["M9", 267.48, 186.80], ["M9", 267.48, 190.80],
  ["M9", 267.48, 194.80], ["M9", 267.48, 198.80], ["M9", 267.48, 230.00], ["M9", 267.48, 234.00], ["M9", 267.48, 238.00], ["M9", 267.48, 242.00],
  ["M9", 310.68, 14.00], ["M9", 310.68, 18.00], ["M9", 310.68, 22.00], ["M9", 310.68, 26.00], ["M9", 310.68, 57.20], ["M9", 310.68, 61.20],
  ["M9", 310.68, 65.20], ["M9", 310.68, 69.20], ["M9", 310.68, 100.40], ["M9", 310.68, 104.40], ["M9", 310.68, 108.40], ["M9", 310.68, 112.40],
  ["M9", 310.68, 143.60], ["M9", 310.68, 147.60], ["M9", 310.68, 151.60], ["M9", 310.68, 155.60], ["M9", 310.68, 186.80], ["M9", 310.68, 190.80],
  ["M9", 310.68, 194.80], ["M9", 310.68, 198.80], ["M9", 310.68, 230.00], ["M9", 310.68, 234.00], ["M9", 310.68, 238.00], ["M9", 310.68, 242.00],
  ["M9", 353.88, 14.00], ["M9", 353.88, 18.00], ["M9", 353.88, 22.00], ["M9", 353.88, 26.00], ["M9", 353.88, 57.20], ["M9", 353.88, 61.20],
  ["M9", 353.88, 65.20], ["M9", 353.88, 69.20], ["M9", 353.88, 100.40], ["M9", 353.88, 104.40], ["M9", 353.88, 108.40], ["M9", 353.88, 112.40],
  ["M9", 353.88, 143.60], ["M9", 353.88, 147.60], ["M9", 353.88, 151.60], ["M9", 353.88, 155.60], ["M9", 353.88, 186.80], ["M9", 353.88, 190.80],
  ["M9", 353.88, 194.80], ["M9", 353.88, 198.80], ["M9", 353.88, 230.00], ["M9", 353.88, 234.00], ["M9", 353.88, 238.00], ["M9", 353.88, 242.00],
]
sources.VSS = [
  ["M9", 26.68, 14.00], ["M9", 26.68, 18.00], ["M9", 26.68, 22.00], ["M9", 26.68, 26.00], ["M9", 26.68, 57.20], ["M9", 26.68, 61.20],
  ["M9", 26.68, 65.20], ["M9", 26.68, 69.20], ["M9", 26.68, 100.40], ["M9", 26.68, 104.40], ["M9", 26.68, 108.40], ["M9", 26.68, 112.40],
  ["M9", 26.68, 143.60], ["M9", 26.68, 147.60], ["M9", 26.68, 151.60], ["M9", 26.68, 155.60], ["M9", 26.68, 186.80], ["M9", 26.68, 190.80],
  ["M9", 26.68, 194.80], ["M9", 26.68, 198.80], ["M9", 26.68, 230.00], ["M9", 26.68, 234.00], ["M9", 26.68, 238.00], ["M9", 26.68, 242.00],
  ["M9", 69.88, 14.00], ["M9", 69.88, 18.00], ["M9", 69.88, 22.00], ["M9", 69.88, 26.00], ["M9", 69.88, 57.20], ["M9", 69.88, 61.20],
  ["M9", 69.88, 65.20], ["M9", 69.88, 69.20], ["M9", 69.88, 100.40], ["M9", 69.88, 104.40], ["M9", 69.88, 108.40], ["M9", 69.88, 112.40],
  ["M9", 69.88, 143.60], ["M9", 69.88, 147.60], ["M9", 69.88, 151.60], ["M9", 69.88, 155.60], ["M9", 69.88, 186.80], ["M9", 69.88, 190.80],
  ["M9", 69.88, 194.80], ["M9", 69.88, 198.80], ["M9", 69.88, 230.00], ["M9", 69.88, 234.00], ["M9", 69.88, 238.00], ["M9", 69.88, 242.00],
  ["M9", 113.08, 14.00], ["M9", 113.08, 18.00], ["M9", 113.08, 22.00], ["M9", 113.08, 26.00], ["M9", 113.08, 57.20], ["M9", 113.08, 61.20],
  ["M9", 113.08, 65.20], ["M9", 113.08, 69.20], ["M9", 113.08, 100.40], ["M9", 113.08, 104.40], ["M9", 113.08, 108.40], ["M9", 113.08, 112.40],
  ["M9", 113.08, 143.60], ["M9", 113.08, 147.60], ["M9", 113.08, 151.60], ["M9", 113.08, 155.60], ["M9", 113.08, 186.80], ["M9", 113.08, 190.80],
  ["M9", 113.08, 194.80], ["M9", 113.08, 198.80], ["M9", 113.08, 230.00], ["M9", 113.08, 234.00], ["M9", 113.08, 238.00], ["M9", 113.08, 242.00],
  ["M9", 156.28, 14.00], ["M9", 156.28, 18.00], ["M9", 156.28, 22.00], ["M9", 156.28, 26.00], ["M9", 156.28, 57.20], ["M9", 156.28, 61.20],
  ["M9", 156.28, 65.20], ["M9", 156.28, 69.20], ["M9", 156.28, 100.40], ["M9", 156.28, 104.40], ["M9", 156.28, 108.40], ["M9", 156.28, 112.40],
  ["M9", 156.28, 143.60], ["M9", 156.28, 147.60], ["M9", 156.28, 151.60], ["M9", 156.28, 155.60], ["M9", 156.28, 186.80], ["M9", 156.28, 190.80],
  ["M9", 156.28, 194.80], ["M9", 156.28, 198.80], ["M9", 156.28, 230.00], ["M9", 156.28, 234.00], ["M9", 156.28, 238.00], ["M9", 156.28, 242.00],
  ["M9", 199.48, 14.00], ["M9", 199.48, 18.00], ["M9", 199.48, 22.00], ["M9", 199.48, 26.00], ["M9", 199.48, 57.20], ["M9", 199.48, 61.20],
  ["M9", 199.48, 65.20], ["M9", 199.48, 69.20], ["M9", 199.48, 100.40], ["M9", 199.48, 104.40], ["M9", 199.48, 108.40], ["M9", 199.48, 112.40],
  ["M9", 199.48, 143.60], ["M9", 199.48, 147.60], ["M9", 199.48, 151.60], ["M9", 199.48, 155.60], ["M9", 199.48, 186.80], ["M9", 199.48, 190.80],
  ["M9", 199.48, 194.80], ["M9", 199.48, 198.80], ["M9", 199.48, 230.00], ["M9", 199.48, 234.00], ["M9", 199.48, 238.00], ["M9", 199.48, 242.00],
  ["M9", 242.68, 14.00], ["M9", 242.68, 18.00], ["M9", 242.68, 22.00], ["M9", 242.68, 26.00], ["M9", 242.68, 57.20], ["M9", 242.68, 61.20],
  ["M9", 242.68, 65.20], ["M9", 242.68, 69.20], ["M9", 242.68, 100.40], ["M9", 242.68, 104.40], ["M9", 242.68, 108.40], ["M9", 242.68, 112.40],
  ["M9", 242.68, 143.60], ["M9", 242.68, 147.60], ["M9", 242.68, 151.60], ["M9", 242.68, 155.60], ["M9", 242.68, 186.80], ["M9", 242.68, 190.80],
  ["M9", 242.68, 194.80], ["M9", 242.68, 198.80], ["M9", 242.68, 230.00], ["M9", 242.68, 234.00], ["M9", 242.68, 238.00], ["M9", 242.68, 242.00],
  ["M9", 285.88, 14.00], ["M9", 285.88, 18.00], ["M9", 285.88, 22.00], ["M9", 285.88, 26.00], ["M9", 285.88, 57.20], ["M9", 285.88, 61.20],
  ["M9", 285.88, 65.20], ["M9", 285.88, 69.20], ["M9", 285.88, 100.40], ["M9", 285.88, 104.40], ["M9", 285.88, 108.40], ["M9", 285.88, 112.40],
  ["M9", 285.88, 143.60], ["M9", 285.88, 147.60], ["M9", 285.88, 151.60], ["M9", 285.88, 155.60], ["M9", 285.88, 186.80], ["M9", 285.88, 190.80],
  ["M9", 285.88, 194.80], ["M9", 285.88, 198.80], ["M9", 285.88, 230.00], ["M9", 285.88, 234.00], ["M9", 285.88, 238.00], ["M9", 285.88, 242.00],
  ["M9", 329.08, 14.00], ["M9", 329.08, 18.00], ["M9", 329.08, 22.00], ["M9", 329.08, 26.00], ["M9", 329.08, 57.20], ["M9", 329.08, 61.20],
  ["M9", 329.08, 65.20], ["M9", 329.08, 69.20], ["M9", 329.08, 100.40], ["M9", 329.08, 104.40], ["M9", 329.08, 108.40], ["M9", 329.08, 112.40],
  ["M9", 329.08, 143.60], ["M9", 329.08, 147.60], ["M9", 329.08, 151.60], ["M9", 329.08, 155.60], ["M9", 329.08, 186.80], ["M9", 329.08, 190.80],
  ["M9", 329.08, 194.80], ["M9", 329.08, 198.80], ["M9", 329.08, 230.00], ["M9", 329.08, 234.00], ["M9", 329.08, 238.00], ["M9", 329.08, 242.00],
]

# PORT BUDGETS
# The converter, FEC and AXI4-Lite budgets are the specification's. In functional mode scan_in has half a clk_core
# period and scan_out a token 10 ps, since its chain ends on a latch that opens on the falling edge. In shift mode
# every port has a quarter of the scan_clk period.
[[timing.port]]
name = ["scan_in*"]
modes = ["func"]
input_ns = [0.0, 0.470]

[[timing.port]]
name = ["scan_out*"]
modes = ["func"]
output_ns = [0.0, 0.010]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

[[timing.port]]
name = ["*"]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5

# CROSSINGS
[[crossing]]
scheme = "reset"
from = ["core_rst_n", "half_rst_n"]
modes = ["func"]
reason = "asynchronous resets; each is asserted and released through a two-flop synchronizer of its own domain"

[[crossing]]
scheme = "static"
from = ["u_lane*.lreg_rdata[16]", "u_lane*.lreg_rdata[17]", "u_lane*.lreg_rdata[18]", "u_lane*.lreg_rdata[19]",
        "u_lane*.lreg_rdata[20]", "u_lane*.lreg_rdata[21]", "u_lane*.lreg_rdata[22]", "u_lane*.lreg_rdata[23]",
        "u_lane*.lreg_rdata[24]", "u_lane*.lreg_rdata[25]", "u_lane*.lreg_rdata[26]", "u_lane*.lreg_rdata[27]",
        "u_lane*.lreg_rdata[28]", "u_lane*.lreg_rdata[29]", "u_lane*.lreg_rdata[30]", "u_lane*.lreg_rdata[31]",
        "u_lane*.tap_snap_data[60]", "u_lane*.tap_snap_data[61]", "u_lane*.tap_snap_data[62]",
        "u_lane*.tap_snap_data[63]"]
reason = "the lane ties these register-read and tap-word bits to zero, so its timing view has no arc for them"

# SCAN
[[inserted]]
hold = { scan_en = 0, "svr_lane/scan_in" = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = """scan flops replace the plain flops after the floorplan and are stitched after global placement; each
chain passes the top's flops before it enters a lane, so the lane's scan_in is rewired, and with scan_en low it
has no effect"""

[[allow]]
what = "latch"
names = ["scan_lockup*"]
reason = "lockup latches where a chain changes clock branch and where it enters a lane"

# AXI4-LITE
[[allow]]
what = "unread_input"
names = ["s_axi_araddr[0]", "s_axi_araddr[1]", "s_axi_awaddr[0]", "s_axi_awaddr[1]", "s_axi_arprot", "s_axi_awprot"]
reason = "registers are 32-bit words at aligned addresses, and the register file grants every protection type"

[[allow]]
what = "constant_output"
names = ["s_axi_bresp[0]", "s_axi_rresp[0]"]
reason = "the register file answers OKAY or SLVERR only, so bit 0 of each response is always zero"
