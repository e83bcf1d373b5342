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
# The DSP's supply grid joins the top's M9 straps, which stand 10.8 um apart for each rail, every 10.8 um along
# each strap. The list below is written by flow/svr/bumps.py from the routed top's DEF.
[power]
sources.VDD = [
  ["M9", 10.48, 6.47], ["M9", 10.48, 17.27], ["M9", 10.48, 28.07], ["M9", 10.48, 38.87], ["M9", 10.48, 49.67], ["M9", 10.48, 60.47],
  ["M9", 10.48, 71.27], ["M9", 10.48, 82.07], ["M9", 10.48, 92.87], ["M9", 10.48, 103.67], ["M9", 10.48, 114.47], ["M9", 10.48, 125.27],
  ["M9", 10.48, 136.07], ["M9", 10.48, 146.87], ["M9", 10.48, 157.67], ["M9", 10.48, 168.47], ["M9", 10.48, 179.27], ["M9", 10.48, 190.07],
  ["M9", 10.48, 200.87], ["M9", 10.48, 211.67], ["M9", 10.48, 222.47], ["M9", 10.48, 233.27], ["M9", 10.48, 244.07], ["M9", 21.28, 6.47],
  ["M9", 21.28, 17.27], ["M9", 21.28, 28.07], ["M9", 21.28, 38.87], ["M9", 21.28, 49.67], ["M9", 21.28, 60.47], ["M9", 21.28, 71.27],
  ["M9", 21.28, 82.07], ["M9", 21.28, 92.87], ["M9", 21.28, 103.67], ["M9", 21.28, 114.47], ["M9", 21.28, 125.27], ["M9", 21.28, 136.07],
  ["M9", 21.28, 146.87], ["M9", 21.28, 157.67], ["M9", 21.28, 168.47], ["M9", 21.28, 179.27], ["M9", 21.28, 190.07], ["M9", 21.28, 200.87],
  ["M9", 21.28, 211.67], ["M9", 21.28, 222.47], ["M9", 21.28, 233.27], ["M9", 21.28, 244.07], ["M9", 32.08, 6.47], ["M9", 32.08, 17.27],
  ["M9", 32.08, 28.07], ["M9", 32.08, 38.87], ["M9", 32.08, 49.67], ["M9", 32.08, 60.47], ["M9", 32.08, 71.27], ["M9", 32.08, 82.07],
  ["M9", 32.08, 92.87], ["M9", 32.08, 103.67], ["M9", 32.08, 114.47], ["M9", 32.08, 125.27], ["M9", 32.08, 136.07], ["M9", 32.08, 146.87],
  ["M9", 32.08, 157.67], ["M9", 32.08, 168.47], ["M9", 32.08, 179.27], ["M9", 32.08, 190.07], ["M9", 32.08, 200.87], ["M9", 32.08, 211.67],
  ["M9", 32.08, 222.47], ["M9", 32.08, 233.27], ["M9", 32.08, 244.07], ["M9", 42.88, 6.47], ["M9", 42.88, 17.27], ["M9", 42.88, 28.07],
  ["M9", 42.88, 38.87], ["M9", 42.88, 49.67], ["M9", 42.88, 60.47], ["M9", 42.88, 71.27], ["M9", 42.88, 82.07], ["M9", 42.88, 92.87],
  ["M9", 42.88, 103.67], ["M9", 42.88, 114.47], ["M9", 42.88, 125.27], ["M9", 42.88, 136.07], ["M9", 42.88, 146.87], ["M9", 42.88, 157.67],
  ["M9", 42.88, 168.47], ["M9", 42.88, 179.27], ["M9", 42.88, 190.07], ["M9", 42.88, 200.87], ["M9", 42.88, 211.67], ["M9", 42.88, 222.47],
  ["M9", 42.88, 233.27], ["M9", 42.88, 244.07], ["M9", 53.68, 6.47], ["M9", 53.68, 17.27], ["M9", 53.68, 28.07], ["M9", 53.68, 38.87],
  ["M9", 53.68, 49.67], ["M9", 53.68, 60.47], ["M9", 53.68, 71.27], ["M9", 53.68, 82.07], ["M9", 53.68, 92.87], ["M9", 53.68, 103.67],
  ["M9", 53.68, 114.47], ["M9", 53.68, 125.27], ["M9", 53.68, 136.07], ["M9", 53.68, 146.87], ["M9", 53.68, 157.67], ["M9", 53.68, 168.47],
  ["M9", 53.68, 179.27], ["M9", 53.68, 190.07], ["M9", 53.68, 200.87], ["M9", 53.68, 211.67], ["M9", 53.68, 222.47], ["M9", 53.68, 233.27],
  ["M9", 53.68, 244.07], ["M9", 64.48, 6.47], ["M9", 64.48, 17.27], ["M9", 64.48, 28.07], ["M9", 64.48, 38.87], ["M9", 64.48, 49.67],
  ["M9", 64.48, 60.47], ["M9", 64.48, 71.27], ["M9", 64.48, 82.07], ["M9", 64.48, 92.87], ["M9", 64.48, 103.67], ["M9", 64.48, 114.47],
  ["M9", 64.48, 125.27], ["M9", 64.48, 136.07], ["M9", 64.48, 146.87], ["M9", 64.48, 157.67], ["M9", 64.48, 168.47], ["M9", 64.48, 179.27],
  ["M9", 64.48, 190.07], ["M9", 64.48, 200.87], ["M9", 64.48, 211.67], ["M9", 64.48, 222.47], ["M9", 64.48, 233.27], ["M9", 64.48, 244.07],
  ["M9", 75.28, 6.47], ["M9", 75.28, 17.27], ["M9", 75.28, 28.07], ["M9", 75.28, 38.87], ["M9", 75.28, 49.67], ["M9", 75.28, 60.47],
  ["M9", 75.28, 71.27], ["M9", 75.28, 82.07], ["M9", 75.28, 92.87], ["M9", 75.28, 103.67], ["M9", 75.28, 114.47], ["M9", 75.28, 125.27],
  ["M9", 75.28, 136.07], ["M9", 75.28, 146.87], ["M9", 75.28, 157.67], ["M9", 75.28, 168.47], ["M9", 75.28, 179.27], ["M9", 75.28, 190.07],
  ["M9", 75.28, 200.87], ["M9", 75.28, 211.67], ["M9", 75.28, 222.47], ["M9", 75.28, 233.27], ["M9", 75.28, 244.07], ["M9", 86.08, 6.47],
  ["M9", 86.08, 17.27], ["M9", 86.08, 28.07], ["M9", 86.08, 38.87], ["M9", 86.08, 49.67], ["M9", 86.08, 60.47], ["M9", 86.08, 71.27],
  ["M9", 86.08, 82.07], ["M9", 86.08, 92.87], ["M9", 86.08, 103.67], ["M9", 86.08, 114.47], ["M9", 86.08, 125.27], ["M9", 86.08, 136.07],
  ["M9", 86.08, 146.87], ["M9", 86.08, 157.67], ["M9", 86.08, 168.47], ["M9", 86.08, 179.27], ["M9", 86.08, 190.07], ["M9", 86.08, 200.87],
  ["M9", 86.08, 211.67], ["M9", 86.08, 222.47], ["M9", 86.08, 233.27], ["M9", 86.08, 244.07], ["M9", 96.88, 6.47], ["M9", 96.88, 17.27],
  ["M9", 96.88, 28.07], ["M9", 96.88, 38.87], ["M9", 96.88, 49.67], ["M9", 96.88, 60.47], ["M9", 96.88, 71.27], ["M9", 96.88, 82.07],
  ["M9", 96.88, 92.87], ["M9", 96.88, 103.67], ["M9", 96.88, 114.47], ["M9", 96.88, 125.27], ["M9", 96.88, 136.07], ["M9", 96.88, 146.87],
  ["M9", 96.88, 157.67], ["M9", 96.88, 168.47], ["M9", 96.88, 179.27], ["M9", 96.88, 190.07], ["M9", 96.88, 200.87], ["M9", 96.88, 211.67],
  ["M9", 96.88, 222.47], ["M9", 96.88, 233.27], ["M9", 96.88, 244.07], ["M9", 107.68, 6.47], ["M9", 107.68, 17.27], ["M9", 107.68, 28.07],
  ["M9", 107.68, 38.87], ["M9", 107.68, 49.67], ["M9", 107.68, 60.47], ["M9", 107.68, 71.27], ["M9", 107.68, 82.07], ["M9", 107.68, 92.87],
  ["M9", 107.68, 103.67], ["M9", 107.68, 114.47], ["M9", 107.68, 125.27], ["M9", 107.68, 136.07], ["M9", 107.68, 146.87], ["M9", 107.68, 157.67],
  ["M9", 107.68, 168.47], ["M9", 107.68, 179.27], ["M9", 107.68, 190.07], ["M9", 107.68, 200.87], ["M9", 107.68, 211.67], ["M9", 107.68, 222.47],
  ["M9", 107.68, 233.27], ["M9", 107.68, 244.07], ["M9", 118.48, 6.47], ["M9", 118.48, 17.27], ["M9", 118.48, 28.07], ["M9", 118.48, 38.87],
  ["M9", 118.48, 49.67], ["M9", 118.48, 60.47], ["M9", 118.48, 71.27], ["M9", 118.48, 82.07], ["M9", 118.48, 92.87], ["M9", 118.48, 103.67],
  ["M9", 118.48, 114.47], ["M9", 118.48, 125.27], ["M9", 118.48, 136.07], ["M9", 118.48, 146.87], ["M9", 118.48, 157.67], ["M9", 118.48, 168.47],
  ["M9", 118.48, 179.27], ["M9", 118.48, 190.07], ["M9", 118.48, 200.87], ["M9", 118.48, 211.67], ["M9", 118.48, 222.47], ["M9", 118.48, 233.27],
  ["M9", 118.48, 244.07], ["M9", 129.28, 6.47], ["M9", 129.28, 17.27], ["M9", 129.28, 28.07], ["M9", 129.28, 38.87], ["M9", 129.28, 49.67],
  ["M9", 129.28, 60.47], ["M9", 129.28, 71.27], ["M9", 129.28, 82.07], ["M9", 129.28, 92.87], ["M9", 129.28, 103.67], ["M9", 129.28, 114.47],
  ["M9", 129.28, 125.27], ["M9", 129.28, 136.07], ["M9", 129.28, 146.87], ["M9", 129.28, 157.67], ["M9", 129.28, 168.47], ["M9", 129.28, 179.27],
  ["M9", 129.28, 190.07], ["M9", 129.28, 200.87], ["M9", 129.28, 211.67], ["M9", 129.28, 222.47], ["M9", 129.28, 233.27], ["M9", 129.28, 244.07],
  ["M9", 140.08, 6.47], ["M9", 140.08, 17.27], ["M9", 140.08, 28.07], ["M9", 140.08, 38.87], ["M9", 140.08, 49.67], ["M9", 140.08, 60.47],
  ["M9", 140.08, 71.27], ["M9", 140.08, 82.07], ["M9", 140.08, 92.87], ["M9", 140.08, 103.67], ["M9", 140.08, 114.47], ["M9", 140.08, 125.27],
  ["M9", 140.08, 136.07], ["M9", 140.08, 146.87], ["M9", 140.08, 157.67], ["M9", 140.08, 168.47], ["M9", 140.08, 179.27], ["M9", 140.08, 190.07],
  ["M9", 140.08, 200.87], ["M9", 140.08, 211.67], ["M9", 140.08, 222.47], ["M9", 140.08, 233.27], ["M9", 140.08, 244.07], ["M9", 150.88, 6.47],
  ["M9", 150.88, 17.27], ["M9", 150.88, 28.07], ["M9", 150.88, 38.87], ["M9", 150.88, 49.67], ["M9", 150.88, 60.47], ["M9", 150.88, 71.27],
  ["M9", 150.88, 82.07], ["M9", 150.88, 92.87], ["M9", 150.88, 103.67], ["M9", 150.88, 114.47], ["M9", 150.88, 125.27], ["M9", 150.88, 136.07],
  ["M9", 150.88, 146.87], ["M9", 150.88, 157.67], ["M9", 150.88, 168.47], ["M9", 150.88, 179.27], ["M9", 150.88, 190.07], ["M9", 150.88, 200.87],
  ["M9", 150.88, 211.67], ["M9", 150.88, 222.47], ["M9", 150.88, 233.27], ["M9", 150.88, 244.07], ["M9", 161.68, 6.47], ["M9", 161.68, 17.27],
  ["M9", 161.68, 28.07], ["M9", 161.68, 38.87], ["M9", 161.68, 49.67], ["M9", 161.68, 60.47], ["M9", 161.68, 71.27], ["M9", 161.68, 82.07],
  ["M9", 161.68, 92.87], ["M9", 161.68, 103.67], ["M9", 161.68, 114.47], ["M9", 161.68, 125.27], ["M9", 161.68, 136.07], ["M9", 161.68, 146.87],
  ["M9", 161.68, 157.67], ["M9", 161.68, 168.47], ["M9", 161.68, 179.27], ["M9", 161.68, 190.07], ["M9", 161.68, 200.87], ["M9", 161.68, 211.67],
  ["M9", 161.68, 222.47], ["M9", 161.68, 233.27], ["M9", 161.68, 244.07], ["M9", 172.48, 6.47], ["M9", 172.48, 17.27], ["M9", 172.48, 28.07],
  ["M9", 172.48, 38.87], ["M9", 172.48, 49.67], ["M9", 172.48, 60.47], ["M9", 172.48, 71.27], ["M9", 172.48, 82.07], ["M9", 172.48, 92.87],
  ["M9", 172.48, 103.67], ["M9", 172.48, 114.47], ["M9", 172.48, 125.27], ["M9", 172.48, 136.07], ["M9", 172.48, 146.87], ["M9", 172.48, 157.67],
  ["M9", 172.48, 168.47], ["M9", 172.48, 179.27], ["M9", 172.48, 190.07], ["M9", 172.48, 200.87], ["M9", 172.48, 211.67], ["M9", 172.48, 222.47],
  ["M9", 172.48, 233.27], ["M9", 172.48, 244.07], ["M9", 183.28, 6.47], ["M9", 183.28, 17.27], ["M9", 183.28, 28.07], ["M9", 183.28, 38.87],
  ["M9", 183.28, 49.67], ["M9", 183.28, 60.47], ["M9", 183.28, 71.27], ["M9", 183.28, 82.07], ["M9", 183.28, 92.87], ["M9", 183.28, 103.67],
  ["M9", 183.28, 114.47], ["M9", 183.28, 125.27], ["M9", 183.28, 136.07], ["M9", 183.28, 146.87], ["M9", 183.28, 157.67], ["M9", 183.28, 168.47],
  ["M9", 183.28, 179.27], ["M9", 183.28, 190.07], ["M9", 183.28, 200.87], ["M9", 183.28, 211.67], ["M9", 183.28, 222.47], ["M9", 183.28, 233.27],
  ["M9", 183.28, 244.07], ["M9", 194.08, 6.47], ["M9", 194.08, 17.27], ["M9", 194.08, 28.07], ["M9", 194.08, 38.87], ["M9", 194.08, 49.67],
  ["M9", 194.08, 60.47], ["M9", 194.08, 71.27], ["M9", 194.08, 82.07], ["M9", 194.08, 92.87], ["M9", 194.08, 103.67], ["M9", 194.08, 114.47],
  ["M9", 194.08, 125.27], ["M9", 194.08, 136.07], ["M9", 194.08, 146.87], ["M9", 194.08, 157.67], ["M9", 194.08, 168.47], ["M9", 194.08, 179.27],
  ["M9", 194.08, 190.07], ["M9", 194.08, 200.87], ["M9", 194.08, 211.67], ["M9", 194.08, 222.47], ["M9", 194.08, 233.27], ["M9", 194.08, 244.07],
  ["M9", 204.88, 6.47], ["M9", 204.88, 17.27], ["M9", 204.88, 28.07], ["M9", 204.88, 38.87], ["M9", 204.88, 49.67], ["M9", 204.88, 60.47],
  ["M9", 204.88, 71.27], ["M9", 204.88, 82.07], ["M9", 204.88, 92.87], ["M9", 204.88, 103.67], ["M9", 204.88, 114.47], ["M9", 204.88, 125.27],
  ["M9", 204.88, 136.07], ["M9", 204.88, 146.87], ["M9", 204.88, 157.67], ["M9", 204.88, 168.47], ["M9", 204.88, 179.27], ["M9", 204.88, 190.07],
  ["M9", 204.88, 200.87], ["M9", 204.88, 211.67], ["M9", 204.88, 222.47], ["M9", 204.88, 233.27], ["M9", 204.88, 244.07], ["M9", 215.68, 6.47],
  ["M9", 215.68, 17.27], ["M9", 215.68, 28.07], ["M9", 215.68, 38.87], ["M9", 215.68, 49.67], ["M9", 215.68, 60.47], ["M9", 215.68, 71.27],
  ["M9", 215.68, 82.07], ["M9", 215.68, 92.87], ["M9", 215.68, 103.67], ["M9", 215.68, 114.47], ["M9", 215.68, 125.27], ["M9", 215.68, 136.07],
  ["M9", 215.68, 146.87], ["M9", 215.68, 157.67], ["M9", 215.68, 168.47], ["M9", 215.68, 179.27], ["M9", 215.68, 190.07], ["M9", 215.68, 200.87],
  ["M9", 215.68, 211.67], ["M9", 215.68, 222.47], ["M9", 215.68, 233.27], ["M9", 215.68, 244.07], ["M9", 226.48, 6.47], ["M9", 226.48, 17.27],
  ["M9", 226.48, 28.07], ["M9", 226.48, 38.87], ["M9", 226.48, 49.67], ["M9", 226.48, 60.47], ["M9", 226.48, 71.27], ["M9", 226.48, 82.07],
  ["M9", 226.48, 92.87], ["M9", 226.48, 103.67], ["M9", 226.48, 114.47], ["M9", 226.48, 125.27], ["M9", 226.48, 136.07], ["M9", 226.48, 146.87],
  ["M9", 226.48, 157.67], ["M9", 226.48, 168.47], ["M9", 226.48, 179.27], ["M9", 226.48, 190.07], ["M9", 226.48, 200.87], ["M9", 226.48, 211.67],
  ["M9", 226.48, 222.47], ["M9", 226.48, 233.27], ["M9", 226.48, 244.07], ["M9", 237.28, 6.47], ["M9", 237.28, 17.27], ["M9", 237.28, 28.07],
  ["M9", 237.28, 38.87], ["M9", 237.28, 49.67], ["M9", 237.28, 60.47], ["M9", 237.28, 71.27], ["M9", 237.28, 82.07], ["M9", 237.28, 92.87],
  ["M9", 237.28, 103.67], ["M9", 237.28, 114.47], ["M9", 237.28, 125.27], ["M9", 237.28, 136.07], ["M9", 237.28, 146.87], ["M9", 237.28, 157.67],
  ["M9", 237.28, 168.47], ["M9", 237.28, 179.27], ["M9", 237.28, 190.07], ["M9", 237.28, 200.87], ["M9", 237.28, 211.67], ["M9", 237.28, 222.47],
  ["M9", 237.28, 233.27], ["M9", 237.28, 244.07], ["M9", 248.08, 6.47], ["M9", 248.08, 17.27], ["M9", 248.08, 28.07], ["M9", 248.08, 38.87],
  ["M9", 248.08, 49.67], ["M9", 248.08, 60.47], ["M9", 248.08, 71.27], ["M9", 248.08, 82.07], ["M9", 248.08, 92.87], ["M9", 248.08, 103.67],
  ["M9", 248.08, 114.47], ["M9", 248.08, 125.27], ["M9", 248.08, 136.07], ["M9", 248.08, 146.87], ["M9", 248.08, 157.67], ["M9", 248.08, 168.47],
  ["M9", 248.08, 179.27], ["M9", 248.08, 190.07], ["M9", 248.08, 200.87], ["M9", 248.08, 211.67], ["M9", 248.08, 222.47], ["M9", 248.08, 233.27],
  ["M9", 248.08, 244.07], ["M9", 258.88, 6.47], ["M9", 258.88, 17.27], ["M9", 258.88, 28.07], ["M9", 258.88, 38.87], ["M9", 258.88, 49.67],
  ["M9", 258.88, 60.47], ["M9", 258.88, 71.27], ["M9", 258.88, 82.07], ["M9", 258.88, 92.87], ["M9", 258.88, 103.67], ["M9", 258.88, 114.47],
  ["M9", 258.88, 125.27], ["M9", 258.88, 136.07], ["M9", 258.88, 146.87], ["M9", 258.88, 157.67], ["M9", 258.88, 168.47], ["M9", 258.88, 179.27],
  ["M9", 258.88, 190.07], ["M9", 258.88, 200.87], ["M9", 258.88, 211.67], ["M9", 258.88, 222.47], ["M9", 258.88, 233.27], ["M9", 258.88, 244.07],
  ["M9", 269.68, 6.47], ["M9", 269.68, 17.27], ["M9", 269.68, 28.07], ["M9", 269.68, 38.87], ["M9", 269.68, 49.67], ["M9", 269.68, 60.47],
  ["M9", 269.68, 71.27], ["M9", 269.68, 82.07], ["M9", 269.68, 92.87], ["M9", 269.68, 103.67], ["M9", 269.68, 114.47], ["M9", 269.68, 125.27],
  ["M9", 269.68, 136.07], ["M9", 269.68, 146.87], ["M9", 269.68, 157.67], ["M9", 269.68, 168.47], ["M9", 269.68, 179.27], ["M9", 269.68, 190.07],
  ["M9", 269.68, 200.87], ["M9", 269.68, 211.67], ["M9", 269.68, 222.47], ["M9", 269.68, 233.27], ["M9", 269.68, 244.07], ["M9", 280.48, 6.47],
  ["M9", 280.48, 17.27], ["M9", 280.48, 28.07], ["M9", 280.48, 38.87], ["M9", 280.48, 49.67], ["M9", 280.48, 60.47], ["M9", 280.48, 71.27],
  ["M9", 280.48, 82.07], ["M9", 280.48, 92.87], ["M9", 280.48, 103.67], ["M9", 280.48, 114.47], ["M9", 280.48, 125.27], ["M9", 280.48, 136.07],
  ["M9", 280.48, 146.87], ["M9", 280.48, 157.67], ["M9", 280.48, 168.47], ["M9", 280.48, 179.27], ["M9", 280.48, 190.07], ["M9", 280.48, 200.87],
  ["M9", 280.48, 211.67], ["M9", 280.48, 222.47], ["M9", 280.48, 233.27], ["M9", 280.48, 244.07], ["M9", 291.28, 6.47], ["M9", 291.28, 17.27],
  ["M9", 291.28, 28.07], ["M9", 291.28, 38.87], ["M9", 291.28, 49.67], ["M9", 291.28, 60.47], ["M9", 291.28, 71.27], ["M9", 291.28, 82.07],
  ["M9", 291.28, 92.87], ["M9", 291.28, 103.67], ["M9", 291.28, 114.47], ["M9", 291.28, 125.27], ["M9", 291.28, 136.07], ["M9", 291.28, 146.87],
  ["M9", 291.28, 157.67], ["M9", 291.28, 168.47], ["M9", 291.28, 179.27], ["M9", 291.28, 190.07], ["M9", 291.28, 200.87], ["M9", 291.28, 211.67],
  ["M9", 291.28, 222.47], ["M9", 291.28, 233.27], ["M9", 291.28, 244.07], ["M9", 302.08, 6.47], ["M9", 302.08, 17.27], ["M9", 302.08, 28.07],
  ["M9", 302.08, 38.87], ["M9", 302.08, 49.67], ["M9", 302.08, 60.47], ["M9", 302.08, 71.27], ["M9", 302.08, 82.07], ["M9", 302.08, 92.87],
  ["M9", 302.08, 103.67], ["M9", 302.08, 114.47], ["M9", 302.08, 125.27], ["M9", 302.08, 136.07], ["M9", 302.08, 146.87], ["M9", 302.08, 157.67],
  ["M9", 302.08, 168.47], ["M9", 302.08, 179.27], ["M9", 302.08, 190.07], ["M9", 302.08, 200.87], ["M9", 302.08, 211.67], ["M9", 302.08, 222.47],
  ["M9", 302.08, 233.27], ["M9", 302.08, 244.07], ["M9", 312.88, 6.47], ["M9", 312.88, 17.27], ["M9", 312.88, 28.07], ["M9", 312.88, 38.87],
  ["M9", 312.88, 49.67], ["M9", 312.88, 60.47], ["M9", 312.88, 71.27], ["M9", 312.88, 82.07], ["M9", 312.88, 92.87], ["M9", 312.88, 103.67],
  ["M9", 312.88, 114.47], ["M9", 312.88, 125.27], ["M9", 312.88, 136.07], ["M9", 312.88, 146.87], ["M9", 312.88, 157.67], ["M9", 312.88, 168.47],
  ["M9", 312.88, 179.27], ["M9", 312.88, 190.07], ["M9", 312.88, 200.87], ["M9", 312.88, 211.67], ["M9", 312.88, 222.47], ["M9", 312.88, 233.27],
  ["M9", 312.88, 244.07], ["M9", 323.68, 6.47], ["M9", 323.68, 17.27], ["M9", 323.68, 28.07], ["M9", 323.68, 38.87], ["M9", 323.68, 49.67],
  ["M9", 323.68, 60.47], ["M9", 323.68, 71.27], ["M9", 323.68, 82.07], ["M9", 323.68, 92.87], ["M9", 323.68, 103.67], ["M9", 323.68, 114.47],
  ["M9", 323.68, 125.27], ["M9", 323.68, 136.07], ["M9", 323.68, 146.87], ["M9", 323.68, 157.67], ["M9", 323.68, 168.47], ["M9", 323.68, 179.27],
  ["M9", 323.68, 190.07], ["M9", 323.68, 200.87], ["M9", 323.68, 211.67], ["M9", 323.68, 222.47], ["M9", 323.68, 233.27], ["M9", 323.68, 244.07],
  ["M9", 334.48, 6.47], ["M9", 334.48, 17.27], ["M9", 334.48, 28.07], ["M9", 334.48, 38.87], ["M9", 334.48, 49.67], ["M9", 334.48, 60.47],
  ["M9", 334.48, 71.27], ["M9", 334.48, 82.07], ["M9", 334.48, 92.87], ["M9", 334.48, 103.67], ["M9", 334.48, 114.47], ["M9", 334.48, 125.27],
  ["M9", 334.48, 136.07], ["M9", 334.48, 146.87], ["M9", 334.48, 157.67], ["M9", 334.48, 168.47], ["M9", 334.48, 179.27], ["M9", 334.48, 190.07],
  ["M9", 334.48, 200.87], ["M9", 334.48, 211.67], ["M9", 334.48, 222.47], ["M9", 334.48, 233.27], ["M9", 334.48, 244.07], ["M9", 345.28, 6.47],
  ["M9", 345.28, 17.27], ["M9", 345.28, 28.07], ["M9", 345.28, 38.87], ["M9", 345.28, 49.67], ["M9", 345.28, 60.47], ["M9", 345.28, 71.27],
  ["M9", 345.28, 82.07], ["M9", 345.28, 92.87], ["M9", 345.28, 103.67], ["M9", 345.28, 114.47], ["M9", 345.28, 125.27], ["M9", 345.28, 136.07],
  ["M9", 345.28, 146.87], ["M9", 345.28, 157.67], ["M9", 345.28, 168.47], ["M9", 345.28, 179.27], ["M9", 345.28, 190.07], ["M9", 345.28, 200.87],
  ["M9", 345.28, 211.67], ["M9", 345.28, 222.47], ["M9", 345.28, 233.27], ["M9", 345.28, 244.07], ["M9", 356.08, 6.47], ["M9", 356.08, 17.27],
  ["M9", 356.08, 28.07], ["M9", 356.08, 38.87], ["M9", 356.08, 49.67], ["M9", 356.08, 60.47], ["M9", 356.08, 71.27], ["M9", 356.08, 82.07],
  ["M9", 356.08, 92.87], ["M9", 356.08, 103.67], ["M9", 356.08, 114.47], ["M9", 356.08, 125.27], ["M9", 356.08, 136.07], ["M9", 356.08, 146.87],
  ["M9", 356.08, 157.67], ["M9", 356.08, 168.47], ["M9", 356.08, 179.27], ["M9", 356.08, 190.07], ["M9", 356.08, 200.87], ["M9", 356.08, 211.67],
  ["M9", 356.08, 222.47], ["M9", 356.08, 233.27], ["M9", 356.08, 244.07],
]
sources.VSS = [
  ["M9", 5.08, 6.47], ["M9", 5.08, 17.27], ["M9", 5.08, 28.07], ["M9", 5.08, 38.87], ["M9", 5.08, 49.67], ["M9", 5.08, 60.47],
  ["M9", 5.08, 71.27], ["M9", 5.08, 82.07], ["M9", 5.08, 92.87], ["M9", 5.08, 103.67], ["M9", 5.08, 114.47], ["M9", 5.08, 125.27],
  ["M9", 5.08, 136.07], ["M9", 5.08, 146.87], ["M9", 5.08, 157.67], ["M9", 5.08, 168.47], ["M9", 5.08, 179.27], ["M9", 5.08, 190.07],
  ["M9", 5.08, 200.87], ["M9", 5.08, 211.67], ["M9", 5.08, 222.47], ["M9", 5.08, 233.27], ["M9", 5.08, 244.07], ["M9", 15.88, 6.47],
  ["M9", 15.88, 17.27], ["M9", 15.88, 28.07], ["M9", 15.88, 38.87], ["M9", 15.88, 49.67], ["M9", 15.88, 60.47], ["M9", 15.88, 71.27],
  ["M9", 15.88, 82.07], ["M9", 15.88, 92.87], ["M9", 15.88, 103.67], ["M9", 15.88, 114.47], ["M9", 15.88, 125.27], ["M9", 15.88, 136.07],
  ["M9", 15.88, 146.87], ["M9", 15.88, 157.67], ["M9", 15.88, 168.47], ["M9", 15.88, 179.27], ["M9", 15.88, 190.07], ["M9", 15.88, 200.87],
  ["M9", 15.88, 211.67], ["M9", 15.88, 222.47], ["M9", 15.88, 233.27], ["M9", 15.88, 244.07], ["M9", 26.68, 6.47], ["M9", 26.68, 17.27],
  ["M9", 26.68, 28.07], ["M9", 26.68, 38.87], ["M9", 26.68, 49.67], ["M9", 26.68, 60.47], ["M9", 26.68, 71.27], ["M9", 26.68, 82.07],
  ["M9", 26.68, 92.87], ["M9", 26.68, 103.67], ["M9", 26.68, 114.47], ["M9", 26.68, 125.27], ["M9", 26.68, 136.07], ["M9", 26.68, 146.87],
  ["M9", 26.68, 157.67], ["M9", 26.68, 168.47], ["M9", 26.68, 179.27], ["M9", 26.68, 190.07], ["M9", 26.68, 200.87], ["M9", 26.68, 211.67],
  ["M9", 26.68, 222.47], ["M9", 26.68, 233.27], ["M9", 26.68, 244.07], ["M9", 37.48, 6.47], ["M9", 37.48, 17.27], ["M9", 37.48, 28.07],
  ["M9", 37.48, 38.87], ["M9", 37.48, 49.67], ["M9", 37.48, 60.47], ["M9", 37.48, 71.27], ["M9", 37.48, 82.07], ["M9", 37.48, 92.87],
  ["M9", 37.48, 103.67], ["M9", 37.48, 114.47], ["M9", 37.48, 125.27], ["M9", 37.48, 136.07], ["M9", 37.48, 146.87], ["M9", 37.48, 157.67],
  ["M9", 37.48, 168.47], ["M9", 37.48, 179.27], ["M9", 37.48, 190.07], ["M9", 37.48, 200.87], ["M9", 37.48, 211.67], ["M9", 37.48, 222.47],
  ["M9", 37.48, 233.27], ["M9", 37.48, 244.07], ["M9", 48.28, 6.47], ["M9", 48.28, 17.27], ["M9", 48.28, 28.07], ["M9", 48.28, 38.87],
  ["M9", 48.28, 49.67], ["M9", 48.28, 60.47], ["M9", 48.28, 71.27], ["M9", 48.28, 82.07], ["M9", 48.28, 92.87], ["M9", 48.28, 103.67],
  ["M9", 48.28, 114.47], ["M9", 48.28, 125.27], ["M9", 48.28, 136.07], ["M9", 48.28, 146.87], ["M9", 48.28, 157.67], ["M9", 48.28, 168.47],
  ["M9", 48.28, 179.27], ["M9", 48.28, 190.07], ["M9", 48.28, 200.87], ["M9", 48.28, 211.67], ["M9", 48.28, 222.47], ["M9", 48.28, 233.27],
  ["M9", 48.28, 244.07], ["M9", 59.08, 6.47], ["M9", 59.08, 17.27], ["M9", 59.08, 28.07], ["M9", 59.08, 38.87], ["M9", 59.08, 49.67],
  ["M9", 59.08, 60.47], ["M9", 59.08, 71.27], ["M9", 59.08, 82.07], ["M9", 59.08, 92.87], ["M9", 59.08, 103.67], ["M9", 59.08, 114.47],
  ["M9", 59.08, 125.27], ["M9", 59.08, 136.07], ["M9", 59.08, 146.87], ["M9", 59.08, 157.67], ["M9", 59.08, 168.47], ["M9", 59.08, 179.27],
  ["M9", 59.08, 190.07], ["M9", 59.08, 200.87], ["M9", 59.08, 211.67], ["M9", 59.08, 222.47], ["M9", 59.08, 233.27], ["M9", 59.08, 244.07],
  ["M9", 69.88, 6.47], ["M9", 69.88, 17.27], ["M9", 69.88, 28.07], ["M9", 69.88, 38.87], ["M9", 69.88, 49.67], ["M9", 69.88, 60.47],
  ["M9", 69.88, 71.27], ["M9", 69.88, 82.07], ["M9", 69.88, 92.87], ["M9", 69.88, 103.67], ["M9", 69.88, 114.47], ["M9", 69.88, 125.27],
  ["M9", 69.88, 136.07], ["M9", 69.88, 146.87], ["M9", 69.88, 157.67], ["M9", 69.88, 168.47], ["M9", 69.88, 179.27], ["M9", 69.88, 190.07],
  ["M9", 69.88, 200.87], ["M9", 69.88, 211.67], ["M9", 69.88, 222.47], ["M9", 69.88, 233.27], ["M9", 69.88, 244.07], ["M9", 80.68, 6.47],
  ["M9", 80.68, 17.27], ["M9", 80.68, 28.07], ["M9", 80.68, 38.87], ["M9", 80.68, 49.67], ["M9", 80.68, 60.47], ["M9", 80.68, 71.27],
  ["M9", 80.68, 82.07], ["M9", 80.68, 92.87], ["M9", 80.68, 103.67], ["M9", 80.68, 114.47], ["M9", 80.68, 125.27], ["M9", 80.68, 136.07],
  ["M9", 80.68, 146.87], ["M9", 80.68, 157.67], ["M9", 80.68, 168.47], ["M9", 80.68, 179.27], ["M9", 80.68, 190.07], ["M9", 80.68, 200.87],
  ["M9", 80.68, 211.67], ["M9", 80.68, 222.47], ["M9", 80.68, 233.27], ["M9", 80.68, 244.07], ["M9", 91.48, 6.47], ["M9", 91.48, 17.27],
  ["M9", 91.48, 28.07], ["M9", 91.48, 38.87], ["M9", 91.48, 49.67], ["M9", 91.48, 60.47], ["M9", 91.48, 71.27], ["M9", 91.48, 82.07],
  ["M9", 91.48, 92.87], ["M9", 91.48, 103.67], ["M9", 91.48, 114.47], ["M9", 91.48, 125.27], ["M9", 91.48, 136.07], ["M9", 91.48, 146.87],
  ["M9", 91.48, 157.67], ["M9", 91.48, 168.47], ["M9", 91.48, 179.27], ["M9", 91.48, 190.07], ["M9", 91.48, 200.87], ["M9", 91.48, 211.67],
  ["M9", 91.48, 222.47], ["M9", 91.48, 233.27], ["M9", 91.48, 244.07], ["M9", 102.28, 6.47], ["M9", 102.28, 17.27], ["M9", 102.28, 28.07],
  ["M9", 102.28, 38.87], ["M9", 102.28, 49.67], ["M9", 102.28, 60.47], ["M9", 102.28, 71.27], ["M9", 102.28, 82.07], ["M9", 102.28, 92.87],
  ["M9", 102.28, 103.67], ["M9", 102.28, 114.47], ["M9", 102.28, 125.27], ["M9", 102.28, 136.07], ["M9", 102.28, 146.87], ["M9", 102.28, 157.67],
  ["M9", 102.28, 168.47], ["M9", 102.28, 179.27], ["M9", 102.28, 190.07], ["M9", 102.28, 200.87], ["M9", 102.28, 211.67], ["M9", 102.28, 222.47],
  ["M9", 102.28, 233.27], ["M9", 102.28, 244.07], ["M9", 113.08, 6.47], ["M9", 113.08, 17.27], ["M9", 113.08, 28.07], ["M9", 113.08, 38.87],
  ["M9", 113.08, 49.67], ["M9", 113.08, 60.47], ["M9", 113.08, 71.27], ["M9", 113.08, 82.07], ["M9", 113.08, 92.87], ["M9", 113.08, 103.67],
  ["M9", 113.08, 114.47], ["M9", 113.08, 125.27], ["M9", 113.08, 136.07], ["M9", 113.08, 146.87], ["M9", 113.08, 157.67], ["M9", 113.08, 168.47],
  ["M9", 113.08, 179.27], ["M9", 113.08, 190.07], ["M9", 113.08, 200.87], ["M9", 113.08, 211.67], ["M9", 113.08, 222.47], ["M9", 113.08, 233.27],
  ["M9", 113.08, 244.07], ["M9", 123.88, 6.47], ["M9", 123.88, 17.27], ["M9", 123.88, 28.07], ["M9", 123.88, 38.87], ["M9", 123.88, 49.67],
  ["M9", 123.88, 60.47], ["M9", 123.88, 71.27], ["M9", 123.88, 82.07], ["M9", 123.88, 92.87], ["M9", 123.88, 103.67], ["M9", 123.88, 114.47],
  ["M9", 123.88, 125.27], ["M9", 123.88, 136.07], ["M9", 123.88, 146.87], ["M9", 123.88, 157.67], ["M9", 123.88, 168.47], ["M9", 123.88, 179.27],
  ["M9", 123.88, 190.07], ["M9", 123.88, 200.87], ["M9", 123.88, 211.67], ["M9", 123.88, 222.47], ["M9", 123.88, 233.27], ["M9", 123.88, 244.07],
  ["M9", 134.68, 6.47], ["M9", 134.68, 17.27], ["M9", 134.68, 28.07], ["M9", 134.68, 38.87], ["M9", 134.68, 49.67], ["M9", 134.68, 60.47],
  ["M9", 134.68, 71.27], ["M9", 134.68, 82.07], ["M9", 134.68, 92.87], ["M9", 134.68, 103.67], ["M9", 134.68, 114.47], ["M9", 134.68, 125.27],
  ["M9", 134.68, 136.07], ["M9", 134.68, 146.87], ["M9", 134.68, 157.67], ["M9", 134.68, 168.47], ["M9", 134.68, 179.27], ["M9", 134.68, 190.07],
  ["M9", 134.68, 200.87], ["M9", 134.68, 211.67], ["M9", 134.68, 222.47], ["M9", 134.68, 233.27], ["M9", 134.68, 244.07], ["M9", 145.48, 6.47],
  ["M9", 145.48, 17.27], ["M9", 145.48, 28.07], ["M9", 145.48, 38.87], ["M9", 145.48, 49.67], ["M9", 145.48, 60.47], ["M9", 145.48, 71.27],
  ["M9", 145.48, 82.07], ["M9", 145.48, 92.87], ["M9", 145.48, 103.67], ["M9", 145.48, 114.47], ["M9", 145.48, 125.27], ["M9", 145.48, 136.07],
  ["M9", 145.48, 146.87], ["M9", 145.48, 157.67], ["M9", 145.48, 168.47], ["M9", 145.48, 179.27], ["M9", 145.48, 190.07], ["M9", 145.48, 200.87],
  ["M9", 145.48, 211.67], ["M9", 145.48, 222.47], ["M9", 145.48, 233.27], ["M9", 145.48, 244.07], ["M9", 156.28, 6.47], ["M9", 156.28, 17.27],
  ["M9", 156.28, 28.07], ["M9", 156.28, 38.87], ["M9", 156.28, 49.67], ["M9", 156.28, 60.47], ["M9", 156.28, 71.27], ["M9", 156.28, 82.07],
  ["M9", 156.28, 92.87], ["M9", 156.28, 103.67], ["M9", 156.28, 114.47], ["M9", 156.28, 125.27], ["M9", 156.28, 136.07], ["M9", 156.28, 146.87],
  ["M9", 156.28, 157.67], ["M9", 156.28, 168.47], ["M9", 156.28, 179.27], ["M9", 156.28, 190.07], ["M9", 156.28, 200.87], ["M9", 156.28, 211.67],
  ["M9", 156.28, 222.47], ["M9", 156.28, 233.27], ["M9", 156.28, 244.07], ["M9", 167.08, 6.47], ["M9", 167.08, 17.27], ["M9", 167.08, 28.07],
  ["M9", 167.08, 38.87], ["M9", 167.08, 49.67], ["M9", 167.08, 60.47], ["M9", 167.08, 71.27], ["M9", 167.08, 82.07], ["M9", 167.08, 92.87],
  ["M9", 167.08, 103.67], ["M9", 167.08, 114.47], ["M9", 167.08, 125.27], ["M9", 167.08, 136.07], ["M9", 167.08, 146.87], ["M9", 167.08, 157.67],
  ["M9", 167.08, 168.47], ["M9", 167.08, 179.27], ["M9", 167.08, 190.07], ["M9", 167.08, 200.87], ["M9", 167.08, 211.67], ["M9", 167.08, 222.47],
  ["M9", 167.08, 233.27], ["M9", 167.08, 244.07], ["M9", 177.88, 6.47], ["M9", 177.88, 17.27], ["M9", 177.88, 28.07], ["M9", 177.88, 38.87],
  ["M9", 177.88, 49.67], ["M9", 177.88, 60.47], ["M9", 177.88, 71.27], ["M9", 177.88, 82.07], ["M9", 177.88, 92.87], ["M9", 177.88, 103.67],
  ["M9", 177.88, 114.47], ["M9", 177.88, 125.27], ["M9", 177.88, 136.07], ["M9", 177.88, 146.87], ["M9", 177.88, 157.67], ["M9", 177.88, 168.47],
  ["M9", 177.88, 179.27], ["M9", 177.88, 190.07], ["M9", 177.88, 200.87], ["M9", 177.88, 211.67], ["M9", 177.88, 222.47], ["M9", 177.88, 233.27],
  ["M9", 177.88, 244.07], ["M9", 188.68, 6.47], ["M9", 188.68, 17.27], ["M9", 188.68, 28.07], ["M9", 188.68, 38.87], ["M9", 188.68, 49.67],
  ["M9", 188.68, 60.47], ["M9", 188.68, 71.27], ["M9", 188.68, 82.07], ["M9", 188.68, 92.87], ["M9", 188.68, 103.67], ["M9", 188.68, 114.47],
  ["M9", 188.68, 125.27], ["M9", 188.68, 136.07], ["M9", 188.68, 146.87], ["M9", 188.68, 157.67], ["M9", 188.68, 168.47], ["M9", 188.68, 179.27],
  ["M9", 188.68, 190.07], ["M9", 188.68, 200.87], ["M9", 188.68, 211.67], ["M9", 188.68, 222.47], ["M9", 188.68, 233.27], ["M9", 188.68, 244.07],
  ["M9", 199.48, 6.47], ["M9", 199.48, 17.27], ["M9", 199.48, 28.07], ["M9", 199.48, 38.87], ["M9", 199.48, 49.67], ["M9", 199.48, 60.47],
  ["M9", 199.48, 71.27], ["M9", 199.48, 82.07], ["M9", 199.48, 92.87], ["M9", 199.48, 103.67], ["M9", 199.48, 114.47], ["M9", 199.48, 125.27],
  ["M9", 199.48, 136.07], ["M9", 199.48, 146.87], ["M9", 199.48, 157.67], ["M9", 199.48, 168.47], ["M9", 199.48, 179.27], ["M9", 199.48, 190.07],
  ["M9", 199.48, 200.87], ["M9", 199.48, 211.67], ["M9", 199.48, 222.47], ["M9", 199.48, 233.27], ["M9", 199.48, 244.07], ["M9", 210.28, 6.47],
  ["M9", 210.28, 17.27], ["M9", 210.28, 28.07], ["M9", 210.28, 38.87], ["M9", 210.28, 49.67], ["M9", 210.28, 60.47], ["M9", 210.28, 71.27],
  ["M9", 210.28, 82.07], ["M9", 210.28, 92.87], ["M9", 210.28, 103.67], ["M9", 210.28, 114.47], ["M9", 210.28, 125.27], ["M9", 210.28, 136.07],
  ["M9", 210.28, 146.87], ["M9", 210.28, 157.67], ["M9", 210.28, 168.47], ["M9", 210.28, 179.27], ["M9", 210.28, 190.07], ["M9", 210.28, 200.87],
  ["M9", 210.28, 211.67], ["M9", 210.28, 222.47], ["M9", 210.28, 233.27], ["M9", 210.28, 244.07], ["M9", 221.08, 6.47], ["M9", 221.08, 17.27],
  ["M9", 221.08, 28.07], ["M9", 221.08, 38.87], ["M9", 221.08, 49.67], ["M9", 221.08, 60.47], ["M9", 221.08, 71.27], ["M9", 221.08, 82.07],
  ["M9", 221.08, 92.87], ["M9", 221.08, 103.67], ["M9", 221.08, 114.47], ["M9", 221.08, 125.27], ["M9", 221.08, 136.07], ["M9", 221.08, 146.87],
  ["M9", 221.08, 157.67], ["M9", 221.08, 168.47], ["M9", 221.08, 179.27], ["M9", 221.08, 190.07], ["M9", 221.08, 200.87], ["M9", 221.08, 211.67],
  ["M9", 221.08, 222.47], ["M9", 221.08, 233.27], ["M9", 221.08, 244.07], ["M9", 231.88, 6.47], ["M9", 231.88, 17.27], ["M9", 231.88, 28.07],
  ["M9", 231.88, 38.87], ["M9", 231.88, 49.67], ["M9", 231.88, 60.47], ["M9", 231.88, 71.27], ["M9", 231.88, 82.07], ["M9", 231.88, 92.87],
  ["M9", 231.88, 103.67], ["M9", 231.88, 114.47], ["M9", 231.88, 125.27], ["M9", 231.88, 136.07], ["M9", 231.88, 146.87], ["M9", 231.88, 157.67],
  ["M9", 231.88, 168.47], ["M9", 231.88, 179.27], ["M9", 231.88, 190.07], ["M9", 231.88, 200.87], ["M9", 231.88, 211.67], ["M9", 231.88, 222.47],
  ["M9", 231.88, 233.27], ["M9", 231.88, 244.07], ["M9", 242.68, 6.47], ["M9", 242.68, 17.27], ["M9", 242.68, 28.07], ["M9", 242.68, 38.87],
  ["M9", 242.68, 49.67], ["M9", 242.68, 60.47], ["M9", 242.68, 71.27], ["M9", 242.68, 82.07], ["M9", 242.68, 92.87], ["M9", 242.68, 103.67],
  ["M9", 242.68, 114.47], ["M9", 242.68, 125.27], ["M9", 242.68, 136.07], ["M9", 242.68, 146.87], ["M9", 242.68, 157.67], ["M9", 242.68, 168.47],
  ["M9", 242.68, 179.27], ["M9", 242.68, 190.07], ["M9", 242.68, 200.87], ["M9", 242.68, 211.67], ["M9", 242.68, 222.47], ["M9", 242.68, 233.27],
  ["M9", 242.68, 244.07], ["M9", 253.48, 6.47], ["M9", 253.48, 17.27], ["M9", 253.48, 28.07], ["M9", 253.48, 38.87], ["M9", 253.48, 49.67],
  ["M9", 253.48, 60.47], ["M9", 253.48, 71.27], ["M9", 253.48, 82.07], ["M9", 253.48, 92.87], ["M9", 253.48, 103.67], ["M9", 253.48, 114.47],
  ["M9", 253.48, 125.27], ["M9", 253.48, 136.07], ["M9", 253.48, 146.87], ["M9", 253.48, 157.67], ["M9", 253.48, 168.47], ["M9", 253.48, 179.27],
  ["M9", 253.48, 190.07], ["M9", 253.48, 200.87], ["M9", 253.48, 211.67], ["M9", 253.48, 222.47], ["M9", 253.48, 233.27], ["M9", 253.48, 244.07],
  ["M9", 264.28, 6.47], ["M9", 264.28, 17.27], ["M9", 264.28, 28.07], ["M9", 264.28, 38.87], ["M9", 264.28, 49.67], ["M9", 264.28, 60.47],
  ["M9", 264.28, 71.27], ["M9", 264.28, 82.07], ["M9", 264.28, 92.87], ["M9", 264.28, 103.67], ["M9", 264.28, 114.47], ["M9", 264.28, 125.27],
  ["M9", 264.28, 136.07], ["M9", 264.28, 146.87], ["M9", 264.28, 157.67], ["M9", 264.28, 168.47], ["M9", 264.28, 179.27], ["M9", 264.28, 190.07],
  ["M9", 264.28, 200.87], ["M9", 264.28, 211.67], ["M9", 264.28, 222.47], ["M9", 264.28, 233.27], ["M9", 264.28, 244.07], ["M9", 275.08, 6.47],
  ["M9", 275.08, 17.27], ["M9", 275.08, 28.07], ["M9", 275.08, 38.87], ["M9", 275.08, 49.67], ["M9", 275.08, 60.47], ["M9", 275.08, 71.27],
  ["M9", 275.08, 82.07], ["M9", 275.08, 92.87], ["M9", 275.08, 103.67], ["M9", 275.08, 114.47], ["M9", 275.08, 125.27], ["M9", 275.08, 136.07],
  ["M9", 275.08, 146.87], ["M9", 275.08, 157.67], ["M9", 275.08, 168.47], ["M9", 275.08, 179.27], ["M9", 275.08, 190.07], ["M9", 275.08, 200.87],
  ["M9", 275.08, 211.67], ["M9", 275.08, 222.47], ["M9", 275.08, 233.27], ["M9", 275.08, 244.07], ["M9", 285.88, 6.47], ["M9", 285.88, 17.27],
  ["M9", 285.88, 28.07], ["M9", 285.88, 38.87], ["M9", 285.88, 49.67], ["M9", 285.88, 60.47], ["M9", 285.88, 71.27], ["M9", 285.88, 82.07],
  ["M9", 285.88, 92.87], ["M9", 285.88, 103.67], ["M9", 285.88, 114.47], ["M9", 285.88, 125.27], ["M9", 285.88, 136.07], ["M9", 285.88, 146.87],
  ["M9", 285.88, 157.67], ["M9", 285.88, 168.47], ["M9", 285.88, 179.27], ["M9", 285.88, 190.07], ["M9", 285.88, 200.87], ["M9", 285.88, 211.67],
  ["M9", 285.88, 222.47], ["M9", 285.88, 233.27], ["M9", 285.88, 244.07], ["M9", 296.68, 6.47], ["M9", 296.68, 17.27], ["M9", 296.68, 28.07],
  ["M9", 296.68, 38.87], ["M9", 296.68, 49.67], ["M9", 296.68, 60.47], ["M9", 296.68, 71.27], ["M9", 296.68, 82.07], ["M9", 296.68, 92.87],
  ["M9", 296.68, 103.67], ["M9", 296.68, 114.47], ["M9", 296.68, 125.27], ["M9", 296.68, 136.07], ["M9", 296.68, 146.87], ["M9", 296.68, 157.67],
  ["M9", 296.68, 168.47], ["M9", 296.68, 179.27], ["M9", 296.68, 190.07], ["M9", 296.68, 200.87], ["M9", 296.68, 211.67], ["M9", 296.68, 222.47],
  ["M9", 296.68, 233.27], ["M9", 296.68, 244.07], ["M9", 307.48, 6.47], ["M9", 307.48, 17.27], ["M9", 307.48, 28.07], ["M9", 307.48, 38.87],
  ["M9", 307.48, 49.67], ["M9", 307.48, 60.47], ["M9", 307.48, 71.27], ["M9", 307.48, 82.07], ["M9", 307.48, 92.87], ["M9", 307.48, 103.67],
  ["M9", 307.48, 114.47], ["M9", 307.48, 125.27], ["M9", 307.48, 136.07], ["M9", 307.48, 146.87], ["M9", 307.48, 157.67], ["M9", 307.48, 168.47],
  ["M9", 307.48, 179.27], ["M9", 307.48, 190.07], ["M9", 307.48, 200.87], ["M9", 307.48, 211.67], ["M9", 307.48, 222.47], ["M9", 307.48, 233.27],
  ["M9", 307.48, 244.07], ["M9", 318.28, 6.47], ["M9", 318.28, 17.27], ["M9", 318.28, 28.07], ["M9", 318.28, 38.87], ["M9", 318.28, 49.67],
  ["M9", 318.28, 60.47], ["M9", 318.28, 71.27], ["M9", 318.28, 82.07], ["M9", 318.28, 92.87], ["M9", 318.28, 103.67], ["M9", 318.28, 114.47],
  ["M9", 318.28, 125.27], ["M9", 318.28, 136.07], ["M9", 318.28, 146.87], ["M9", 318.28, 157.67], ["M9", 318.28, 168.47], ["M9", 318.28, 179.27],
  ["M9", 318.28, 190.07], ["M9", 318.28, 200.87], ["M9", 318.28, 211.67], ["M9", 318.28, 222.47], ["M9", 318.28, 233.27], ["M9", 318.28, 244.07],
  ["M9", 329.08, 6.47], ["M9", 329.08, 17.27], ["M9", 329.08, 28.07], ["M9", 329.08, 38.87], ["M9", 329.08, 49.67], ["M9", 329.08, 60.47],
  ["M9", 329.08, 71.27], ["M9", 329.08, 82.07], ["M9", 329.08, 92.87], ["M9", 329.08, 103.67], ["M9", 329.08, 114.47], ["M9", 329.08, 125.27],
  ["M9", 329.08, 136.07], ["M9", 329.08, 146.87], ["M9", 329.08, 157.67], ["M9", 329.08, 168.47], ["M9", 329.08, 179.27], ["M9", 329.08, 190.07],
  ["M9", 329.08, 200.87], ["M9", 329.08, 211.67], ["M9", 329.08, 222.47], ["M9", 329.08, 233.27], ["M9", 329.08, 244.07], ["M9", 339.88, 6.47],
  ["M9", 339.88, 17.27], ["M9", 339.88, 28.07], ["M9", 339.88, 38.87], ["M9", 339.88, 49.67], ["M9", 339.88, 60.47], ["M9", 339.88, 71.27],
  ["M9", 339.88, 82.07], ["M9", 339.88, 92.87], ["M9", 339.88, 103.67], ["M9", 339.88, 114.47], ["M9", 339.88, 125.27], ["M9", 339.88, 136.07],
  ["M9", 339.88, 146.87], ["M9", 339.88, 157.67], ["M9", 339.88, 168.47], ["M9", 339.88, 179.27], ["M9", 339.88, 190.07], ["M9", 339.88, 200.87],
  ["M9", 339.88, 211.67], ["M9", 339.88, 222.47], ["M9", 339.88, 233.27], ["M9", 339.88, 244.07], ["M9", 350.68, 6.47], ["M9", 350.68, 17.27],
  ["M9", 350.68, 28.07], ["M9", 350.68, 38.87], ["M9", 350.68, 49.67], ["M9", 350.68, 60.47], ["M9", 350.68, 71.27], ["M9", 350.68, 82.07],
  ["M9", 350.68, 92.87], ["M9", 350.68, 103.67], ["M9", 350.68, 114.47], ["M9", 350.68, 125.27], ["M9", 350.68, 136.07], ["M9", 350.68, 146.87],
  ["M9", 350.68, 157.67], ["M9", 350.68, 168.47], ["M9", 350.68, 179.27], ["M9", 350.68, 190.07], ["M9", 350.68, 200.87], ["M9", 350.68, 211.67],
  ["M9", 350.68, 222.47], ["M9", 350.68, 233.27], ["M9", 350.68, 244.07], ["M9", 361.48, 6.47], ["M9", 361.48, 17.27], ["M9", 361.48, 28.07],
  ["M9", 361.48, 38.87], ["M9", 361.48, 49.67], ["M9", 361.48, 60.47], ["M9", 361.48, 71.27], ["M9", 361.48, 82.07], ["M9", 361.48, 92.87],
  ["M9", 361.48, 103.67], ["M9", 361.48, 114.47], ["M9", 361.48, 125.27], ["M9", 361.48, 136.07], ["M9", 361.48, 146.87], ["M9", 361.48, 157.67],
  ["M9", 361.48, 168.47], ["M9", 361.48, 179.27], ["M9", 361.48, 190.07], ["M9", 361.48, 200.87], ["M9", 361.48, 211.67], ["M9", 361.48, 222.47],
  ["M9", 361.48, 233.27], ["M9", 361.48, 244.07],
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

# POWER GOALS OF RELEASE 2.0
# On the bench's workload, functional mode at TT, the lanes counted by their own run: the whole block at most
# 86.4 mW (eight lanes at 5.70, the top's own cells at 28.8 and eight tap banks at 1.5), and the top's own cells,
# its clock gates included, at most 28.8 mW. The run's macro power holds the lanes and the tap banks, so the top's
# own cells are the rest. Release 1.2 (run E-T2): 129.99 and 32.01 mW. Each tap bank's own figure in the
# per-instance list (at most 1.5 mW) has no figure here and is the project's power breakdown check.
[[goal]]
figure = "power_mw"
max = 86.4

[[goal]]
figure = "top_power_mw"
value = "power_mw - macro_power_mw"
max = 28.8
