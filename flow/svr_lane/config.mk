export PLATFORM = asap7
export DESIGN_NAME = svr_lane
export VERILOG_FILES = $(SYNTH_NETLIST_FILES)
export SDC_FILE = $(abspath constraints/svr_lane_flow.sdc)
LANE_DIR := $(dir $(lastword $(MAKEFILE_LIST)))
COMMON_DIR := $(abspath $(LANE_DIR)/../common)

# LIBRARIES
# Setup is judged at the slow corner. LVT is the main flavour, SLVT serves the late paths.
export CORNER = WC
export ASAP7_USE_VT = LVT SLVT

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
export POST_GLOBAL_PLACE_TCL = $(abspath $(LANE_DIR)/after_global_place.tcl)
export POST_RESIZE_TCL = $(COMMON_DIR)/repair_setup.tcl
export POST_DETAIL_PLACE_TCL = $(COMMON_DIR)/after_detail_place.tcl
export TNS_END_PERCENT = 100
