# HAND-OFF CONSTRAINTS
# The SDC of each level and mode in the hand-off views is plain SDC, with no file to source. The router reads the
# sign-off SDC on the routed layout at SS, TT and FF, where each port budget finds the register nearest the mean
# clock arrival, and writes the constraints back with that register's clock pin as the budget's reference pin
# (flow/views/handoff_sdc.tcl). Included by the Makefile after tools/views.mk, whose copy of the SDC these rules
# replace.
HANDOFF_CORNERS := SS TT FF
HANDOFF_MODES := func shift
HANDOFF_DIR ?= $(abspath $(BUILD_DIR)/handoff)
HANDOFF_PYTHON ?= $(or $(PYTHON_EXE),$(PYTHON))

# The top reads each lane by its abstract, the view that the lane hands off.
handoff_lane_lib = $(dir $(SVR_LANE_LIB))svr_lane_$(1).lib
handoff_lefs_svr_lane = $(CELL_LEFS)
handoff_lefs_svr = $(CELL_LEFS) $(SRAM_LEF) $(SVR_LANE_LEF)
handoff_libs_svr_lane = $(call abstract_libs,$(1))
handoff_libs_svr = $(call abstract_libs,$(1)) $(call handoff_lane_lib,$(1)) $(SRAM_LIB)
handoff_inputs_svr_lane =
handoff_inputs_svr = $(SVR_LANE_LEF) $(foreach corner,$(HANDOFF_CORNERS),$(call handoff_lane_lib,$(corner)))

# handoff_corner_libs: $(1) level, $(2) variable prefix. One variable of libraries for each corner.
handoff_corner_libs = $(foreach corner,$(HANDOFF_CORNERS),$(2)_$(corner)="$(call handoff_libs_$(1),$(corner))")

# handoff_sdc: $(1) level, $(2) mode
define handoff_sdc
$$(VIEWS_DIR)/$(1)/$(1)_$(2).sdc: $$($(1)_STAGES)/6_final.def $$($(1)_STAGES)/6_final.spef constraints/$(1)_$(2).sdc \
  flow/views/handoff_sdc.tcl $$(handoff_inputs_$(1))
	mkdir -p $$(@D) $$(HANDOFF_DIR)/logs
	HANDOFF_LEFS="$$(handoff_lefs_$(1))" HANDOFF_CORNERS="$$(HANDOFF_CORNERS)" \
	$$(call handoff_corner_libs,$(1),HANDOFF_LIBS) \
	HANDOFF_DEF=$$< HANDOFF_SPEF=$$($(1)_STAGES)/6_final.spef HANDOFF_SDC=constraints/$(1)_$(2).sdc \
	HANDOFF_SOURCE=constraints/$(1)_$(2).sdc HANDOFF_OUT=$$@ \
	  $$(ROUTER) -exit -threads $$(THREADS) flow/views/handoff_sdc.tcl > $$(HANDOFF_DIR)/logs/$(1)_$(2)_sdc.log 2>&1 \
	  || { tail -20 $$(HANDOFF_DIR)/logs/$(1)_$(2)_sdc.log; exit 1; }
endef

$(foreach level,svr_lane svr,$(foreach mode,$(HANDOFF_MODES),$(eval $(call handoff_sdc,$(level),$(mode)))))

# HAND-OFF TIMING
# Each level is timed from its hand-off views alone: the netlist, the SPEF, the kit's cells, for the top the lane's
# abstract and the tap bank's typical view, and the hand-off SDC of each mode, one session a mode with SS, TT and
# FF. The same layout is timed in the same way with the sign-off SDC, which sources the sign-off command's arrival
# procedures, and each port group's worst setup at SS and hold at SS, TT and FF must agree within
# HANDOFF_TOLERANCE ps.
# Sign-off times each corner in a session of its own, where the SDC picks the register nearest that corner's
# mean, which may be another register than the one that the hand-off names for all corners. Sessions of one corner
# give those figures too, and the table shows how far they lie from the hand-off's, with no limit. The worst slack of
# each level is set beside the sign-off run's report in the same way.
HANDOFF_TOLERANCE ?= 2
HANDOFF_SETUP_CORNERS := SS
HANDOFF_REPORT_svr_lane ?= $(svr_lane_ROOT)/signoff/report.json
HANDOFF_REPORT_svr ?= $(svr_ROOT)/signoff/report.json

