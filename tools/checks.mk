# TOOL RUNS OF THE PROJECT'S OWN TARGET CHECKS
# laypnr times each level from its netlists and parasitics (checks/flat_timing.tcl, checks/clock_tree.tcl), and
# Poppy runs the LMS loop harness. Included after checks/checks.mk, which names the inputs and judges the results.
TIMER = $(ROUTER)
POPPY ?= poppy
TARGETS_SIM_TIMEOUT ?= 120

targets_mode = $(word 1,$(subst _, ,$(1)))
targets_corner = $(word 2,$(subst _, ,$(1)))

# targets_session: $(1) level, $(2) script, $(3) results variable, $(4) mode, $(5) corner.
# One timer session for one mode at one corner, so that no view takes another corner's delays.
define targets_session
	mkdir -p $(@D)
	TIMING_LEVEL=$(1) TIMING_MODE=$(4) TIMING_CORNER=$(5) TIMING_TOP=$(1) \
	TIMING_LEFS="$(targets_lefs_$(1))" TIMING_LIBS="$(call targets_corner_libs,$(5)) $(targets_macro_libs_$(1))" \
	TIMING_NETLISTS="$(targets_netlists_$(1))" TIMING_SPEF=$(targets_spef_$(1)) \
	TIMING_BLOCK=$(targets_block_$(1)) TIMING_BLOCK_SPEF=$(TARGETS_LANE_SPEF) \
	TIMING_SDC=constraints/$(1)_$(4).sdc TIMING_CLOCK_PORT=clk_core \
	$(3)=$@.tmp TIMING_PATHS=$(@D)/paths_$(4)_$(5).txt \
	$(TIMER) -exit -threads $(THREADS) $(2) > $(basename $@).log 2>&1 || { tail -20 $(basename $@).log; exit 1; }
	mv $@.tmp $@
endef

define targets_timer
.PRECIOUS: $$(TARGETS_DIR)/$(1)/timing_%.txt $$(TARGETS_DIR)/$(1)/clock_%.txt

$$(TARGETS_DIR)/$(1)/timing_%.txt: $$(targets_inputs_$(1)) checks/flat_timing.tcl checks/load_design.tcl \
  constraints/$(1)_func.sdc constraints/$(1)_shift.sdc
	$$(call targets_session,$(1),checks/flat_timing.tcl,TIMING_RESULTS,$$(call targets_mode,$$*),$$(call targets_corner,$$*))

$$(TARGETS_DIR)/$(1)/clock_%.txt: $$(targets_inputs_$(1)) checks/clock_tree.tcl checks/load_design.tcl \
  constraints/$(1)_func.sdc
	$$(call targets_session,$(1),checks/clock_tree.tcl,TIMING_CLOCKS,func,$$*)
endef

$(eval $(call targets_timer,svr_lane))
$(eval $(call targets_timer,svr))

# LMS LOOP DELAY
# targets_lms: $(1) run folder, $(2) lms.sv to use. Writes the run's log and exit status.
targets_lms_files = $(patsubst rtl/lms.sv,$(2),$(call design_files,svr_lane)) tb/models/ICGx2_ASAP7_75t_L.sv \
  tests/lms_loop/svr_lane_lms_loop_tb.sv
define targets_lms
	mkdir -p $(1)
	printf '%s\n' $(targets_lms_files) > $(1)/files.f
	timeout $(TARGETS_SIM_TIMEOUT) $(POPPY) sim -f $(1)/files.f --top svr_lane_lms_loop_tb --seed 1 \
	  --threads $(THREADS) --build-threads $(THREADS) > $(1)/run.log 2>&1; echo $$? > $(1)/status
	grep '^lms loop' $(1)/run.log || true
endef

.PHONY: targets-lms-loop targets-selftest-lms
targets-lms-loop:
	$(call targets_lms,$(TARGETS_DIR)/lms_loop,rtl/lms.sv)
	test "$$(cat $(TARGETS_DIR)/lms_loop/status)" = 0
	grep -qx 'lms loop delay of svr_lane: PASS' $(TARGETS_DIR)/lms_loop/run.log

# The case's patch registers the taps once more, which makes the loop 5 symbols: the harness must fail on it.
targets-selftest-lms:
	rm -rf $(TARGETS_DIR)/lms_loop_late && mkdir -p $(TARGETS_DIR)/lms_loop_late/rtl
	cp rtl/lms.sv $(TARGETS_DIR)/lms_loop_late/rtl/lms.sv
	patch -s -d $(TARGETS_DIR)/lms_loop_late -p1 < tests/cases/targets_lms_loop_late/lms_late.patch
	$(call targets_lms,$(TARGETS_DIR)/lms_loop_late,$(TARGETS_DIR)/lms_loop_late/rtl/lms.sv)
	test "$$(cat $(TARGETS_DIR)/lms_loop_late/status)" = 1
	grep -q 'symbols after the error, required exactly 4: FAIL' $(TARGETS_DIR)/lms_loop_late/run.log
	grep -qx 'lms loop delay of svr_lane: FAIL' $(TARGETS_DIR)/lms_loop_late/run.log

