# LANE PORT BENCH AT EACH TAP COUNT
# Poppy runs the locked lane port bench (+test=ports) on the lane's RTL at TAPS_PER_PATH = 2, 3 and 4, each from a
# copy of the package under the build folder, as the sizing syntheses do. The sign-off command runs the bench at
# the package's own value only. A size passes only with exit status 0, the bench's PASS line and no ERROR line, so
# a compile error, a time-out or a run cut short fails. Not part of CI or make signoff.
# LANE_BENCH_RTL names the folder of the lane's sources, to run the bench on another copy of them.
# Included after tools/flow.mk, which gives design_files and BUILD_DIR.
POPPY ?= poppy
LANE_BENCH_DIR = $(BUILD_DIR)/lane_bench
LANE_BENCH_RTL ?= rtl
LANE_BENCH_TIMEOUT ?= 300
LANE_BENCH_SIZES := 2 3 4

.PHONY: lane-bench-sizes

lane-bench-sizes:
	@status=0; for taps in $(LANE_BENCH_SIZES); do \
	  $(MAKE) --no-print-directory lane-bench-taps-$$taps || status=1; done; \
	for taps in $(LANE_BENCH_SIZES); do verdict=$$(cat $(LANE_BENCH_DIR)/taps$$taps/verdict 2>/dev/null || echo "no verdict"); \
	  echo "TAPS_PER_PATH = $$taps: $$verdict"; test "$$verdict" = PASS || status=1; done; \
	exit $$status

lane-bench-taps-%:
	rm -rf $(LANE_BENCH_DIR)/taps$* && mkdir -p $(LANE_BENCH_DIR)/taps$*/rtl
	echo "not run" > $(LANE_BENCH_DIR)/taps$*/verdict
	sed 's/TAPS_PER_PATH = [0-9]*;/TAPS_PER_PATH = $*;/' $(LANE_BENCH_RTL)/svr_pkg.sv > $(LANE_BENCH_DIR)/taps$*/rtl/svr_pkg.sv
	grep -q 'TAPS_PER_PATH = $*;' $(LANE_BENCH_DIR)/taps$*/rtl/svr_pkg.sv
	printf '%s\n' $(abspath $(LANE_BENCH_DIR)/taps$*/rtl/svr_pkg.sv \
	  $(patsubst rtl/%,$(LANE_BENCH_RTL)/%,$(filter-out rtl/svr_pkg.sv,$(call design_files,svr_lane))) \
	  tb/models/ICGx2_ASAP7_75t_L.sv tb/svr_lane_tb.sv) > $(LANE_BENCH_DIR)/taps$*/files.f
	cd $(LANE_BENCH_DIR)/taps$* && { timeout $(LANE_BENCH_TIMEOUT) $(POPPY) sim -f files.f --top svr_lane_tb --seed 1 \
	  +test=ports > bench.log 2>&1; echo $$? > status; }
	grep -E '^ERROR|^BENCH' $(LANE_BENCH_DIR)/taps$*/bench.log || true
	@log=$(LANE_BENCH_DIR)/taps$*/bench.log; run=$$(cat $(LANE_BENCH_DIR)/taps$*/status); \
	errors=$$(grep -c '^ERROR' $$log); \
	steps=$$(grep '^ERROR' $$log | sed 's/^ERROR \[[0-9]*\] \([^:]*\):.*/\1/' | sort -u | paste -sd ';' -); \
	if test "$$run" = 0 && grep -qx 'BENCH PASS' $$log && test "$$errors" = 0; then echo PASS; \
	else echo "FAIL: $$errors errors ($$steps), exit status $$run"; fi > $(LANE_BENCH_DIR)/taps$*/verdict
	cat $(LANE_BENCH_DIR)/taps$*/verdict
	test "$$(cat $(LANE_BENCH_DIR)/taps$*/verdict)" = PASS
