# TOP LEVEL
# The top is synthesized and placed with every lane as a macro, by the abstract written from the routed lane,
# and every tap bank as the kit's macro. Included by the Makefile after tools/flow.mk.
LANE_DEF ?= $(svr_lane_STAGES)/6_final.def
LANE_SPEF ?= $(LANE_DEF:.def=.spef)
LANE_ABSTRACT_TCL ?= flow/svr/lane_abstract.tcl
export SVR_LANE_GDS ?= $(abspath $(LANE_DEF:.def=.gds))
LANE_ABSTRACT := $(abspath $(BUILD_DIR)/svr/lane_abstract)
export SVR_LANE_LEF ?= $(LANE_ABSTRACT)/svr_lane.lef
export SVR_LANE_LIB ?= $(LANE_ABSTRACT)/svr_lane_SS.lib
SRAM_LEF := $(PLATFORM_DIR)/lef/fakeregfile_64x64.lef
SRAM_LIB := $(LIB_DIR)/fakeregfile_64x64.lib

# Synthesis reads the lane as its Liberty cell, so the lane's own sources stay out of the top's file list.
lane_only_files := $(filter-out rtl/svr_pkg.sv rtl/clock_gate.sv rtl/reset_sync.sv,$(call design_files,svr_lane))
svr_FILES := $(filter-out $(lane_only_files),$(call design_files,svr))

$(eval $(call level_flow,svr))

# Macros' views come last, since the first library sets the units.
$(svr_NETLIST): private slow_libs += $(SVR_LANE_LIB) $(SRAM_LIB)
$(svr_NETLIST): $(SVR_LANE_LIB)
$(svr_ROOT)/floorplan.mk: private CELL_LEFS += $(SVR_LANE_LEF) $(SRAM_LEF)
$(svr_ROOT)/floorplan.mk: $(SVR_LANE_LEF)

# LANE ABSTRACT
# The LEF and one Liberty view for each corner, each corner in a session of its own so that no view takes another
# corner's delays. The views are timed without the ports' driving cell, which would count into every arc.
abstract_libs = $(foreach f,$(FLAVOURS),$(foreach g,AO INVBUF OA SIMPLE SEQ,\
  $(wildcard $(LIB_DIR)/asap7sc7p5t_$(g)_$(f)VT_$(1)_nldm_2*.lib*)))

$(LANE_ABSTRACT)/svr_lane.sdc: constraints/svr_lane_func.sdc
	mkdir -p $(@D)
	grep -v set_driving_cell $< > $@

$(LANE_ABSTRACT)/svr_lane_%.lib: $(LANE_DEF) $(LANE_SPEF) $(LANE_ABSTRACT)/svr_lane.sdc $(LANE_ABSTRACT_TCL)
	ABSTRACT_DEF=$< ABSTRACT_SPEF=$(LANE_SPEF) ABSTRACT_SDC=$(LANE_ABSTRACT)/svr_lane.sdc ABSTRACT_LEFS="$(CELL_LEFS)" \
	ABSTRACT_LIBS="$(call abstract_libs,$*)" ABSTRACT_CORNER=$* ABSTRACT_DIR=$(LANE_ABSTRACT) \
	ABSTRACT_RC=$(PLATFORM_DIR)/setRC.tcl $(ROUTER) -exit -threads $(THREADS) $(LANE_ABSTRACT_TCL) > $(LANE_ABSTRACT)/abstract_$*.log 2>&1 \
	  || { tail -20 $(LANE_ABSTRACT)/abstract_$*.log; exit 1; }

$(LANE_ABSTRACT)/svr_lane.lef: $(LANE_ABSTRACT)/svr_lane_SS.lib

.PHONY: svr-abstract
svr-abstract: $(foreach corner,SS TT FF,$(LANE_ABSTRACT)/svr_lane_$(corner).lib)

# Sign-off reads the lane's view at every corner, and the flow reads the slow and fast ones from the tree on.
svr-early svr-place svr-cts svr-grt svr-route: svr-abstract

# The top's sign-off reads the lane's GDS and passing run from the same build.
svr_SIGNOFF_VARS = -D lane_build=$(BUILD_DIR) -D lane_report=$(svr_lane_ROOT)/signoff/report.json

# PICTURE
# A small picture of the placed top for the documents, drawn by the open viewer and shrunk by half.
.PHONY: svr-figure
svr-figure: $(svr_STAGES)/3_5_place_dp.def
	mkdir -p doc/figures
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$< PICTURE_LEFS="$(CELL_LEFS) $(SRAM_LEF) $(SVR_LANE_LEF)" \
	  PICTURE_OUT=$(svr_ROOT)/placed_full.png $(VIEWER) -exit -no_init flow/svr/picture.tcl > $(svr_ROOT)/figure.log 2>&1
	$(PYTHON_EXE) flow/svr/shrink_png.py $(svr_ROOT)/placed_full.png doc/figures/svr_placed.png 2

.PHONY: svr-figure-routed
svr-figure-routed: $(svr_STAGES)/6_final.def
	mkdir -p doc/figures
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$< PICTURE_LEFS="$(CELL_LEFS) $(SRAM_LEF) $(SVR_LANE_LEF)" \
	  PICTURE_OUT=$(svr_ROOT)/routed_full.png $(VIEWER) -exit -no_init flow/svr/picture.tcl > $(svr_ROOT)/figure_routed.log 2>&1
	$(PYTHON_EXE) flow/svr/shrink_png.py $(svr_ROOT)/routed_full.png doc/figures/svr_routed.png 2


