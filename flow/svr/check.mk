# FLOORPLAN AND SCAN TARGETS
# Holds each level's placed DEF and flow settings to the floorplan and scan targets. A layout from before the
# chains are stitched fails the scan item; FLOORPLAN_CHECK_ARGS=--open-scan reports it open instead, never passed.
FLOORPLAN_CHECK_ARGS ?=
# CI places the lane through global placement only, and checks that stage with FLOORPLAN_CHECK_STAGE=3_3_place_gp.
FLOORPLAN_CHECK_STAGE ?= 3_5_place_dp

.PHONY: check-floorplan-lane check-floorplan-top check-floorplan-selftest

check-floorplan-lane: $(svr_lane_STAGES)/$(FLOORPLAN_CHECK_STAGE).def
	$(PYTHON) checks/floorplan_check.py lane --def $< --floorplan-def $(svr_lane_STAGES)/2_floorplan.def \
	  --config flow/svr_lane/config.mk --lef $(CELL_LEFS) $(FLOORPLAN_CHECK_ARGS)

check-floorplan-top: $(svr_STAGES)/$(FLOORPLAN_CHECK_STAGE).def
	$(PYTHON) checks/floorplan_check.py top --def $< --config flow/svr/config.mk \
	  --lef $(CELL_LEFS) $(SVR_LANE_LEF) $(SRAM_LEF) $(FLOORPLAN_CHECK_ARGS)

# The check must fail on a lane whose decision pin stands on the west edge.
check-floorplan-selftest:
	$(PYTHON) -m pytest -q checks/test_floorplan_check.py