# A small netlist whose parasitics file covers one net: the session must run and its judge must fail the inputs.
.PHONY: targets-selftest-timer
targets-selftest-timer:
	mkdir -p $(TARGETS_DIR)/selftest
	TIMING_LEVEL=tiny TIMING_MODE=func TIMING_CORNER=SS TIMING_TOP=tiny TIMING_LEFS="$(CELL_LEFS)" \
	TIMING_LIBS="$(call targets_corner_libs,SS)" TIMING_NETLISTS=tests/cases/targets_timing/tiny.v \
	TIMING_SPEF=tests/cases/targets_timing/tiny_one_net.spef TIMING_BLOCK= \
	TIMING_SDC=tests/cases/targets_timing/tiny_func.sdc TIMING_RESULTS=$(TARGETS_DIR)/selftest/tiny.txt \
	TIMING_PATHS=$(TARGETS_DIR)/selftest/tiny_paths.txt \
	$(TIMER) -exit -threads 1 checks/flat_timing.tcl > $(TARGETS_DIR)/selftest/tiny.log 2>&1
	! $(PYTHON) checks/timing_targets.py --blocks 0 $(TARGETS_DIR)/selftest/tiny.txt > $(TARGETS_DIR)/selftest/tiny.judge
	cat $(TARGETS_DIR)/selftest/tiny.judge
	grep -q '^FAIL tiny:flat_func_SS:inputs 8 loaded drivers without parasitics' $(TARGETS_DIR)/selftest/tiny.judge

# TOP BEFORE ROUTING
# Estimated parasitics of the top at an earlier stage, for flat timing before it is routed: from the placement up
# to the clock tree, from the global routes after that. For example, at the clock tree:
# make TARGETS_TOP_NETLIST=$(svr_STAGES)/4_cts.v TARGETS_TOP_SPEF=$(TARGETS_DIR)/svr/estimated_4_cts.spef ...
targets_estimate = $(if $(filter 5_%,$(1)),global_routing,placement)

$(TARGETS_DIR)/svr/estimated_%.spef: $(svr_RESULTS)/%.odb checks/estimated_parasitics.tcl flow/common/wire_rc.tcl
	mkdir -p $(@D)
	TIMING_LIBS="$(call targets_corner_libs,SS) $(SRAM_LIB) $(SVR_LANE_LIB)" TIMING_DB=$< TIMING_SPEF=$@ \
	TIMING_ESTIMATE=$(call targets_estimate,$*) PLATFORM_DIR=$(PLATFORM_DIR) TIMING_WIRE_RC=flow/common/wire_rc.tcl \
	$(TIMER) -exit -threads $(THREADS) checks/estimated_parasitics.tcl > $(@D)/estimated_$*.log 2>&1 \
	  || { tail -20 $(@D)/estimated_$*.log; exit 1; }

# HOLD REPORT
# hold_session: $(1) level. One router session for each mode and corner of the level, with its sign-off SDC,
# propagated clocks and extracted parasitics, and the macros' views of that corner.
define hold_session
.PRECIOUS: $$(HOLD_REPORT_DIR)/$(1)/hold_%.txt

$$(HOLD_REPORT_DIR)/$(1)/hold_%.txt: $$(hold_inputs_$(1)) checks/hold_report.tcl checks/load_design.tcl \
  constraints/$(1)_func.sdc constraints/$(1)_shift.sdc
	mkdir -p $$(@D)
	TIMING_LEVEL=$(1) TIMING_MODE=$$(call targets_mode,$$*) TIMING_CORNER=$$(call targets_corner,$$*) TIMING_TOP=$(1) \
	TIMING_LEFS="$$(hold_lefs_$(1))" \
	TIMING_LIBS="$$(call targets_corner_libs,$$(call targets_corner,$$*)) $$(call hold_macro_libs_$(1),$$(call targets_corner,$$*))" \
	TIMING_NETLISTS="$$(hold_netlists_$(1))" TIMING_SPEF=$$(hold_spef_$(1)) TIMING_BLOCK= \
	TIMING_SDC=constraints/$(1)_$$(call targets_mode,$$*).sdc HOLD_RESULTS=$$@.tmp HOLD_PATHS=$$(@D)/paths_$$*.txt \
	$$(TIMER) -exit -threads $$(THREADS) checks/hold_report.tcl > $$(basename $$@).log 2>&1 \
	  || { tail -20 $$(basename $$@).log; exit 1; }
	mv $$@.tmp $$@
endef

