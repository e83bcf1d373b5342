include tools/flow.mk

$(eval $(call level_flow,svr_lane))
include tools/top.mk
include tools/scan.mk
include tools/fourstate.mk

.PHONY: lane-synth lane-place lane-place-ci lane-eqcheck early-lane lane-picture lane-route lane-signoff

lane-synth: svr_lane-synth
lane-place: svr_lane-place
lane-place-ci: svr_lane-gpl svr_lane-check
lane-eqcheck: svr_lane-eqcheck
early-lane: svr_lane-early
lane-picture: svr_lane-picture
lane-route: svr_lane-route
lane-signoff: svr_lane-signoff

# SIGN-OFF
# Each level from the RTL to its GDS, the sign-off command, and the project's own checks on the routed netlists.
.PHONY: signoff lane-routed-checks
signoff: lane-signoff lane-routed-checks

lane-routed-checks: lane-route
	$(MAKE) --no-print-directory SCAN_STAGE=6_final scan-lane
	$(MAKE) --no-print-directory svr_lane_EQ_NETLIST=$(svr_lane_STAGES)/6_final.v svr_lane-eqcheck

# SIZING
# Trial syntheses of the lane at 2, 3 and 4 taps per path, each from a copy of the package under the build folder.
.PHONY: lane-sizes
lane-sizes: lane-taps-2 lane-taps-3 lane-taps-4

lane-taps-%:
	mkdir -p $(BUILD_DIR)/taps$*/rtl
	sed 's/TAPS_PER_PATH = [0-9]*;/TAPS_PER_PATH = $*;/' rtl/svr_pkg.sv > $(BUILD_DIR)/taps$*/rtl/svr_pkg.sv
	grep -q 'TAPS_PER_PATH = $*;' $(BUILD_DIR)/taps$*/rtl/svr_pkg.sv
	$(MAKE) --no-print-directory BUILD_DIR=$(BUILD_DIR)/taps$* \
	  svr_lane_FILES="$(patsubst rtl/svr_pkg.sv,$(BUILD_DIR)/taps$*/rtl/svr_pkg.sv,$(svr_lane_FILES))" svr_lane-synth
