export PLATFORM = asap7
export DESIGN_NAME = svr
export VERILOG_FILES = $(SYNTH_NETLIST_FILES)
export SDC_FILE = $(abspath constraints/svr_flow.sdc)
TOP_DIR := $(dir $(lastword $(MAKEFILE_LIST)))
COMMON_DIR := $(abspath $(TOP_DIR)/../common)

# LIBRARIES
# Setup is judged at the slow corner. LVT is the main flavour; SLVT serves repair. The lanes come as
# abstracts of the routed lane and the tap banks as the kit's macro. The fast corner is loaded too, with the
# lane's fast view, so that hold is repaired where sign-off judges it.
export CORNER = WC
export ASAP7_USE_VT = LVT SLVT
export ADDITIONAL_LEFS = $(SVR_LANE_LEF) $(PLATFORM_DIR)/lef/fakeregfile_64x64.lef
export ADDITIONAL_LIBS = $(SVR_LANE_LIB) $(PLATFORM_DIR)/lib/NLDM/fakeregfile_64x64.lib
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(dir $(SVR_LANE_LIB))svr_lane_FF.lib \
  $(PLATFORM_DIR)/lib/NLDM/fakeregfile_64x64.lib
export LAYER_PARASITICS_FILE = $(COMMON_DIR)/wire_rc.tcl

# FLOORPLAN
# DIE_AREA and CORE_AREA come from floorplan.py, which also writes the slots and blockages beside them.
include $(FLOORPLAN_MK)
export SVR_FLOORPLAN_TCL = $(FLOORPLAN_MK:.mk=.tcl)
export IO_CONSTRAINTS = $(abspath $(TOP_DIR)/pins.tcl)
export POST_FLOORPLAN_TCL = $(COMMON_DIR)/scan_swap.tcl
export MACRO_PLACEMENT_TCL = $(abspath $(TOP_DIR)/macros.tcl)
export TAPCELL_TCL = $(abspath $(TOP_DIR)/tapcell.tcl)
export PDN_TCL = $(abspath $(TOP_DIR)/pdn.tcl)
export POST_PDN_TCL = $(COMMON_DIR)/after_pdn.tcl
export IO_PLACER_H = M4
export IO_PLACER_V = M5
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
# The clock's branches run 100 to 200 um to the outer lanes, so clock nets route on M5 to M7, which have a third
# of M2's resistance.
export MIN_CLK_ROUTING_LAYER = M5

# PLACEMENT
export PLACE_DENSITY = 0.70
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
# Timing-driven placement buffers and sizes as it places and keeps what it did: at the tree stage 12,570 of the
# top's 14,890 rebuffers came from it, most behind full adders on paths with over 100 ps of setup at SS (power
# record, P-7). With GPL_KEEP_OVERFLOW = 0 the placer keeps its timing weights and drops its netlist changes, and
# repair after the tree adds what timing needs: 8,831 rebuffers in the routed top, and sign-off setup +38.2 ps
# (run T-B1), where the unchanged placer had left +21.6 ps after the spare and lockup-latch places changed (run
# T-A1).
export GPL_KEEP_OVERFLOW = 0
# Every signal pin at its place in release 1.2's layout (a drop-in), set before global placement.
export PRE_GLOBAL_PLACE_TCL = $(COMMON_DIR)/pin_positions.tcl
export PIN_REFERENCE = $(abspath checks/reference/svr_footprint.txt)
export POST_GLOBAL_PLACE_TCL = $(COMMON_DIR)/after_global_place.tcl
# The port buffers are dont_touch (flow/common/port_buffers.tcl), so that repair keeps one on every signal port.
export KEEP_PORT_BUFFERS = 1
export POST_RESIZE_TCL = $(COMMON_DIR)/repair_setup.tcl
export POST_DETAIL_PLACE_TCL = $(abspath $(TOP_DIR)/repair_placed.tcl)
export TNS_END_PERCENT = 100

