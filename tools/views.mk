# HAND-OFF VIEWS
# GDS, LEF, Liberty, netlist, DEF, SPEF and SDC of each level under $(BUILD_DIR)/views/<level>, copied or written
# from the routed databases. Included by the Makefile after tools/top.mk, which gives the lane's abstract.
# Each level's 6_final.def asks for its route target first. To take the views of databases routed elsewhere
# without entering the flow, set the stage folders and name both DEFs with make's -o, for example
# make views svr_lane_STAGES=DIR svr_STAGES=DIR -o DIR/6_final.def -o DIR/6_final.def
VIEWS_DIR = $(abspath $(BUILD_DIR)/views)
VIEWS_LOGS = $(VIEWS_DIR)/logs
VIEWS_CORNERS := SS TT FF
VIEWS_MODES := func shift
VIEWS_PYTHON ?= $(or $(PYTHON_EXE),$(PYTHON))
VIEWS_EMPTY_CELLS := fakeregfile_64x64

views_files = $(foreach suffix,.gds .lef .v .def .spef $(VIEWS_CORNERS:%=_%.lib) $(VIEWS_MODES:%=_%.sdc),\
  $(VIEWS_DIR)/$(1)/$(1)$(suffix))

# The functional model is NAME_SS.lib and the shift model NAME_shift_SS.lib. The lane has no shift model, because
# its functional model times its scan ports on clk_core, which carries scan_clk in shift, and agrees there with
# flat timing of the top (integration notes, section Timing models).
VIEWS_SHIFT_LEVELS := svr
shift_model_files = $(VIEWS_CORNERS:%=$(VIEWS_DIR)/$(1)/$(1)_shift_%.lib)

define views_copy
	mkdir -p $(@D)
	cp $< $@.tmp
	mv $@.tmp $@
endef

# ROUTED DATABASES
# ASAP7's extraction rules hold one model, so the flow's SPEF serves SS, TT and FF alike and carries no corner in
# its name.
define level_views
$$(VIEWS_DIR)/$(1)/$(1).gds: $$($(1)_STAGES)/6_final.gds
	$$(views_copy)

$$(VIEWS_DIR)/$(1)/$(1).v: $$($(1)_STAGES)/6_final.v
	$$(views_copy)

$$(VIEWS_DIR)/$(1)/$(1).def: $$($(1)_STAGES)/6_final.def
	$$(views_copy)

$$(VIEWS_DIR)/$(1)/$(1).spef: $$($(1)_STAGES)/6_final.spef
	$$(views_copy)

endef

$(eval $(call level_views,svr_lane))
$(eval $(call level_views,svr))

# LANE
# The lane's LEF and Liberty are the abstract that the top was built with.
lane_view_lib = $(dir $(SVR_LANE_LIB))svr_lane_$(1).lib

$(VIEWS_DIR)/svr_lane/svr_lane.lef: $(SVR_LANE_LEF)
	$(views_copy)

$(VIEWS_DIR)/svr_lane/svr_lane_%.lib: $(call lane_view_lib,%)
	$(views_copy)

# TOP ABSTRACT
top_view_lefs = $(CELL_LEFS) $(SRAM_LEF) $(SVR_LANE_LEF)

$(VIEWS_DIR)/svr/svr.lef: $(svr_STAGES)/6_final.def $(SVR_LANE_LEF) flow/views/top_abstract.tcl
	mkdir -p $(@D) $(VIEWS_LOGS)
	VIEWS_LEFS="$(top_view_lefs)" VIEWS_DEF=$< VIEWS_LEF=$@.tmp \
	  $(ROUTER) -exit -threads $(THREADS) flow/views/top_abstract.tcl > $(VIEWS_LOGS)/svr_lef.log 2>&1 \
	  || { tail -20 $(VIEWS_LOGS)/svr_lef.log; exit 1; }
	mv $@.tmp $@

# TOP TIMING
# One session a corner and mode, with the lanes' views of that corner and the tap bank's typical view, from the
# mode's SDC without its driving cell, which would count into every arc of the model. The shift model reads the
# lanes' functional views too, since a lane times its scan ports on its clk_core pin, which scan_clk drives in shift.
$(VIEWS_LOGS)/svr_%_model.sdc: constraints/svr_%.sdc
	mkdir -p $(@D)
	grep -v set_driving_cell $< > $@

