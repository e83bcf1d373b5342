include tools/flow.mk

$(eval $(call level_flow,svr_lane))
include tools/top.mk
include flow/svr/supply.mk
include tools/views.mk
include tools/handoff.mk
include tools/scan.mk
include tools/fourstate.mk
include tools/lane_bench.mk
include checks/checks.mk
include tools/checks.mk
include checks/models.mk
include tools/models.mk

.PHONY: lane-synth lane-place lane-place-ci lane-equivalence early-lane lane-picture lane-route lane-signoff

lane-synth: svr_lane-synth
lane-place: svr_lane-place
lane-place-ci: svr_lane-gpl svr_lane-check
lane-equivalence: svr_lane-equivalence
early-lane: svr_lane-early
lane-picture: svr_lane-picture
lane-route: svr_lane-route
lane-signoff: svr_lane-signoff

# SIGN-OFF
# Each level of the current release from the RTL to its GDS, the sign-off command, and the project's own checks on
# the routed netlists, the floorplan and scan targets on each level's placed layout, the footprint against release
# 1.2, the spare flops' clocks, the power breakdown with the tap-bank bound, then the hand-off views, their timing,
# the timing models against flat timing and the flow's parasitics against the sign-off's extraction on each
# level's worst setup paths. Every step runs even when an earlier one fails, so that one run shows every miss; the
# target fails at the end if any step did. The release runs follow as make release-runs, once the figures are
# recorded.
# SIGNOFF_RECORD=--record writes the runs' figures to runs/signoff.csv.
.PHONY: signoff release-runs lane-routed-checks top-routed-checks top-route top-signoff
signoff_steps = status=0; for step in $(1); do \
	  echo "== $$step"; \
	  $(MAKE) --no-print-directory $$step || { echo "== $$step failed"; status=1; }; \
	done; exit $$status

signoff:
	@$(call signoff_steps,lane-signoff lane-routed-checks top-signoff top-routed-checks check-floorplan-lane \
	  check-floorplan-top footprint spare-flops-lane \
	  spare-flops-top power-breakdown views handoff-timing models-flat models-flat-selftest extraction-compare)

# The release bars on the same layouts, each level in a folder of its own; the sign-off command compares each run
# with the record that the commit holds.
release-runs:
	$(SIGNOFF) run signoff/svr_lane.toml -D build=$(BUILD_DIR) -j $(SIGNOFF_JOBS) --release --out $(BUILD_DIR)/svr_lane/release
	$(SIGNOFF) run signoff/svr.toml -D build=$(BUILD_DIR) $(svr_SIGNOFF_VARS) -j $(SIGNOFF_JOBS) --release \
	  --out $(BUILD_DIR)/svr/release

# The top's check of its levels reads the lane's run, so the lane is signed off first.
top-route: svr-route
top-signoff: svr-signoff

lane-routed-checks: lane-route
	$(MAKE) --no-print-directory SCAN_STAGE=6_final scan-lane
	$(MAKE) --no-print-directory svr_lane_EQ_NETLIST=$(svr_lane_STAGES)/6_final.v svr_lane-equivalence

# Scan shift through every chain of the routed top, the four-state reset check on the RTL and on the routed
# netlists, the targets that sign-off does not measure (clock insertion and skew, flat timing of both modes at SS
# and FF, hold-buffer and SLVT shares) and the hold report.
top-routed-checks: top-route
	@status=0; \
	for step in "SCAN_STAGE=6_final scan-top" fourstate fourstate-netlist targets hold-report; do \
	  $(MAKE) --no-print-directory $$step || { echo "== $$step failed"; status=1; }; \
	done; \
	exit $$status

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

# CONTINUOUS INTEGRATION
# The checks of every landing, from a clean checkout: model tests, four-state reset check, bench, coverage and mutants at
# both levels, the lane through global placement with its checks, equivalence
# of that netlist with the RTL, the early sign-off run of each level, the scan shift simulation of the placed lane,
# and the project's checks on bad inputs.
.PHONY: ci ci-model ci-bench ci-lane ci-early
ci: ci-model fourstate targets-lms-loop targets-selftest hold-report-selftest views-check-selftest \
  handoff-compare-selftest spare-table-selftest spare-flops-selftest footprint-selftest \
  power-breakdown-selftest bank-clock-edges bank-clock-edges-selftest extraction-compare-selftest ci-bench ci-lane \
  ci-early

ci-model:
	$(PYTHON) -m pytest -q model/tests

ci-bench:
	$(SIGNOFF) run signoff/svr_lane.toml --only lock,design,bench,coverage,mutants --out $(BUILD_DIR)/ci/svr_lane -j $(THREADS)
	$(SIGNOFF) run signoff/svr.toml --only lock,design,bench,coverage,mutants --out $(BUILD_DIR)/ci/svr -j $(THREADS)

ci-lane: lane-place-ci
	$(MAKE) --no-print-directory svr_lane_EQ_NETLIST=$(svr_lane_STAGES)/3_3_place_gp.v svr_lane-equivalence
	$(MAKE) --no-print-directory SCAN_STAGE=3_3_place_gp scan-lane scan-selftest
	$(MAKE) --no-print-directory FLOORPLAN_CHECK_STAGE=3_3_place_gp check-floorplan-lane check-floorplan-selftest

ci-early: ci-lane
	$(MAKE) --no-print-directory early-lane
	$(MAKE) --no-print-directory svr-early-ci

include checks/spares.mk
include checks/footprint.mk
include checks/power.mk
include checks/bank_clock.mk
include tools/bank_clock.mk
include release.mk
