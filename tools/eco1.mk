# ECO 1: METAL-ONLY CHANGE OF RELEASE 1.2
# Each level's routed DEF of release 1.1 is the start. The router reconnects spare cells as eco/LEVEL_eco1.tcl
# says (flow/eco/metal_eco.tcl) and routes the changed nets alone (flow/eco/route_nets.tcl), their wiring is
# spliced into the edited DEF, and the flow's final-report and GDS steps run on the result as the variant eco1.
# The patched RTL is synthesized as for release 1.1, for the equivalence check of sign-off.
# The checks of the ECO'd layouts run in a make of their own with ECO1_CHECKS set, which sees none of these rules.
ifndef ECO1_CHECKS
ECO1_LEVELS := svr_lane svr
eco1_root = $(BUILD_DIR)/eco1/$(1)
eco1_stages = $(abspath $(BUILD_DIR)/eco1/$(1)/stages)
eco1_results = $($(1)_WORK)/results/asap7/$(1)/eco1
ECO1_LANE_ABSTRACT := $(abspath $(BUILD_DIR)/eco1/svr/lane_abstract)
ECO1_GUIDE_LAYERS_svr_lane := M1 M2 M3
ECO1_GUIDE_LAYERS_svr := M1 M2 M3
eco1_lefs_svr_lane = $(CELL_LEFS)
eco1_lefs_svr = $(CELL_LEFS) $(SRAM_LEF) $(SVR_LANE_LEF)
eco1_view_vars_svr_lane =
eco1_view_vars_svr = SVR_LANE_LEF=$(ECO1_LANE_ABSTRACT)/svr_lane.lef SVR_LANE_LIB=$(ECO1_LANE_ABSTRACT)/svr_lane_SS.lib \
  SVR_LANE_GDS=$(call eco1_stages,svr_lane)/6_final.gds

eco1_orfs = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(CURDIR)/flow/$(1)/config.mk WORK_HOME=$($(1)_WORK) FLOW_VARIANT=eco1 \
  OPENROAD_EXE=$(ROUTER) NUM_CORES=$(THREADS) DONT_USE_CELLS="$(FLOW_DONT_USE)" \
  SYNTH_NETLIST_FILES=$(abspath $($(1)_NETLIST)) FLOORPLAN_MK=$(abspath $($(1)_ROOT)/floorplan.mk) \
  STAGE_DIR=$(call eco1_stages,$(1)) SKIP_REPORT_METRICS=1 $(eco1_view_vars_$(1))

# eco1_level: the ECO stage of one level, $(1)
define eco1_level
$(call eco1_root,$(1))/edited.def: $$($(1)_STAGES)/6_final.def eco/$(1)_eco1.tcl flow/eco/metal_eco.tcl
	mkdir -p $$(@D)
	ECO_LEFS="$$(eco1_lefs_$(1))" ECO_DEF=$$< ECO_CHANGES=eco/$(1)_eco1.tcl ECO_NETS=$$(@D)/nets.txt \
	ECO_SPARES=$$(@D)/spares.csv ECO_OUT_DEF=$$@.tmp \
	  $$(ROUTER) -exit -threads $$(THREADS) flow/eco/metal_eco.tcl > $$(@D)/edit.log 2>&1 \
	  || { tail -20 $$(@D)/edit.log; exit 1; }
	grep '^eco' $$(@D)/edit.log
	mv $$@.tmp $$@

$(call eco1_root,$(1))/routed.def: $(call eco1_root,$(1))/edited.def flow/eco/route_nets.tcl tools/eco1.mk
	ECO_LEFS="$$(eco1_lefs_$(1))" ECO_DEF=$$< ECO_NETS=$$(@D)/nets.txt ECO_GUIDES=$$(@D)/guides.txt \
	ECO_GUIDE_MARGIN=2 ECO_HOLD_MARGIN=3 ECO_GUIDE_LAYERS="$$(ECO1_GUIDE_LAYERS_$(1))" \
	ECO_DRC_REPORT=$$(@D)/route_drc.rpt ECO_ROUTED_DEF=$$@.tmp \
	  $$(ROUTER) -exit -threads $$(THREADS) flow/eco/route_nets.tcl > $$(@D)/route.log 2>&1 \
	  || { tail -20 $$(@D)/route.log; exit 1; }
	grep '^eco route\|Number of violations' $$(@D)/route.log
	mv $$@.tmp $$@

$(call eco1_root,$(1))/final.def: $(call eco1_root,$(1))/routed.def flow/eco/splice_def.py
	$$(PYTHON) flow/eco/splice_def.py --edited $$(@D)/edited.def --routed $$< --nets $$(@D)/nets.txt --out $$@

$(call eco1_results,$(1))/6_1_fill.odb: $(call eco1_root,$(1))/final.def flow/eco/def_to_db.tcl
	mkdir -p $$(@D)
	ECO_LEFS="$$(eco1_lefs_$(1))" ECO_DEF=$$< ECO_OUT_DB=$$@ \
	  $$(ROUTER) -exit -threads $$(THREADS) flow/eco/def_to_db.tcl > $$(call eco1_root,$(1))/to_db.log 2>&1 \
	  || { tail -20 $$(call eco1_root,$(1))/to_db.log; exit 1; }
	cp $$($(1)_RESULTS)/6_1_fill.sdc $$($(1)_RESULTS)/6_final.sdc $$(@D)/

