# FOUR-STATE RESET CHECK
# Poppy runs each level's harness in four states from an unknown start. A run passes only with exit status 0 and the
# harness's PASS line, so a missing tool, a compile error or a run cut short fails. Included after tools/flow.mk,
# which gives design_files, BUILD_DIR and THREADS.
POPPY ?= poppy
FOURSTATE_DIR = $(BUILD_DIR)/fourstate
FOURSTATE_TIMEOUT ?= 60
THREADS ?= 4

fourstate_models_svr_lane := tb/models/ICGx2_ASAP7_75t_L.sv
fourstate_models_svr := tb/models/ICGx2_ASAP7_75t_L.sv tb/models/INVx2_ASAP7_75t_L.sv \
  tb/models/AO22x2_ASAP7_75t_L.sv tb/models/fakeregfile_64x64.sv

# fourstate_run: $(1) level, $(2) run name, $(3) top module, $(4) extra sources.
# Writes $(2).f, $(2).log and $(2).status (exit status of the run) under FOURSTATE_DIR.
define fourstate_run
	mkdir -p $(FOURSTATE_DIR)
	printf '%s\n' $(call design_files,$(1)) $(fourstate_models_$(1)) tests/fourstate/$(1)_fourstate_tb.sv $(4) \
	  > $(FOURSTATE_DIR)/$(2).f
	start=$$(date +%s%N); \
	timeout $(FOURSTATE_TIMEOUT) $(POPPY) sim -f $(FOURSTATE_DIR)/$(2).f --top $(3) --seed 1 \
	  --threads $(THREADS) --build-threads $(THREADS) > $(FOURSTATE_DIR)/$(2).log 2>&1; \
	echo $$? > $(FOURSTATE_DIR)/$(2).status; \
	echo "run time $$(( ($$(date +%s%N) - start) / 1000000 )) ms, exit status $$(cat $(FOURSTATE_DIR)/$(2).status)" \
	  >> $(FOURSTATE_DIR)/$(2).log
endef

# fourstate_pass: $(1) level, $(2) run name
define fourstate_pass
	grep -E '^$(1): |^ERROR|^run time' $(FOURSTATE_DIR)/$(2).log || true
	test "$$(cat $(FOURSTATE_DIR)/$(2).status)" = 0
	grep -qx 'four-state check of $(1): PASS' $(FOURSTATE_DIR)/$(2).log
	! grep -q 'four-state check of $(1): FAIL' $(FOURSTATE_DIR)/$(2).log
endef

# fourstate_fail: $(1) level, $(2) run name, $(3) control output that must be reported unknown
define fourstate_fail
	grep -E '^$(1): |^ERROR|^run time' $(FOURSTATE_DIR)/$(2).log || true
	test "$$(cat $(FOURSTATE_DIR)/$(2).status)" = 1
	grep -q '^four-state check of $(1): FAIL' $(FOURSTATE_DIR)/$(2).log
	grep -q '$(1): $(3) unknown in [0-9]* samples after reset' $(FOURSTATE_DIR)/$(2).log
endef

.PHONY: fourstate fourstate-lane fourstate-top fourstate-selftest

fourstate: fourstate-lane fourstate-top fourstate-selftest

fourstate-lane:
	$(call fourstate_run,svr_lane,svr_lane,svr_lane_fourstate_tb)
	$(call fourstate_pass,svr_lane,svr_lane)

fourstate-top:
	$(call fourstate_run,svr,svr,svr_fourstate_tb)
	$(call fourstate_pass,svr,svr)

# Each bad case must fail with exit status 1 on the named control output, not on a compile error or a time-out.
fourstate-selftest:
	$(call fourstate_run,svr_lane,svr_lane_bad,svr_lane_fourstate_bad_tb,tests/cases/fourstate_bad/svr_lane_fourstate_bad_tb.sv)
	$(call fourstate_fail,svr_lane,svr_lane_bad,dec_valid)
	$(call fourstate_run,svr,svr_bad,svr_fourstate_bad_tb,tests/cases/fourstate_bad/svr_fourstate_bad_tb.sv)
	$(call fourstate_fail,svr,svr_bad,s_axi_awready)
	@echo "four-state self-test: both bad cases fail as they should"