handoff_view_lefs_svr_lane = $(CELL_LEFS)
handoff_view_lefs_svr = $(CELL_LEFS) $(SRAM_LEF) $(VIEWS_DIR)/svr_lane/svr_lane.lef
handoff_view_libs_svr_lane = $(call abstract_libs,$(1))
handoff_view_libs_svr = $(call abstract_libs,$(1)) $(VIEWS_DIR)/svr_lane/svr_lane_$(1).lib $(SRAM_LIB)
handoff_views_svr_lane = $(VIEWS_DIR)/svr_lane/svr_lane.v $(VIEWS_DIR)/svr_lane/svr_lane.spef
handoff_views_svr = $(VIEWS_DIR)/svr/svr.v $(VIEWS_DIR)/svr/svr.spef $(VIEWS_DIR)/svr_lane/svr_lane.lef \
  $(foreach corner,$(HANDOFF_CORNERS),$(VIEWS_DIR)/svr_lane/svr_lane_$(corner).lib)

# Port groups as the SDC of each level arranges its ports: NAME:PATTERN,PATTERN
handoff_groups_svr_lane := samples:sc_data* enables:core_clk_en,half_clk_en resets:core_rst_n,half_rst_n \
  half_inputs:tap_load_*,tap_snap_req,lreg_valid,lreg_write,lreg_addr*,lreg_wdata* \
  half_outputs:tap_snap_valid,tap_snap_index*,tap_snap_data*,lreg_ack,lreg_rdata* decisions:dec_* \
  scan:scan_en,scan_in,scan_out
handoff_axi_writes := s_axi_awaddr*,s_axi_awprot*,s_axi_awvalid,s_axi_wdata*,s_axi_wstrb*,s_axi_wvalid,s_axi_bready
handoff_axi_reads := s_axi_araddr*,s_axi_arprot*,s_axi_arvalid,s_axi_rready
handoff_axi_answers := s_axi_awready,s_axi_wready,s_axi_bresp*,s_axi_bvalid
handoff_axi_data := s_axi_arready,s_axi_rdata*,s_axi_rresp*,s_axi_rvalid
handoff_groups_svr := converter:adc_s1_data*,adc_s2_data*,adc_s3_data* fec:fec_data*,fec_valid* \
  axi_inputs:$(handoff_axi_writes),$(handoff_axi_reads) axi_outputs:$(handoff_axi_answers),$(handoff_axi_data) \
  forwarded_clocks:fec_clk,axi_clk scan_in:scan_in* scan_out:scan_out* resets:core_rst_n,half_rst_n

# handoff_session: $(1) level, $(2) mode, $(3) handoff or signoff, $(4) SDC, $(5) corners
define handoff_session
	mkdir -p $(@D)
	TIMING_TOP=$(1) TIMING_MODE=$(2) TIMING_KIND=$(3) TIMING_SDC=$(4) TIMING_CORNERS="$(5)" \
	TIMING_SETUP_CORNERS="$(HANDOFF_SETUP_CORNERS)" TIMING_LEFS="$(handoff_view_lefs_$(1))" \
	$(foreach corner,$(5),TIMING_LIBS_$(corner)="$(call handoff_view_libs_$(1),$(corner))") \
	TIMING_NETLIST=$(VIEWS_DIR)/$(1)/$(1).v TIMING_SPEF=$(VIEWS_DIR)/$(1)/$(1).spef \
	TIMING_GROUPS="$(handoff_groups_$(1))" TIMING_RESULTS=$@.tmp \
	  $(ROUTER) -exit -threads $(THREADS) checks/handoff_timing.tcl > $(basename $@).log 2>&1 \
	  || { tail -20 $(basename $@).log; exit 1; }
	! grep -E "WARNING STA-[0-9]+\].* not found" $(basename $@).log
	mv $@.tmp $@