# PLACED TIMING
# Setup by clock at the slow corner on the placed database, with the flow's constraints.
svr_REPORT_LIBS = $(call abstract_libs,SS) $(SVR_LANE_LIB) $(SRAM_LIB)

.PHONY: svr-report
svr-report: $(svr_STAGES)/3_5_place_dp.def
	mkdir -p $(svr_ROOT)/reports
	REPORT_LIBS="$(svr_REPORT_LIBS)" REPORT_DB=$(svr_RESULTS)/3_place.odb REPORT_SDC=$(svr_RESULTS)/3_place.sdc \
	REPORT_RC=$(PLATFORM_DIR)/setRC.tcl $(ROUTER) -exit -threads $(THREADS) flow/svr/report_place.tcl \
	  > $(svr_ROOT)/reports/place.txt 2>&1
	grep -A3 '^worst slack\|^tns' $(svr_ROOT)/reports/place.txt

include flow/svr/check.mk

# EARLY SIGN-OFF IN CI
# CI places the lane through global placement only; the top's early run then reads the top's synthesized netlist
# with the lane's views written from that placement.
.PHONY: svr-early-ci
svr-early-ci:
	$(MAKE) --no-print-directory LANE_DEF=$(svr_lane_STAGES)/3_3_place_gp.def LANE_SPEF=$(svr_lane_STAGES)/3_3_place_gp.def \
	  LANE_ABSTRACT_TCL=flow/svr/lane_abstract_placed.tcl svr-abstract svr-synth
	$(SIGNOFF) run signoff/svr.toml -D build=$(BUILD_DIR) --early $(svr_NETLIST) --out $(svr_ROOT)/signoff-early-ci

# ECO
# The router repairs hold on the filled, routed top in both modes at SS, TT and FF (tools/eco.tcl), between the
# flow's fill and final-report stages, so the final views and the GDS are written from the repaired database. The
# fill's own database is kept as 6_1_fill.pre_eco.odb, and the ECO runs again from it when the script or the
# constraints change. The stamp holds the checksum of those inputs and of the repaired database.
svr_ECO := svr-eco
SVR_ECO_STAMP = $(svr_RESULTS)/6_1_fill.eco
SVR_ECO_INPUTS := tools/eco.tcl constraints/svr_func.sdc constraints/svr_shift.sdc
# Sign-off read hold at the AXI inputs in shift mode up to 9 ps worse than the router's extraction did after an
# ECO with 8 ps in hand, so the ECO keeps 15 ps.
ECO_HOLD_MARGIN ?= 15
eco_libs = $(call abstract_libs,$(1)) $(LANE_ABSTRACT)/svr_lane_$(1).lib $(SRAM_LIB)
eco_fillers = $(foreach f,$(FLAVOURS),FILLERxp5_ASAP7_75t_$(f) FILLER_ASAP7_75t_$(f) \
  $(foreach d,1 2 4 6 10,DECAPx$(d)_ASAP7_75t_$(f)))

.PHONY: svr-eco
svr-eco:
	@inputs=$$( (cat $(SVR_ECO_INPUTS); echo $(ECO_HOLD_MARGIN)) | md5sum | cut -c1-32); \
	current=$$(md5sum < $(svr_RESULTS)/6_1_fill.odb | cut -c1-32); \
	if [ -f $(SVR_ECO_STAMP) ] && [ "$$(cat $(SVR_ECO_STAMP))" = "$$inputs $$current" ]; then \
	  echo "eco: up to date"; exit 0; fi; \
	if [ ! -f $(SVR_ECO_STAMP) ] || [ "$$(cut -d' ' -f2 $(SVR_ECO_STAMP))" != "$$current" ]; then \
	  cp $(svr_RESULTS)/6_1_fill.odb $(svr_RESULTS)/6_1_fill.pre_eco.odb; fi; \
	echo "eco: hold repair on the routed top"; \
	ECO_LEFS="$(CELL_LEFS) $(SRAM_LEF) $(SVR_LANE_LEF)" ECO_LIBS_SS="$(call eco_libs,SS)" \
	ECO_LIBS_TT="$(call eco_libs,TT)" ECO_LIBS_FF="$(call eco_libs,FF)" ECO_SDC_DIR=constraints \
	ECO_DB=$(svr_RESULTS)/6_1_fill.pre_eco.odb ECO_OUT=$(svr_RESULTS)/6_1_fill.odb ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN) \
	ECO_SIGNAL_LAYERS=M2-M7 ECO_CLOCK_LAYERS=M5-M7 PLATFORM_DIR=$(PLATFORM_DIR) \
	ECO_RCX_RULES=$(PLATFORM_DIR)/rcx_patterns.rules ECO_FILL_CELLS="$(eco_fillers)" \
	  $(ROUTER) -exit -threads $(THREADS) tools/eco.tcl > $(svr_ROOT)/eco.log 2>&1 \
	  || { tail -20 $(svr_ROOT)/eco.log; exit 1; }; \
	mkdir -p $(svr_STAGES); grep -E '^eco |RCX-091[01]|RSZ-00(32|46)' $(svr_ROOT)/eco.log | tee $(svr_STAGES)/eco.txt; \
	echo "$$inputs $$(md5sum < $(svr_RESULTS)/6_1_fill.odb | cut -c1-32)" > $(SVR_ECO_STAMP)