# SPARE CELLS
# An even 8 x 4 grid of clusters in the hub below the tap banks, four beside the register file and eight beside
# the tap control, and clusters among the register file, tap control and gather until each of their registers is
# within 14 um (x plus y) of one at global placement, also between the tap banks and in the channels. A register
# is counted inside the logic's region, where the flow moves it. The 6 um left of the 20 um at which every such
# register must have a spare flop of each domain is for legalization and the registers' later moves. Legalization
# still moved one register 29 um (run F-2), so after it every register without a spare flop of each domain within
# 18 um gets a cluster of its own; 2 um are left for the ECO's moves. The clk_core
# flops hang on the root mux's output and the clk_half flops on the clk_half gate's, never on a tap bank's or a
# register group's gate.
export SPARE_REGION = svr_hub
export SPARE_REGION_FILE = $(SVR_FLOORPLAN_TCL)
export SPARE_GRID = 8 4
export SPARE_FOCUS = u_axi_regs.* 4 u_tap_ctrl.* 8
export SPARE_COVER = 14 u_axi_regs.* u_tap_ctrl.* u_gather*
export SPARE_COVER_REGION = svr_logic_region
export SPARE_COVER_LEGAL_REACH = 18
export SPARE_CLOCKS = core u_clock_ctrl.u_root_mux.u_select/Y half u_clock_ctrl.u_half_gate.u_icg/GCLK

# CLOCK TREE
# A BUFx12f root, with BUFx4f and BUFx6f allowed below it, as in the lane; release 1.2 had BUFx12f everywhere
# (405 of them, 6.2 mW at TT on the workload, a fifth of the top's own power). On 1.2's placement the smaller
# buffers cut the tree's estimated power by about 0.7 mW (3.1 to 2.4 mW, placement wires, the workload's
# activity) for 24 more buffers and about 10 ps more insertion (227 to 385 ps against 217 to 377). The tree
# builder balances the top's registers against the lanes' clock pins with the insertion that the lane's views
# carry. Each tap bank's clock gates are taken off the tree before it is built and joined to it afterwards, at
# the arrival that keeps the macro's clock pins ahead of the registers that drive them (before_cts.tcl,
# after_cts.tcl).
export CTS_ARGS = -buf_list {BUFx4f_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx12f_ASAP7_75t_L} -root_buf BUFx12f_ASAP7_75t_L \
  -max_skew 40 -max_sink_slew 60
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL = $(abspath $(TOP_DIR)/before_cts.tcl)
export POST_CTS_TCL = $(abspath $(TOP_DIR)/after_cts.tcl)
export LEVEL_SDC = $(SDC_FILE)

# REPAIR
export HOLD_SLACK_MARGIN = 10
export SKIP_VT_SWAP = 1

# ROUTING
# Signals stay on M2 to M7; M8 and M9 carry the supply from the bumps. Repair after global routing is left out:
# it buffered 11,900 nets that pass over the lanes, and the router then found no room round the tap banks
# (GRT-0232). Slew and timing are repaired after the tree and judged on the extracted layout.
export SKIP_INCREMENTAL_REPAIR = 1
export POST_GLOBAL_ROUTE_TCL = $(abspath $(TOP_DIR)/after_global_route.tcl)
export PRE_DETAIL_ROUTE_TCL = $(COMMON_DIR)/before_detail_route.tcl
export POST_DETAIL_ROUTE_TCL = $(COMMON_DIR)/after_detail_route.tcl

# FINISH
# The platform gives M8 and M9 no resistance, which stops the final drop analysis, so they take the
# extraction rules' values first. The tap banks have no layout, and the lanes come from their own GDS.
export PRE_FINAL_REPORT_TCL = $(abspath $(TOP_DIR)/before_final.tcl)
export POST_FINAL_REPORT_TCL = $(COMMON_DIR)/after_final.tcl
export ADDITIONAL_GDS = $(SVR_LANE_GDS)
export GDS_ALLOW_EMPTY = fake.*