endef

# handoff_timer: $(1) level, $(2) mode
define handoff_timer
$$(HANDOFF_DIR)/$(1)/$(2)_handoff.txt: $$(handoff_views_$(1)) $$(VIEWS_DIR)/$(1)/$(1)_$(2).sdc checks/handoff_timing.tcl
	$$(call handoff_session,$(1),$(2),handoff,$$(VIEWS_DIR)/$(1)/$(1)_$(2).sdc,$$(HANDOFF_CORNERS))

$$(HANDOFF_DIR)/$(1)/$(2)_signoff.txt: $$(handoff_views_$(1)) constraints/$(1)_$(2).sdc checks/handoff_timing.tcl
	$$(call handoff_session,$(1),$(2),signoff,constraints/$(1)_$(2).sdc,$$(HANDOFF_CORNERS))

$$(HANDOFF_DIR)/$(1)/$(2)_signoff_%.txt: $$(handoff_views_$(1)) constraints/$(1)_$(2).sdc checks/handoff_timing.tcl
	$$(call handoff_session,$(1),$(2),signoff_corner,constraints/$(1)_$(2).sdc,$$*)
endef

$(foreach level,svr_lane svr,$(foreach mode,$(HANDOFF_MODES),$(eval $(call handoff_timer,$(level),$(mode)))))

handoff_results = $(foreach mode,$(HANDOFF_MODES),$(HANDOFF_DIR)/$(1)/$(mode)_handoff.txt \
  $(HANDOFF_DIR)/$(1)/$(mode)_signoff.txt \
  $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/$(1)/$(mode)_signoff_$(corner).txt))

# A sign-off report that is named and missing fails the comparison. HANDOFF_REPORT_svr= leaves the top's out.
handoff_compare = $(HANDOFF_PYTHON) checks/handoff_compare.py --tolerance $(HANDOFF_TOLERANCE)

.PHONY: handoff-timing handoff-compare-selftest
handoff-timing: $(call handoff_results,svr_lane) $(call handoff_results,svr)
	$(handoff_compare) --table $(HANDOFF_DIR)/handoff_timing.rst \
	  $(foreach level,svr_lane svr,$(if $(HANDOFF_REPORT_$(level)),--report $(level)=$(HANDOFF_REPORT_$(level)))) \
	  $(call handoff_results,svr_lane) $(call handoff_results,svr)

# The bad case differs by more than the tolerance in one group, lacks a group on the hand-off side and a corner on
# the sign-off side, and has a line that is no report line: the comparison must fail on each.
handoff-compare-selftest:
	mkdir -p $(HANDOFF_DIR)/selftest
	! $(handoff_compare) --table $(HANDOFF_DIR)/selftest/handoff_timing.rst tests/cases/handoff_bad/*.txt \
	  > $(HANDOFF_DIR)/selftest/judge.txt
	cat $(HANDOFF_DIR)/selftest/judge.txt
	grep -q '^FAIL svr_lane func group samples hold_FF: ' $(HANDOFF_DIR)/selftest/judge.txt
	grep -q '^FAIL svr_lane func group decisions: missing in handoff' $(HANDOFF_DIR)/selftest/judge.txt
	grep -q '^FAIL svr_lane func group enables hold_TT: missing in signoff' $(HANDOFF_DIR)/selftest/judge.txt
	grep -q '^FAIL .*shift_signoff_TT.txt:[0-9]*: unparsed line' $(HANDOFF_DIR)/selftest/judge.txt
	grep -q '^PASS svr_lane func group scan' $(HANDOFF_DIR)/selftest/judge.txt
