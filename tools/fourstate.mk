# FOUR-STATE RESET CHECK
# Poppy runs each level's harness in four states from an unknown start, on the RTL and on the routed netlists. A run
# passes only with exit status 0 and the harness's PASS line, so a missing tool, a compile error or a run cut short
# fails. Included after tools/flow.mk, which gives design_files, slow_libs, PYTHON, BUILD_DIR, THREADS and each
# level's stage folder.
POPPY ?= poppy
FOURSTATE_DIR = $(BUILD_DIR)/fourstate
FOURSTATE_TIMEOUT ?= 60
THREADS ?= 4

fourstate_models_svr_lane := tb/models/ICGx2_ASAP7_75t_L.sv
fourstate_models_svr := tb/models/ICGx2_ASAP7_75t_L.sv tb/models/INVx2_ASAP7_75t_L.sv \
  tb/models/AO22x2_ASAP7_75t_L.sv tb/models/fakeregfile_64x64.sv

# Bound to every clock gate of the RTL and of the netlists: each gate's enable and test enable must be known at
# every rising edge of its clock once the resets have ended.
fourstate_gate_check := tests/fourstate/clock_gate_check.sv

# fourstate_sim: $(1) run name, $(2) top module.
# Runs the sources of $(1).f and writes $(1).log and $(1).status (exit status of the run) under FOURSTATE_DIR.
define fourstate_sim
	rm -f $(FOURSTATE_DIR)/$(1).log $(FOURSTATE_DIR)/$(1).status
	start=$$(date +%s%N); \
	timeout $(FOURSTATE_TIMEOUT) $(POPPY) sim -f $(FOURSTATE_DIR)/$(1).f --top $(2) --seed 1 \
	  --threads $(THREADS) --build-threads $(THREADS) > $(FOURSTATE_DIR)/$(1).log 2>&1; \
	echo $$? > $(FOURSTATE_DIR)/$(1).status; \
	echo "run time $$(( ($$(date +%s%N) - start) / 1000000 )) ms, exit status $$(cat $(FOURSTATE_DIR)/$(1).status)" \
	  >> $(FOURSTATE_DIR)/$(1).log
endef

# fourstate_run: $(1) level, $(2) run name, $(3) top module, $(4) extra sources. The level's RTL.
define fourstate_run
	mkdir -p $(FOURSTATE_DIR)
	printf '%s\n' $(call design_files,$(1)) $(fourstate_models_$(1)) $(fourstate_gate_check) \
	  tests/fourstate/$(1)_fourstate_tb.sv $(4) > $(FOURSTATE_DIR)/$(2).f
	$(call fourstate_sim,$(2),$(3))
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

.PHONY: fourstate fourstate-lane fourstate-top fourstate-selftest fourstate-gate-selftest

fourstate: fourstate-lane fourstate-top fourstate-selftest fourstate-gate-selftest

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

# A copy of the lane's RTL in which the clk_core gate's enable is ANDed with a register that nothing resets, made by
# the sed script of tests/cases/fourstate_gate_unknown/. The registers behind the gate still load on its 0-to-unknown
# edges, so only the enable check can catch it: the run must fail with exit status 1 and name that gate.
FOURSTATE_GATE_CASE = $(FOURSTATE_DIR)/gate_unknown
fourstate-gate-selftest:
	mkdir -p $(FOURSTATE_GATE_CASE)
	sed -f tests/cases/fourstate_gate_unknown/lane_clocks_stale_enable.sed rtl/lane_clocks.sv \
	  > $(FOURSTATE_GATE_CASE)/lane_clocks.sv
	test "$$(grep -c 'stale_enable' $(FOURSTATE_GATE_CASE)/lane_clocks.sv)" = 3
	printf '%s\n' $(patsubst rtl/lane_clocks.sv,$(FOURSTATE_GATE_CASE)/lane_clocks.sv,$(call design_files,svr_lane)) \
	  $(fourstate_models_svr_lane) $(fourstate_gate_check) tests/fourstate/svr_lane_fourstate_tb.sv \
	  > $(FOURSTATE_DIR)/svr_lane_gate_unknown.f
	$(call fourstate_sim,svr_lane_gate_unknown,svr_lane_fourstate_tb)
	grep -E '^svr_lane: |^clock gate |^ERROR|^run time' $(FOURSTATE_DIR)/svr_lane_gate_unknown.log || true
	test "$$(cat $(FOURSTATE_DIR)/svr_lane_gate_unknown.status)" = 1
	grep -q '^four-state check of svr_lane: FAIL' $(FOURSTATE_DIR)/svr_lane_gate_unknown.log
	grep -q 'svr_lane: 1 of [0-9]* clock gates had an unknown enable' $(FOURSTATE_DIR)/svr_lane_gate_unknown.log
	grep -q '^clock gate .*u_core_gate.u_icg.u_enable_check: enable x' $(FOURSTATE_DIR)/svr_lane_gate_unknown.log
	@echo "four-state gate self-test: the unknown gate enable fails as it should"

