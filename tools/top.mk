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
# The router repairs hold on the filled, routed database of a level in both modes at SS, TT and FF (tools/eco.tcl),
# between the flow's fill and final-report stages, so the final views and the GDS are written from the repaired
# database. The fill's own database is kept as 6_1_fill.pre_eco.odb, and the ECO runs again from it when the script,
# the constraints or the margin change. The stamp holds the checksum of those inputs and of the repaired database.
# level_eco: $(1) the level, $(2) its LEFs, $(3) the name of a function of the corner that gives its Liberty files,
# $(4) and $(5) the signal and clock routing layers, $(6) the hold margin and $(7) the setup margin in ps.
eco_fillers = $(foreach f,$(FLAVOURS),FILLERxp5_ASAP7_75t_$(f) FILLER_ASAP7_75t_$(f) \
  $(foreach d,1 2 4 6 10,DECAPx$(d)_ASAP7_75t_$(f)))
define level_eco
$(1)_ECO := $(1)-eco
$(1)_ECO_STAMP = $$($(1)_RESULTS)/6_1_fill.eco
$(1)_ECO_INPUTS := tools/eco.tcl constraints/$(1)_func.sdc constraints/$(1)_shift.sdc
.PHONY: $(1)-eco
$(1)-eco:
	@inputs=$$$$( (cat $$($(1)_ECO_INPUTS); echo $(6) $(7)) | md5sum | cut -c1-32); \
	current=$$$$(md5sum < $$($(1)_RESULTS)/6_1_fill.odb | cut -c1-32); \
	if [ -f $$($(1)_ECO_STAMP) ] && [ "$$$$(cat $$($(1)_ECO_STAMP))" = "$$$$inputs $$$$current" ]; then \
	  echo "eco: up to date"; exit 0; fi; \
	if [ ! -f $$($(1)_ECO_STAMP) ] || [ "$$$$(cut -d' ' -f2 $$($(1)_ECO_STAMP))" != "$$$$current" ]; then \
	  cp $$($(1)_RESULTS)/6_1_fill.odb $$($(1)_RESULTS)/6_1_fill.pre_eco.odb; fi; \
	echo "eco: hold repair on the routed $(1)"; \
	ECO_DESIGN=$(1) ECO_LEFS="$(2)" ECO_LIBS_SS="$$(call $(3),SS)" \
	ECO_LIBS_TT="$$(call $(3),TT)" ECO_LIBS_FF="$$(call $(3),FF)" ECO_SDC_DIR=constraints \
	ECO_DB=$$($(1)_RESULTS)/6_1_fill.pre_eco.odb ECO_OUT=$$($(1)_RESULTS)/6_1_fill.odb ECO_HOLD_MARGIN=$(6) ECO_SETUP_MARGIN=$(7) \
	ECO_SIGNAL_LAYERS=$(4) ECO_CLOCK_LAYERS=$(5) PLATFORM_DIR=$$(PLATFORM_DIR) \
	ECO_RCX_RULES=$$(PLATFORM_DIR)/rcx_patterns.rules ECO_FILL_CELLS="$$(eco_fillers)" \
	  $$(ROUTER) -exit -threads $$(THREADS) tools/eco.tcl > $$($(1)_ROOT)/eco.log 2>&1 \
	  || { tail -20 $$($(1)_ROOT)/eco.log; exit 1; }; \
	mkdir -p $$($(1)_STAGES); grep -E '^eco |RCX-091[01]|RSZ-00(32|46)' $$($(1)_ROOT)/eco.log | tee $$($(1)_STAGES)/eco.txt; \
	echo "$$$$inputs $$$$(md5sum < $$($(1)_RESULTS)/6_1_fill.odb | cut -c1-32)" > $$($(1)_ECO_STAMP)
endef

# Sign-off read hold at the AXI inputs in shift mode up to 9 ps worse than the router's extraction did after an
# ECO with 8 ps in hand, so the top's ECO keeps 15 ps. 18 ps took 5,584 hold buffers in its first round on one
# layout, whose detailed routing then did not converge (run T-A2).
ECO_HOLD_MARGIN ?= 15
# Setup is repaired with 27 ps in hand. Sign-off read 5 to 12 ps more slack than the ECO (runs H-1, T-A1, C-8,
# F-2), but flat timing of the top with the lanes' netlists read what the ECO read (run F-2: +22.4 ps against the
# ECO's +22.41 on the same path, sign-off +27.9), and the flat check wants 25 ps; 2 ps are kept for the flat
# check's own reading.
ECO_SETUP_MARGIN ?= 27
eco_libs_svr = $(call abstract_libs,$(1)) $(LANE_ABSTRACT)/svr_lane_$(1).lib $(SRAM_LIB)
$(eval $(call level_eco,svr,$(CELL_LEFS) $(SRAM_LEF) $(SVR_LANE_LEF),eco_libs_svr,M2-M7,M5-M7,$(ECO_HOLD_MARGIN),$(ECO_SETUP_MARGIN)))

# The lane's flow repairs hold to 10 ps at FF on its own estimate, and sign-off read the input ports' hold up to
# 5 ps worse (run C-8: +5.8 ps functional and +5.1 ps shift at FF, below release 1.2's +8.3 and +8.0). The ECO's
# timing on the routed wires read the same 5.5 ps before repair. With 15 ps kept, as at the top, sign-off read
# +15.4 ps in both modes at FF for 671 hold buffers and 0.024 mW (run L-H1); 12 ps took 393 buffers, and 15 leaves
# the 4 to 6 ps by which flat timing reads hold inside a lane worse than the lane alone.
LANE_ECO_HOLD_MARGIN ?= 15
LANE_ECO_SETUP_MARGIN ?= 10
$(eval $(call level_eco,svr_lane,$(CELL_LEFS),abstract_libs,M2-M6,M2-M6,$(LANE_ECO_HOLD_MARGIN),$(LANE_ECO_SETUP_MARGIN)))