# The final report and the GDS of the variant, and the chains, which the ECO leaves as they were
$(call eco1_stages,$(1))/6_final.gds: $(call eco1_results,$(1))/6_1_fill.odb
	mkdir -p $$(@D)
	rm -f $$(call eco1_results,$(1))/6_final.gds $$(call eco1_results,$(1))/6_1_merged.gds
	$$(call eco1_orfs,$(1)) do-6_report do-gds > $$(call eco1_root,$(1))/finish.log 2>&1 \
	  || { tail -30 $$(call eco1_root,$(1))/finish.log; exit 1; }
	cp $$($(1)_STAGES)/chains.txt $$(@D)/
	cp $$(call eco1_results,$(1))/6_final.gds $$@

.PHONY: $(1)-eco1
$(1)-eco1: $(call eco1_stages,$(1))/6_final.gds
endef

$(foreach level,$(ECO1_LEVELS),$(eval $(call eco1_level,$(level))))

# SYNTHESIS OF THE PATCHED RTL
# The reference of sign-off's equivalence check. The lane is synthesized as for release 1.1; the top reads each
# lane as the ECO'd lane's slow view. A content stamp of the sources and views keeps the netlist while they are unchanged.
eco1_synth_libs_svr_lane = $(slow_libs)
eco1_synth_libs_svr = $(slow_libs) $(ECO1_LANE_ABSTRACT)/svr_lane_SS.lib $(SRAM_LIB)
eco1_lane_only := $(notdir $(lane_only_files))

define eco1_synth
$(call eco1_root,$(1))/synth/$(1).v: FORCE
	mkdir -p $$(@D)
	$$(PYTHON) -c 'import json, sys; skip = sys.argv[3].split() if sys.argv[2] == "svr" else []; \
	  print("\n".join(f for f in json.load(open(sys.argv[1]))["files"] if f.split("/")[-1] not in skip))' \
	  $$(ECO1_SRC)/designs/$(1).json $(1) "$$(eco1_lane_only)" > $$(@D)/files.f
	stamp=$$$$(cat $$(@D)/files.f $$$$(cat $$(@D)/files.f) $$(eco1_synth_libs_$(1)) constraints/$(1)_flow.sdc \
	  tools/synth.tcl | md5sum | cut -c1-32); \
	if [ -f $$@ ] && [ "$$$$(cat $$@.stamp 2>/dev/null)" = "$$$$stamp" ]; then echo "eco1 synthesis of $(1): up to date"; exit 0; fi; \
	rm -rf $$(@D)/stages; \
	SYNTH_TOP=$(1) SYNTH_FILELIST=$$(@D)/files.f SYNTH_PARAMS= SYNTH_SDC=constraints/$(1)_flow.sdc \
	SYNTH_LIBS="$$(eco1_synth_libs_$(1))" SYNTH_LEFS="$$(CELL_LEFS)" SYNTH_RC=$$(PLATFORM_DIR)/setRC.tcl \
	SYNTH_DONT_USE="$$(SYNTH_DONT_USE)" SYNTH_THREADS=$$(THREADS) SYNTH_STAGES=$$(@D)/stages SYNTH_OUT=$$@.tmp \
	  $$(SYNTHESIS) tools/synth.tcl > $$(@D)/synth.log 2>&1 || { tail -30 $$(@D)/synth.log; exit 1; }; \
	mv $$@.tmp $$@; echo $$$$stamp > $$@.stamp
endef

$(foreach level,$(ECO1_LEVELS),$(eval $(call eco1_synth,$(level))))

# LANE VIEWS
# The ECO'd lane's LEF and timing views, written as for release 1.1. A metal-only change must leave the LEF that
# the chip places eight times as it was, so a LEF that differs from release 1.1's fails here.
ECO1_LANE_VIEWS := $(BUILD_DIR)/eco1/svr/lane_views.done
$(ECO1_LANE_VIEWS): $(call eco1_stages,svr_lane)/6_final.gds
	$(MAKE) --no-print-directory LANE_DEF=$(call eco1_stages,svr_lane)/6_final.def LANE_ABSTRACT=$(ECO1_LANE_ABSTRACT) \
	  svr-abstract
	cmp $(LANE_ABSTRACT)/svr_lane.lef $(ECO1_LANE_ABSTRACT)/svr_lane.lef
	@echo "eco1: the lane's LEF equals release 1.1's"
	touch $@

.PHONY: eco1-lane-views
eco1-lane-views: $(ECO1_LANE_VIEWS)

$(call eco1_stages,svr)/6_final.gds: $(ECO1_LANE_VIEWS) $(call eco1_stages,svr_lane)/6_final.gds

