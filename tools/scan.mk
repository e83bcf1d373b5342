# SCAN SHIFT SIMULATION
# Poppy shifts a pattern through every chain of a level's placed or routed netlist, with cell models written from
# the Liberty views and the harness in tests/scan/. A run passes only with exit status 0 and the judge's PASS line,
# so a missing tool, a compile error or a run cut short fails. Included after tools/flow.mk and tools/top.mk, which
# give slow_libs, PYTHON, THREADS and each level's stage folder.
POPPY ?= poppy
SCAN_STAGE ?= 3_5_place_dp
SCAN_TIMEOUT ?= 1200
SCAN_DIR = $(BUILD_DIR)/scan-shift

scan_lane_netlist = $(svr_lane_STAGES)/$(SCAN_STAGE).v
scan_lane_chains = $(svr_lane_STAGES)/chains.txt
scan_top_netlist = $(svr_STAGES)/$(SCAN_STAGE).v
scan_top_chains = $(svr_STAGES)/chains.txt

# scan_run: $(1) run name, $(2) level, $(3) testbench top, $(4) prepare arguments, $(5) other sources.
# Writes the run's files, sim.log, sim.status and judge.log under SCAN_DIR/$(1).
define scan_run
	rm -rf $(SCAN_DIR)/$(1) && mkdir -p $(SCAN_DIR)/$(1)
	$(PYTHON) tests/scan/scan_shift.py prepare --out $(SCAN_DIR)/$(1) $(4)
	$(PYTHON) tests/scan/liberty_models.py --lib $(slow_libs) --netlist $$(cat $(SCAN_DIR)/$(1)/netlist.txt) $(5) \
	  --out $(SCAN_DIR)/$(1)/cells.v
	printf '%s\n' $(SCAN_DIR)/$(1)/cells.v $$(cat $(SCAN_DIR)/$(1)/netlist.txt) $(5) $(6) tests/scan/$(3).sv \
	  > $(SCAN_DIR)/$(1)/files.f
	start=$$(date +%s); \
	timeout $(SCAN_TIMEOUT) $(POPPY) sim -f $(SCAN_DIR)/$(1)/files.f +incdir+$(SCAN_DIR)/$(1) --top $(3) --seed 1 \
	  --threads $(THREADS) --build-threads $(THREADS) +cycles=$$(cat $(SCAN_DIR)/$(1)/cycles.txt) \
	  +stimulus=$(SCAN_DIR)/$(1)/stimulus.mem +trace=$(SCAN_DIR)/$(1)/trace.txt +probe=$(SCAN_DIR)/$(1)/probe.txt \
	  > $(SCAN_DIR)/$(1)/sim.log 2>&1; \
	echo $$? > $(SCAN_DIR)/$(1)/sim.status; \
	echo "run time $$(( $$(date +%s) - start )) s, exit status $$(cat $(SCAN_DIR)/$(1)/sim.status)"
	test "$$(cat $(SCAN_DIR)/$(1)/sim.status)" = 0 || { tail -20 $(SCAN_DIR)/$(1)/sim.log; exit 1; }
	$(PYTHON) tests/scan/scan_shift.py judge --dir $(SCAN_DIR)/$(1) --level $(2) > $(SCAN_DIR)/$(1)/judge.log; \
	  echo $$? > $(SCAN_DIR)/$(1)/judge.status; cat $(SCAN_DIR)/$(1)/judge.log
endef

# scan_pass: $(1) run name, $(2) level
define scan_pass
	test "$$(cat $(SCAN_DIR)/$(1)/judge.status)" = 0
	grep -qx 'scan shift of $(2): PASS' $(SCAN_DIR)/$(1)/judge.log
endef

# scan_fail: $(1) run name, $(2) level, $(3) reason the judge must give
define scan_fail
	test "$$(cat $(SCAN_DIR)/$(1)/judge.status)" = 1
	grep -qx 'scan shift of $(2): FAIL' $(SCAN_DIR)/$(1)/judge.log
	grep -q '$(3)' $(SCAN_DIR)/$(1)/judge.log
endef

.PHONY: scan scan-lane scan-top scan-selftest

scan: scan-lane scan-top scan-selftest

scan-lane:
	$(call scan_run,svr_lane,svr_lane,svr_lane_scan_tb,--chains $(scan_lane_chains) --netlist $(scan_lane_netlist))
	$(call scan_pass,svr_lane,svr_lane)

scan-top:
	$(call scan_run,svr,svr,svr_scan_tb,--chains $(scan_top_chains) --netlist $(scan_top_netlist) \
	  --block-chains $(scan_lane_chains) --block-netlist $(scan_lane_netlist),$(scan_lane_netlist),tb/models/fakeregfile_64x64.sv)
	$(call scan_pass,svr,svr)

# Each bad case must fail in the judge on the reason named, not on a compile error or a time-out.
scan-selftest:
	$(call scan_run,swapped,svr_lane,svr_lane_scan_tb,--chains $(scan_lane_chains) --netlist $(scan_lane_netlist) \
	  --bad tests/cases/scan_bad/swapped_entries.txt)
	$(call scan_fail,swapped,svr_lane,flops hold the wrong bit)
	$(call scan_run,bypassed,svr_lane,svr_lane_scan_tb,--chains $(scan_lane_chains) --netlist $(scan_lane_netlist) \
	  --bad tests/cases/scan_bad/bypassed_flop.txt)
	$(call scan_fail,bypassed,svr_lane,a known value comes out)
	$(call scan_run,spare,svr_lane,svr_lane_scan_tb,--chains $(scan_lane_chains) --netlist $(scan_lane_netlist) \
	  --bad tests/cases/scan_bad/spare_in_chain.txt)
	$(call scan_fail,spare,svr_lane,spare flops in a chain)
	@echo "scan shift self-test: the three bad cases fail as they should"