# top_model: $(1) is the mode, $(2) the name of the file and library ahead of the corner
define top_model
$$(VIEWS_CORNERS:%=$$(VIEWS_DIR)/svr/$(2)_%.lib): $$(VIEWS_DIR)/svr/$(2)_%.lib: $$(svr_STAGES)/6_final.def \
  $$(svr_STAGES)/6_final.spef $$(VIEWS_LOGS)/svr_$(1)_model.sdc $$(call lane_view_lib,%) $$(SVR_LANE_LEF) \
  flow/views/timing_model.tcl
	mkdir -p $$(@D)
	VIEWS_LEFS="$$(top_view_lefs)" VIEWS_LIBS="$$(call abstract_libs,$$*) $$(call lane_view_lib,$$*) $$(SRAM_LIB)" \
	VIEWS_DEF=$$< VIEWS_SPEF=$$(svr_STAGES)/6_final.spef VIEWS_SDC=$$(VIEWS_LOGS)/svr_$(1)_model.sdc \
	VIEWS_CELL=svr VIEWS_LIBRARY=$(2)_$$* VIEWS_LIB=$$@.tmp \
	  $$(ROUTER) -exit -threads $$(THREADS) flow/views/timing_model.tcl > $$(VIEWS_LOGS)/$(2)_$$*.log 2>&1 \
	  || { tail -20 $$(VIEWS_LOGS)/$(2)_$$*.log; exit 1; }
	mv $$@.tmp $$@
endef

$(eval $(call top_model,func,svr))
$(eval $(call top_model,shift,svr_shift))

# CHECK
# Every view must be there, non-empty and name its level, and the top's GDS must hold the lanes' layout. Every
# model must time the scan ports, on clk_core in the functional models and on scan_clk in the shift models, and
# the faster corner's clock-to-output at scan_out must lie below the slower corner's.
views_check = $(VIEWS_PYTHON) checks/views_check.py --corners $(VIEWS_CORNERS) --modes $(VIEWS_MODES) \
  --empty-cells $(VIEWS_EMPTY_CELLS) --shift-levels $(VIEWS_SHIFT_LEVELS)

.PHONY: views views-check views-check-selftest
views: $(call views_files,svr_lane) $(call views_files,svr) \
  $(foreach level,$(VIEWS_SHIFT_LEVELS),$(call shift_model_files,$(level)))
	$(views_check) --dir $(VIEWS_DIR) --levels svr_lane svr

views-check:
	$(views_check) --dir $(VIEWS_DIR) --levels svr_lane svr

# The bad case has a top whose lanes are empty cells, a lane's LEF in the top's place, a view of the wrong corner,
# a DEF of the wrong design, an empty SPEF, a shift SDC without a clock, a shift model without scan_clk arcs and a
# fast model with the typical clock-to-output: the check must fail on each.
VIEWS_SELFTEST = $(BUILD_DIR)/views-selftest
views-check-selftest:
	rm -rf $(VIEWS_SELFTEST) && mkdir -p $(VIEWS_SELFTEST)
	cp -r tests/cases/views_bad/svr $(VIEWS_SELFTEST)/svr
	$(VIEWS_PYTHON) tests/cases/views_bad/unmerged_gds.py $(VIEWS_SELFTEST)/svr/svr.gds
	! $(views_check) --dir $(VIEWS_SELFTEST) --levels svr > $(VIEWS_SELFTEST)/check.log 2>&1
	cat $(VIEWS_SELFTEST)/check.log
	grep -q '^FAIL svr.gds: cell svr_lane holds no shapes' $(VIEWS_SELFTEST)/check.log
	grep -q '^FAIL svr.lef: MACRO svr_lane, expected svr' $(VIEWS_SELFTEST)/check.log
	grep -q '^FAIL svr_TT.lib: library svr_SS, expected svr_TT' $(VIEWS_SELFTEST)/check.log
	grep -q '^FAIL svr_FF.lib: missing' $(VIEWS_SELFTEST)/check.log
	grep -q '^FAIL svr.def: DESIGN svr_lane, expected svr' $(VIEWS_SELFTEST)/check.log
	grep -q '^FAIL svr.spef: empty' $(VIEWS_SELFTEST)/check.log
	grep -q '^FAIL svr_shift.sdc: no create_clock' $(VIEWS_SELFTEST)/check.log
	grep -q '^FAIL svr_shift_SS.lib: scan_in\[0\] has no setup and hold arcs on scan_clk' $(VIEWS_SELFTEST)/check.log
	grep -q '^FAIL svr_shift_FF.lib: scan_out\[0\] clock to output 583.2 ps, not below 583.2 ps in svr_shift_TT.lib' \
	  $(VIEWS_SELFTEST)/check.log
	grep -q '^PASS svr_shift_TT.lib' $(VIEWS_SELFTEST)/check.log
	grep -q '^PASS svr.v' $(VIEWS_SELFTEST)/check.log