# NETLIST RUNS
# The harnesses on the routed netlists, with cell models written from the Liberty views as for the scan shift
# simulation. The top reads the lane's netlist and the tap-bank model. Its harness for netlists differs from the
# RTL's only in scan_out, which in functional mode carries the last register of each chain.
FOURSTATE_LANE_NETLIST ?= $(svr_lane_STAGES)/6_final.v
FOURSTATE_TOP_NETLIST ?= $(svr_STAGES)/6_final.v

fourstate_netlists_svr_lane = $(FOURSTATE_LANE_NETLIST)
fourstate_netlists_svr = $(FOURSTATE_TOP_NETLIST) $(FOURSTATE_LANE_NETLIST)
fourstate_netlist_models_svr_lane =
fourstate_netlist_models_svr = tb/models/fakeregfile_64x64.sv
fourstate_netlist_harness_svr_lane = svr_lane_fourstate_tb
fourstate_netlist_harness_svr = svr_netlist_fourstate_tb

# fourstate_netlist_run: $(1) level, $(2) run name, $(3) netlists, first the level's own.
# Writes $(2)_cells.v and the files of fourstate_sim under FOURSTATE_DIR.
define fourstate_netlist_run
	mkdir -p $(FOURSTATE_DIR)
	$(PYTHON) tests/scan/liberty_models.py --lib $(slow_libs) --netlist $(3) --out $(FOURSTATE_DIR)/$(2)_cells.v
	printf '%s\n' $(FOURSTATE_DIR)/$(2)_cells.v $(3) $(fourstate_netlist_models_$(1)) $(fourstate_gate_check) \
	  tests/fourstate/$(fourstate_netlist_harness_$(1)).sv > $(FOURSTATE_DIR)/$(2).f
	$(call fourstate_sim,$(2),$(fourstate_netlist_harness_$(1)))
endef

# fourstate_open_copy: $(1) level, $(2) sed script of tests/cases/fourstate_bad/. A copy of the level's netlist in
# which the cell driving a control output takes its input from a net that nothing drives. The copy must differ from
# the netlist in exactly one line.
define fourstate_open_copy
	mkdir -p $(FOURSTATE_DIR)
	sed -f tests/cases/fourstate_bad/$(2).sed $(firstword $(fourstate_netlists_$(1))) > $(FOURSTATE_DIR)/netlist_$(1)_bad.v
	test "$$(grep -c 'fourstate_open' $(FOURSTATE_DIR)/netlist_$(1)_bad.v)" = 1
endef

.PHONY: fourstate-netlist fourstate-netlist-lane fourstate-netlist-top fourstate-netlist-selftest

fourstate-netlist: fourstate-netlist-lane fourstate-netlist-top fourstate-netlist-selftest

fourstate-netlist-lane:
	$(call fourstate_netlist_run,svr_lane,netlist_svr_lane,$(fourstate_netlists_svr_lane))
	$(call fourstate_pass,svr_lane,netlist_svr_lane)

fourstate-netlist-top:
	$(call fourstate_netlist_run,svr,netlist_svr,$(fourstate_netlists_svr))
	$(call fourstate_pass,svr,netlist_svr)

# Each bad netlist must fail with exit status 1 on the control output whose driver was cut off.
fourstate-netlist-selftest:
	$(call fourstate_open_copy,svr_lane,svr_lane_open_dec_valid)
	$(call fourstate_netlist_run,svr_lane,netlist_svr_lane_bad,$(FOURSTATE_DIR)/netlist_svr_lane_bad.v)
	$(call fourstate_fail,svr_lane,netlist_svr_lane_bad,dec_valid)
	$(call fourstate_open_copy,svr,svr_open_s_axi_awready)
	$(call fourstate_netlist_run,svr,netlist_svr_bad,$(FOURSTATE_DIR)/netlist_svr_bad.v $(FOURSTATE_LANE_NETLIST))
	$(call fourstate_fail,svr,netlist_svr_bad,s_axi_awready)
	@echo "four-state netlist self-test: both bad netlists fail as they should"