$(eval $(call hold_session,svr_lane))
$(eval $(call hold_session,svr))

# PARASITICS AGAINST SIGN-OFF'S EXTRACTION
# One router session for each side at SS in the functional mode, the flow's first. Sign-off's session also times
# the flow's worst endpoints, and the flow's worst path to each of them pin by pin. The flow's session runs again,
# with sign-off's worst endpoints, only where its first file lacks one of them. The views are checked here, not
# made: a build folder set on the command line may belong to a release whose views are older than these sources.
extraction_views = for file in $(extraction_lefs_$(1)) $(extraction_macro_libs_$(1)); do \
  test -f $$file || { echo "FAIL $(1): $$file missing"; exit 1; }; done

# extraction_command: $(1) level, $(2) side, $(3) file of endpoints to time as well, or empty, $(4) results.
extraction_command = TIMING_LEVEL=$(1) TIMING_MODE=func TIMING_CORNER=SS TIMING_TOP=$(1) \
  TIMING_LEFS="$(extraction_lefs_$(1))" TIMING_LIBS="$(call targets_corner_libs,SS) $(extraction_macro_libs_$(1))" \
  TIMING_NETLISTS=$(EXTRACTION_STAGES_$(1))/6_final.v TIMING_SPEF=$(call extraction_spef_$(2),$(1)) TIMING_BLOCK= \
  TIMING_SDC=constraints/$(1)_func.sdc COMPARE_SIDE=$(2) COMPARE_COUNT=$(EXTRACTION_PATHS) \
  COMPARE_DEPTH=$(EXTRACTION_DEPTH) COMPARE_ENDPOINTS=$(3) COMPARE_RESULTS=$(4) \
  $(TIMER) -exit -threads $(THREADS) checks/extraction_compare.tcl > $(basename $(4)).log 2>&1 \
  || { tail -20 $(basename $(4)).log; exit 1; }; test -s $(4)

# The worst endpoints of a results file, also with each path's data pins and edges, and whether a list of
# endpoints is all in another
extraction_worst = awk -F'\t' '$$1 == "path" && $$2 <= $(EXTRACTION_PATHS) && $$14 == "worst" { print $$3 }' $(1)
extraction_worst_paths = awk -F'\t' '$$1 == "path" { keep = $$2 <= $(EXTRACTION_PATHS) && $$14 == "worst"; \
  if (keep) { order[++count] = $$2; line[$$2] = $$3 } } $$1 == "stage" && keep && $$3 == "data" { \
  line[$$2] = line[$$2] "\t" $$4 "\t" $$6 } END { for (at = 1; at <= count; at++) print line[order[at]] }' $(1)
extraction_has_all = awk -F'\t' 'NR == FNR { listed[$$1] = 1; count++; next } \
  $$1 == "path" && ($$3 in listed) { delete listed[$$3]; count-- } END { exit count > 0 }' $(1) $(2)

define extraction_sessions
.PRECIOUS: $$(EXTRACTION_DIR)/$(1)/paths_flow_first.tsv $$(EXTRACTION_DIR)/$(1)/paths_signoff.tsv \
  $$(EXTRACTION_DIR)/$(1)/paths_flow.tsv

extraction_inputs_$(1) = $$(EXTRACTION_STAGES_$(1))/6_final.v checks/extraction_compare.tcl checks/load_design.tcl \
  constraints/$(1)_func.sdc

$$(EXTRACTION_DIR)/$(1)/paths_flow_first.tsv: $$(extraction_inputs_$(1)) $$(call extraction_spef_flow,$(1))
	mkdir -p $$(@D)
	$$(call extraction_views,$(1))
	$$(call extraction_command,$(1),flow,,$$@)

$$(EXTRACTION_DIR)/$(1)/paths_signoff.tsv: $$(EXTRACTION_DIR)/$(1)/paths_flow_first.tsv $$(extraction_inputs_$(1)) \
  $$(call extraction_spef_signoff,$(1))
	$$(call extraction_worst_paths,$$<) > $$(@D)/endpoints_flow.txt
	$$(call extraction_command,$(1),signoff,$$(@D)/endpoints_flow.txt,$$@)

$$(EXTRACTION_DIR)/$(1)/paths_flow.tsv: $$(EXTRACTION_DIR)/$(1)/paths_flow_first.tsv $$(EXTRACTION_DIR)/$(1)/paths_signoff.tsv
	$$(call extraction_worst,$$(word 2,$$^)) > $$(@D)/endpoints_signoff.txt
	if $$(call extraction_has_all,$$(@D)/endpoints_signoff.txt,$$<); then cp $$< $$@; else \
	  $$(call extraction_command,$(1),flow,$$(@D)/endpoints_signoff.txt,$$@); fi
endef

$(eval $(call extraction_sessions,svr_lane))
$(eval $(call extraction_sessions,svr))
