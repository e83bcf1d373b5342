{
  "top": "svr",
  "files": [
    "rtl/svr_pkg.sv",
    "rtl/clock_gate.sv",
    "rtl/reset_sync.sv",
    "rtl/clock_mux.sv",
    "rtl/clock_ctrl.sv",
    "rtl/adc_capture.sv",
    "rtl/hb_r2c.sv",
    "rtl/pfb.sv",
    "rtl/dft10.sv",
    "rtl/channelizer.sv",
    "rtl/axi_regs.sv",
    "rtl/tap_ctrl.sv",
    "rtl/tap_bank_ram.sv",
    "rtl/gather.sv",
    "rtl/lane_clocks.sv",
    "rtl/lane_input.sv",
    "rtl/mimo_fir.sv",
    "rtl/derotator.sv",
    "rtl/slicer.sv",
    "rtl/lms.sv",
    "rtl/lane_regs.sv",
    "rtl/lane_output.sv",
    "rtl/svr_lane.sv",
    "rtl/svr.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk_core", "period_ns": 0.941176, "target_ns": 0.941176},
    {"port": "scan_clk", "period_ns": 8.0, "target_ns": 8.0}
  ],
  "reset": {"port": "core_rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "half_rst_n", "active": "low", "sync": false}],
  "bench": {
    "top": "svr_tb",
    "files": ["tb/svr_tb_pkg.sv", "tb/svr_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=sparse",
      "+test=fullscale",
      "+test=resets",
      "+test=reset_min +order=together +verilator+rand+reset+2 +verilator+seed+3",
      "+test=reset_min +order=alone +verilator+rand+reset+2 +verilator+seed+4",
      "+test=cut_load",
      "+test=cut_snapshot",
      "+test=cut_axi",
      "+test=lanes",
      "+test=tapsets",
      "+test=tapsat"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/svr_model.py",
  "macros": ["fakeregfile_64x64", "svr_lane"],
  "platform": "asap7",
  "flow": {"config": "flow/svr/config.mk", "sdc": ["constraints/svr_func.sdc"]},
  "goal": {"figure": "placed_cells", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
