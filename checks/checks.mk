# TARGETS THAT SIGN-OFF DOES NOT MEASURE
# Hold-buffer and SLVT shares, clock insertion and skew at registers, flat timing across the hierarchy, the report
# figures of each level and the LMS loop delay. Included after tools/flow.mk and tools/top.mk, and ahead of
# tools/checks.mk, which runs the timer and the simulator on what is named here.
TARGETS_DIR ?= $(BUILD_DIR)/targets

# Routed databases of both levels. Each can be set on make's command line, for example to a placed top.
TARGETS_LANE_DEF ?= $(svr_lane_STAGES)/6_final.def
TARGETS_LANE_NETLIST ?= $(svr_lane_STAGES)/6_final.v
TARGETS_LANE_SPEF ?= $(svr_lane_STAGES)/6_final.spef
TARGETS_LANE_LOGS ?= $(filter-out %.tmp.log,$(wildcard $(svr_lane_WORK)/logs/asap7/svr_lane/base/*.log)) $(svr_lane_ROOT)/eco.log
TARGETS_TOP_DEF ?= $(svr_STAGES)/6_final.def
TARGETS_TOP_NETLIST ?= $(svr_STAGES)/6_final.v
TARGETS_TOP_SPEF ?= $(svr_STAGES)/6_final.spef
TARGETS_TOP_LOGS ?= $(filter-out %.tmp.log,$(wildcard $(svr_WORK)/logs/asap7/svr/base/*.log)) $(svr_ROOT)/eco.log
TARGETS_LANE_COPIES := 8

# LEVELS
# Each level is timed from its own netlist and parasitics. The top is timed flat: the lane's netlist is read with
# it and the lane's parasitics go under every copy.
targets_lefs_svr_lane = $(CELL_LEFS)
targets_lefs_svr = $(CELL_LEFS) $(SRAM_LEF)
targets_netlists_svr_lane = $(TARGETS_LANE_NETLIST)
targets_netlists_svr = $(TARGETS_LANE_NETLIST) $(TARGETS_TOP_NETLIST)
targets_spef_svr_lane = $(TARGETS_LANE_SPEF)
targets_spef_svr = $(TARGETS_TOP_SPEF)
targets_block_svr_lane =
targets_block_svr = svr_lane
targets_macro_libs_svr_lane =
targets_macro_libs_svr = $(SRAM_LIB)
targets_cell_lefs_svr_lane = $(CELL_LEFS)
targets_cell_lefs_svr = $(CELL_LEFS) $(SRAM_LEF) $(SVR_LANE_LEF)
targets_def_svr_lane = $(TARGETS_LANE_DEF)
targets_def_svr = $(TARGETS_TOP_DEF)
targets_logs_svr_lane = $(TARGETS_LANE_LOGS)
targets_logs_svr = $(TARGETS_TOP_LOGS)
targets_inputs_svr_lane = $(TARGETS_LANE_NETLIST) $(TARGETS_LANE_SPEF)
targets_inputs_svr = $(TARGETS_LANE_NETLIST) $(TARGETS_LANE_SPEF) $(TARGETS_TOP_NETLIST) $(TARGETS_TOP_SPEF)

# The kit's cells of both flavours at one corner. The tap bank has a typical view only, which every corner takes.
targets_corner_libs = $(foreach f,$(FLAVOURS),$(foreach g,AO INVBUF OA SIMPLE SEQ,$(wildcard $(LIB_DIR)/asap7sc7p5t_$(g)_$(f)VT_$(1)_nldm_2*.lib*)))

TARGETS_CORNERS := SS TT FF
TARGETS_MODES := func shift
targets_timing_files = $(foreach mode,$(TARGETS_MODES),$(foreach corner,$(TARGETS_CORNERS),$(TARGETS_DIR)/$(1)/timing_$(mode)_$(corner).txt))

.PHONY: targets targets-lane targets-top targets-flat targets-figures targets-selftest FORCE
FORCE:

targets: targets-lane targets-top targets-figures
targets-lane: targets-cells-svr_lane targets-clocks-svr_lane targets-lms-loop
targets-top: targets-cells-svr targets-clocks-svr targets-flat

# HOLD BUFFERS AND SLVT
# The figures are kept whether or not the shares pass, for the report table; only a layout that can't be read
# leaves no figures.
targets-cells-%:
	mkdir -p $(TARGETS_DIR)/$*
	$(PYTHON) checks/cell_share.py --level $* --def $(targets_def_$*) --lef $(targets_cell_lefs_$*) \
	  --log $(targets_logs_$*) --json $(TARGETS_DIR)/$*/cells.json

$(TARGETS_DIR)/%/cells.json: FORCE
	mkdir -p $(@D)
	$(PYTHON) checks/cell_share.py --level $* --def $(targets_def_$*) --lef $(targets_cell_lefs_$*) \
	  --log $(targets_logs_$*) --json $@.tmp > /dev/null || true
	mv $@.tmp $@

# CLOCK INSERTION AND SKEW
# Measured at the slow corner in the functional mode, with propagated clocks on the extracted wires.
targets-clocks-%: $(TARGETS_DIR)/%/clock_SS.txt
	$(PYTHON) checks/clock_targets.py $<

# FLAT TIMING
# Setup and hold of the whole hierarchy in both modes at the slow and the fast corner. Negative slack fails.
targets-flat: $(foreach mode,$(TARGETS_MODES),$(foreach corner,SS FF,$(TARGETS_DIR)/svr/timing_$(mode)_$(corner).txt))
	$(PYTHON) checks/timing_targets.py --blocks $(TARGETS_LANE_COPIES) $^

# REPORT FIGURES
# Hold-buffer and SLVT shares of each level, for the results table. Hold slack by path group is the hold report's.
targets-figures: $(TARGETS_DIR)/svr_lane/cells.json $(TARGETS_DIR)/svr/cells.json
	$(PYTHON) checks/figures.py --out $(TARGETS_DIR)/figures.rst \
	  --level svr_lane $(TARGETS_DIR)/svr_lane/cells.json --level svr $(TARGETS_DIR)/svr/cells.json

# SELF-TEST
# Each judge is seen to fail on the bad inputs in tests/cases/targets_*, and the LMS harness on a late loop.
targets-selftest: targets-selftest-lms targets-selftest-timer
	PLATFORM_DIR=$(PLATFORM_DIR) $(PYTHON) -m pytest -q checks/test_targets.py

# HOLD REPORT
# Hold-buffer share and the worst hold path of each of the four path groups at SS, TT and FF, for each level.
# The top is timed as sign-off times it, with every lane by its timing view of the same corner, so the lane's own
# registers are left to the lane's report.
HOLD_REPORT_DIR ?= $(BUILD_DIR)/hold_report
TARGETS_LANE_ABSTRACT ?= $(LANE_ABSTRACT)
HOLD_REPORT_CORNERS := SS TT FF
hold_report_files = $(foreach mode,$(TARGETS_MODES),$(foreach corner,$(HOLD_REPORT_CORNERS),$(HOLD_REPORT_DIR)/$(1)/hold_$(mode)_$(corner).txt))

hold_lefs_svr_lane = $(CELL_LEFS)
hold_lefs_svr = $(CELL_LEFS) $(SRAM_LEF) $(TARGETS_LANE_ABSTRACT)/svr_lane.lef
hold_macro_libs_svr_lane =
hold_macro_libs_svr = $(SRAM_LIB) $(TARGETS_LANE_ABSTRACT)/svr_lane_$(1).lib
hold_netlists_svr_lane = $(TARGETS_LANE_NETLIST)
hold_netlists_svr = $(TARGETS_TOP_NETLIST)
hold_spef_svr_lane = $(TARGETS_LANE_SPEF)
hold_spef_svr = $(TARGETS_TOP_SPEF)
hold_inputs_svr_lane = $(TARGETS_LANE_NETLIST) $(TARGETS_LANE_SPEF)
hold_inputs_svr = $(TARGETS_TOP_NETLIST) $(TARGETS_TOP_SPEF) $(TARGETS_LANE_ABSTRACT)/svr_lane.lef \
  $(foreach corner,$(HOLD_REPORT_CORNERS),$(TARGETS_LANE_ABSTRACT)/svr_lane_$(corner).lib)

# Tap banks that each level must hold; the report fails when the netlist has another count.
hold_tap_banks_svr_lane = 0
hold_tap_banks_svr = 8

hold_level_args = --level $(1) --tap-banks $(hold_tap_banks_$(1)) --def $(targets_def_$(1)) \
  --lef $(hold_lefs_$(1)) --log $(targets_logs_$(1)) --reports $(call hold_report_files,$(1))

.PHONY: hold-report hold-report-selftest
hold-report: $(call hold_report_files,svr_lane) $(call hold_report_files,svr)
	$(PYTHON) checks/hold_report.py --rst $(HOLD_REPORT_DIR)/hold_report.rst --json $(HOLD_REPORT_DIR)/hold_report.json \
	  $(call hold_level_args,svr_lane) $(call hold_level_args,svr)

# The case's reports lack a group, a corner and the tap-bank paths, one has a line that is no report line, and two
# count tap-bank paths as crossings: the read data as clk_core to clk_half and the read address as clk_half to
# clk_core. The top's func report at FF is a good one and must pass.
hold-report-selftest:
	mkdir -p $(HOLD_REPORT_DIR)/selftest
	! $(PYTHON) checks/hold_report.py --rst $(HOLD_REPORT_DIR)/selftest/hold_report.rst \
	  --json $(HOLD_REPORT_DIR)/selftest/hold_report.json \
	  --level svr_lane --tap-banks 0 --def tests/cases/hold_report_bad/svr_lane.def --lef $(CELL_LEFS) --log \
	  --reports $(wildcard tests/cases/hold_report_bad/svr_lane/*.txt) \
	  --level svr --tap-banks 8 --def tests/cases/hold_report_bad/svr.def --lef $(CELL_LEFS) --log \
	  --reports $(wildcard tests/cases/hold_report_bad/svr/*.txt) > $(HOLD_REPORT_DIR)/selftest/judge.txt
	cat $(HOLD_REPORT_DIR)/selftest/judge.txt
	grep -q '^FAIL svr_lane:func_TT: no group half_to_core' $(HOLD_REPORT_DIR)/selftest/judge.txt
	grep -q '^FAIL svr_lane:shift_FF: no report' $(HOLD_REPORT_DIR)/selftest/judge.txt
	grep -q '^FAIL svr:func_SS: no path reached the tap-bank pins' $(HOLD_REPORT_DIR)/selftest/judge.txt
	grep -q '^FAIL svr:shift_SS:[0-9]*: unparsed line' $(HOLD_REPORT_DIR)/selftest/judge.txt
	grep -q '^FAIL svr:func_SS: group core_to_half: worst path starts at the tap-bank pin' $(HOLD_REPORT_DIR)/selftest/judge.txt
	grep -q '^FAIL svr:func_TT: group half_to_core: worst path ends at the tap-bank pin' $(HOLD_REPORT_DIR)/selftest/judge.txt
	! grep -q '^FAIL svr:func_FF' $(HOLD_REPORT_DIR)/selftest/judge.txt
	test ! -e $(HOLD_REPORT_DIR)/selftest/hold_report.rst

# PARASITICS AGAINST SIGN-OFF'S EXTRACTION
# The worst setup paths of a level at SS in the functional mode, timed once with the flow's parasitics and once
# with the sign-off run's own extraction of the same layout, then joined by endpoint. Only the parasitics differ
# between the two sessions: the top reads each lane by its SS view in both. The layout and the sign-off run of each
# level can be set on make's command line, for example to another release's build folder.
EXTRACTION_DIR ?= $(BUILD_DIR)/extraction_compare
EXTRACTION_STAGES_svr_lane ?= $(svr_lane_STAGES)
EXTRACTION_STAGES_svr ?= $(svr_STAGES)
EXTRACTION_SIGNOFF_svr_lane ?= $(svr_lane_ROOT)/signoff
EXTRACTION_SIGNOFF_svr ?= $(svr_ROOT)/signoff
EXTRACTION_LANE_ABSTRACT ?= $(LANE_ABSTRACT)
EXTRACTION_PATHS := 20
EXTRACTION_DEPTH := 100
EXTRACTION_LIMIT_PS := 10

extraction_spef_flow = $(EXTRACTION_STAGES_$(1))/6_final.spef
extraction_spef_signoff = $(EXTRACTION_SIGNOFF_$(1))/parasitics/SS.spef
extraction_lefs_svr_lane = $(CELL_LEFS)
extraction_lefs_svr = $(CELL_LEFS) $(SRAM_LEF) $(EXTRACTION_LANE_ABSTRACT)/svr_lane.lef
extraction_macro_libs_svr_lane =
extraction_macro_libs_svr = $(SRAM_LIB) $(EXTRACTION_LANE_ABSTRACT)/svr_lane_SS.lib

extraction_compare = $(PYTHON) checks/extraction_compare.py --paths $(EXTRACTION_PATHS) --limit-ps $(EXTRACTION_LIMIT_PS)

# extraction_judge: $(1) level. The comparison is kept whether it passes or not.
define extraction_judge
.PHONY: extraction-compare-$(1)
extraction-compare-$(1): $$(EXTRACTION_DIR)/$(1)/paths_flow.tsv $$(EXTRACTION_DIR)/$(1)/paths_signoff.tsv
	$$(extraction_compare) --level $(1) --flow $$< --signoff $$(word 2,$$^) \
	  --flow-spef $$(call extraction_spef_flow,$(1)) --signoff-spef $$(call extraction_spef_signoff,$(1)) \
	  > $$(EXTRACTION_DIR)/$(1)/compare.txt || { cat $$(EXTRACTION_DIR)/$(1)/compare.txt; exit 1; }
	cat $$(EXTRACTION_DIR)/$(1)/compare.txt
endef

$(eval $(call extraction_judge,svr_lane))
$(eval $(call extraction_judge,svr))

.PHONY: extraction-compare extraction-compare-selftest
extraction-compare: extraction-compare-svr_lane extraction-compare-svr

# Each bad case must fail with its own line, and the good pair must pass; see the cases' README.
extraction_bad = tests/cases/extraction_compare_bad

extraction_selftest_case = ! $(extraction_compare) --level svr_lane --flow $(extraction_bad)/$(1) \
  --signoff $(extraction_bad)/$(2) > $(EXTRACTION_DIR)/selftest/$(3).txt; \
  cat $(EXTRACTION_DIR)/selftest/$(3).txt; grep -q '$(4)' $(EXTRACTION_DIR)/selftest/$(3).txt

extraction-compare-selftest:
	mkdir -p $(EXTRACTION_DIR)/selftest
	$(extraction_compare) --level svr_lane --flow $(extraction_bad)/good_flow.tsv \
	  --signoff $(extraction_bad)/good_signoff.tsv > $(EXTRACTION_DIR)/selftest/good.txt
	grep -q '^PASS svr_lane: 20 endpoints compared, 1 differ by more than 10 ps' $(EXTRACTION_DIR)/selftest/good.txt
	grep -q '^DIFF svr_lane u_regs.status_q\[3\]$$_DFF_P_/D: .*sign-off less flow +14.0 ps' $(EXTRACTION_DIR)/selftest/good.txt
	$(call extraction_selftest_case,good_flow.tsv,absent.tsv,missing,^FAIL .*absent.tsv: missing)
	$(call extraction_selftest_case,good_flow.tsv,unparsed_signoff.tsv,unparsed,^FAIL .*unparsed_signoff.tsv:[0-9]*: unparsed line)
	$(call extraction_selftest_case,good_flow.tsv,endpoint_missing_signoff.tsv,endpoint,^FAIL svr_lane: endpoint .* missing on the signoff side)
	$(call extraction_selftest_case,few_flow.tsv,good_signoff.tsv,few,^FAIL .*few_flow.tsv: 19 paths, fewer than 20)
	$(call extraction_selftest_case,good_flow.tsv,truncated_signoff.tsv,truncated,^FAIL .*truncated_signoff.tsv: no end line)
	$(call extraction_selftest_case,good_flow.tsv,sums_signoff.tsv,sums,^FAIL .*sums_signoff.tsv: path 4: data_net 4.000 but its stages sum to 3.000)