# SIGN-OFF OF THE ECO
# The release bars are judged by runs of their own (eco1-release), since the sign-off command compares a release
# run's figures with the record, which a run with --record writes.
ECO1_SIGNOFF_FLAGS ?=
ECO1_SIGNOFF_OUT_svr_lane := $(BUILD_DIR)/eco1/svr_lane/signoff
ECO1_SIGNOFF_OUT_svr := $(BUILD_DIR)/eco1/svr/signoff

.PHONY: eco1-lane-signoff eco1-top-signoff
eco1-lane-signoff: eco1-source svr_lane-eco1 $(call eco1_root,svr_lane)/synth/svr_lane.v
	$(SIGNOFF) run signoff/svr_lane_eco1.toml -D build=$(BUILD_DIR) -j $(SIGNOFF_JOBS) $(ECO1_SIGNOFF_FLAGS) \
	  $(SIGNOFF_RECORD) --out $(ECO1_SIGNOFF_OUT_svr_lane)

eco1-top-signoff: eco1-source svr-eco1 $(call eco1_root,svr)/synth/svr.v
	$(SIGNOFF) run signoff/svr_eco1.toml -D build=$(BUILD_DIR) -D lane_report=$(ECO1_SIGNOFF_OUT_svr_lane)/report.json \
	  -j $(SIGNOFF_JOBS) $(ECO1_SIGNOFF_FLAGS) $(SIGNOFF_RECORD) --out $(ECO1_SIGNOFF_OUT_svr)

# The release runs on the same layouts, each in a folder of its own
.PHONY: eco1-release
eco1-release:
	$(SIGNOFF) run signoff/svr_lane_eco1.toml -D build=$(BUILD_DIR) -j $(SIGNOFF_JOBS) --release \
	  --out $(BUILD_DIR)/eco1/svr_lane/release
	$(SIGNOFF) run signoff/svr_eco1.toml -D build=$(BUILD_DIR) -D lane_report=$(ECO1_SIGNOFF_OUT_svr_lane)/report.json \
	  -j $(SIGNOFF_JOBS) --release --out $(BUILD_DIR)/eco1/svr/release

# PROJECT CHECKS ON THE ECO'D LAYOUTS
# The checks of release 1.1, run again with the stage folders and views of the ECO and results under eco1/. The
# hold-buffer counts come from the flow's logs of release 1.1, since the ECO adds no cell. The -o flags keep make
# from asking the flow for either layout.
ECO1_CHECK_VARS = ECO1_CHECKS=1 svr_lane_STAGES=$(call eco1_stages,svr_lane) svr_STAGES=$(call eco1_stages,svr) \
  SVR_LANE_LEF=$(ECO1_LANE_ABSTRACT)/svr_lane.lef SVR_LANE_LIB=$(ECO1_LANE_ABSTRACT)/svr_lane_SS.lib \
  SVR_LANE_GDS=$(call eco1_stages,svr_lane)/6_final.gds LANE_ABSTRACT=$(ECO1_LANE_ABSTRACT) \
  VIEWS_DIR=$(abspath $(BUILD_DIR)/eco1/views) HANDOFF_DIR=$(abspath $(BUILD_DIR)/eco1/handoff) \
  SCAN_DIR=$(BUILD_DIR)/eco1/scan-shift TARGETS_DIR=$(BUILD_DIR)/eco1/targets \
  HOLD_REPORT_DIR=$(BUILD_DIR)/eco1/hold_report FOURSTATE_DIR=$(BUILD_DIR)/eco1/fourstate \
  TARGETS_LANE_LOGS="$(TARGETS_LANE_LOGS)" TARGETS_TOP_LOGS="$(TARGETS_TOP_LOGS)" \
  HANDOFF_REPORT_svr_lane=$(ECO1_SIGNOFF_OUT_svr_lane)/report.json HANDOFF_REPORT_svr=$(ECO1_SIGNOFF_OUT_svr)/report.json \
  -o $(call eco1_stages,svr_lane)/6_final.def -o $(call eco1_stages,svr)/6_final.def
eco1_checks = $(MAKE) --no-print-directory $(ECO1_CHECK_VARS)

.PHONY: eco1-lane-routed-checks eco1-top-routed-checks eco1-views eco1-handoff-timing
eco1-lane-routed-checks: svr_lane-eco1
	$(eco1_checks) SCAN_STAGE=6_final scan-lane

eco1-top-routed-checks: svr-eco1
	@status=0; \
	for step in "SCAN_STAGE=6_final scan-top" fourstate-netlist targets hold-report; do \
	  $(eco1_checks) $$step || { echo "== eco1 $$step failed"; status=1; }; \
	done; \
	exit $$status

eco1-views: svr-eco1
	$(eco1_checks) views

eco1-handoff-timing: eco1-views
	$(eco1_checks) handoff-timing

# Timing models and the lanes' view against flat timing, the forwarded clocks and the mean arrivals (run M-2)
.PHONY: eco1-models-flat
eco1-models-flat: eco1-views
	$(eco1_checks) MODELS_DIR=$(BUILD_DIR)/eco1/models models-flat models-flat-selftest

endif
