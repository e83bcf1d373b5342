export PLATFORM = asap7
export DESIGN_NAME = svr_lane
export VERILOG_FILES = $(SYNTH_NETLIST_FILES)
export SDC_FILE = $(abspath constraints/svr_lane_flow.sdc)
LANE_DIR := $(dir $(lastword $(MAKEFILE_LIST)))
COMMON_DIR := $(abspath $(LANE_DIR)/../common)

# LIBRARIES
# Setup is judged at the slow corner. LVT is the main flavour, SLVT serves the late paths. The fast corner is
# loaded too, so that hold is repaired where sign-off judges it.
export CORNER = WC
export ASAP7_USE_VT = LVT SLVT
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES)
export LAYER_PARASITICS_FILE = $(COMMON_DIR)/wire_rc.tcl

# FLOORPLAN
# DIE_AREA and CORE_AREA come from floorplan.py, sized from the synthesized netlist.
include $(FLOORPLAN_MK)
export IO_CONSTRAINTS = $(abspath $(LANE_DIR)/pins.tcl)
export POST_FLOORPLAN_TCL = $(COMMON_DIR)/scan_swap.tcl
export TAPCELL_TCL = $(abspath $(LANE_DIR)/tapcell.tcl)
export PDN_TCL = $(abspath $(LANE_DIR)/pdn.tcl)
export POST_PDN_TCL = $(COMMON_DIR)/after_pdn.tcl
export IO_PLACER_H = M4
export IO_PLACER_V = M5
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6

# PLACEMENT
export PLACE_DENSITY = 0.64
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
# The placer's own netlist changes are dropped as in the top (GPL_KEEP_OVERFLOW = 0): 889 rebuffers in the routed
# lane against 1,472, but repair after the tree sized more logic up, and the lane's power rose by 0.05 mW (runs
# L-H1 and L-K1). It is kept because the top's closed layout (run T-B1) was built on this lane's views.
export GPL_KEEP_OVERFLOW = 0
# Every signal pin at its place in release 1.2's layout (a drop-in), set before global placement.
export PRE_GLOBAL_PLACE_TCL = $(COMMON_DIR)/pin_positions.tcl
export PIN_REFERENCE = $(abspath checks/reference/svr_lane_footprint.txt)
export POST_GLOBAL_PLACE_TCL = $(abspath $(LANE_DIR)/after_global_place.tcl)
export POST_RESIZE_TCL = $(COMMON_DIR)/repair_setup.tcl
export POST_DETAIL_PLACE_TCL = $(COMMON_DIR)/after_detail_place.tcl
export TNS_END_PERCENT = 100

# SPARE CELLS
# 27 clusters of eleven cells, 1.3% of the other placed cells: an even 5 x 3 grid over the core, and six more each
# beside the register file and the LMS registers. Each cluster's clk_core and clk_half flops hang on the outputs of
# the lane's two clock gates, the branches that every lane register is on, so that a spare stops with its lane;
# register gates that synthesis adds below them are never a spare's clock.
export SPARE_REGION = core
export SPARE_GRID = 5 3
export SPARE_FOCUS = u_regs.* 6 u_lms.* 6
export SPARE_CLOCKS = core u_clocks.u_core_gate.u_icg/GCLK half u_clocks.u_half_gate.u_icg/GCLK

# CLOCK TREE
# On M4 to M6, within the lane's budgets of 240 ps insertion and 60 ps skew across both branches. The root is a
# BUFx12f; the tree builder may take BUFx4f and BUFx6f below it, where release 1.2 had BUFx12f everywhere. On
# release 1.2's placement that cut the tree's power at TT by 39% (0.75 to 0.46 mW, the workload's activity, wires
# estimated from placement) with insertion and skew unchanged. Timing repair follows
# the tree in after_cts.tcl, once the port budgets have been read again against the registers' clock arrival.
export CTS_ARGS = -buf_list {BUFx4f_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx12f_ASAP7_75t_L} -root_buf BUFx12f_ASAP7_75t_L \
  -max_skew 40 -max_sink_slew 60
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(COMMON_DIR)/after_cts.tcl
export LEVEL_SDC = $(SDC_FILE)

# REPAIR
# Hold inside the lane reads a few picoseconds worse in flat timing of the top, so hold is repaired with that
# much in hand. Repair changes no threshold flavour, to keep SLVT under its share of the cells.
export HOLD_SLACK_MARGIN = 10
export SKIP_VT_SWAP = 1

# POWER RECOVERY
# After global routing, cells with slack move from SLVT to LVT, which draws less internal power at TT. Moves keep
# 30 ps of setup at the slow corner on the global routes, because a clk_half path routed 1.7 ps worse than its
# estimate, and leave every hold slack under 15 ps as it was.
export RECOVER_FLAVOURS = SL L
export RECOVER_SETUP_MARGIN = 30
export RECOVER_HOLD_FLOOR = 15

# ROUTING
export POST_GLOBAL_ROUTE_TCL = $(COMMON_DIR)/after_global_route.tcl
export PRE_DETAIL_ROUTE_TCL = $(COMMON_DIR)/before_detail_route.tcl
export POST_DETAIL_ROUTE_TCL = $(COMMON_DIR)/after_detail_route.tcl

# FINISH
export POST_FINAL_REPORT_TCL = $(COMMON_DIR)/after_final.tcl
