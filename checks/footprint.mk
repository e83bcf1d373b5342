# FOOTPRINT
# The outline and the pins of both levels, and the lane's LEF abstract, against the references in checks/reference/
# (checks/footprint.py), the references' writer and the check's test on bad layouts. Included after tools/flow.mk,
# which gives BUILD_DIR and PYTHON, and reads the layouts' paths from tools/flow.mk and tools/top.mk when it runs.
FOOTPRINT_DIR ?= $(BUILD_DIR)/footprint
FOOTPRINT_REFERENCES ?= checks/reference
FOOTPRINT_CASES := tests/cases/footprint_bad
footprint_comma := ,

# Layouts of the current build. Each can be set on make's command line.
FOOTPRINT_LANE_DEF ?= $(svr_lane_STAGES)/6_final.def
FOOTPRINT_LANE_LEF ?= $(SVR_LANE_LEF)
FOOTPRINT_TOP_DEF ?= $(svr_STAGES)/6_final.def

.PHONY: footprint footprint-reference footprint-selftest

# Both levels are checked even when the lane fails, so that one run shows every difference.
footprint_check = $(PYTHON) checks/footprint.py --level $(1) --def $(2) $(if $(3),--lef $(3)) \
  --reference $(FOOTPRINT_REFERENCES)/$(1)_footprint.txt > $(FOOTPRINT_DIR)/$(1).txt

footprint:
	mkdir -p $(FOOTPRINT_DIR)
	@status=0; \
	$(call footprint_check,svr_lane,$(FOOTPRINT_LANE_DEF),$(FOOTPRINT_LANE_LEF)) || status=1; \
	cat $(FOOTPRINT_DIR)/svr_lane.txt; \
	$(call footprint_check,svr,$(FOOTPRINT_TOP_DEF)) || status=1; \
	cat $(FOOTPRINT_DIR)/svr.txt; \
	exit $$status

# REFERENCES
# Written only on request, from the layouts of the release that the current one must match, for example
# make footprint-reference FOOTPRINT_REF_RELEASE=1.2 FOOTPRINT_REF_RUN=C-7 FOOTPRINT_REF_LANE_DEF=... \
#   FOOTPRINT_REF_LANE_LEF=... FOOTPRINT_REF_TOP_DEF=...
footprint_reference = $(PYTHON) checks/footprint.py --write-reference --release $(FOOTPRINT_REF_RELEASE) \
  --run $(FOOTPRINT_REF_RUN) --level $(1) --def $(2) $(if $(3),--lef $(3)) \
  --reference $(FOOTPRINT_REFERENCES)/$(1)_footprint.txt

footprint_ref_vars := FOOTPRINT_REF_RELEASE FOOTPRINT_REF_RUN FOOTPRINT_REF_LANE_DEF FOOTPRINT_REF_LANE_LEF \
  FOOTPRINT_REF_TOP_DEF

footprint-reference:
	$(foreach name,$(footprint_ref_vars),$(if $($(name)),,$(error footprint-reference needs $(name))))
	$(call footprint_reference,svr_lane,$(FOOTPRINT_REF_LANE_DEF),$(FOOTPRINT_REF_LANE_LEF))
	$(call footprint_reference,svr,$(FOOTPRINT_REF_TOP_DEF))

# SELF-TEST
# footprint_case: $(1) name of the run, $(2) DEF and $(3) LEF of tests/cases/footprint_bad/, checked against the
# hand-written reference there.
footprint_case = $(PYTHON) checks/footprint.py --level svr_lane --def $(FOOTPRINT_CASES)/$(2) \
  $(if $(3),--lef $(FOOTPRINT_CASES)/$(3)) --reference $(FOOTPRINT_CASES)/reference.txt \
  > $(FOOTPRINT_DIR)/selftest/$(1).txt
footprint_fails = test "$$(grep -c '^FAIL' $(FOOTPRINT_DIR)/selftest/$(1).txt)" = $(2)
footprint_fail_line = grep -qxF '$(2)' $(FOOTPRINT_DIR)/selftest/$(1).txt

# The writer must give the hand-written reference, the equal layout must pass, and each bad one fail for its
# reason alone.
footprint-selftest:
	rm -rf $(FOOTPRINT_DIR)/selftest && mkdir -p $(FOOTPRINT_DIR)/selftest
	$(PYTHON) checks/footprint.py --write-reference --release test --run none --level svr_lane \
	  --def $(FOOTPRINT_CASES)/lane.def --lef $(FOOTPRINT_CASES)/lane.lef \
	  --reference $(FOOTPRINT_DIR)/selftest/written.txt
	grep -v '^#' $(FOOTPRINT_DIR)/selftest/written.txt > $(FOOTPRINT_DIR)/selftest/written_records.txt
	grep -v '^#' $(FOOTPRINT_CASES)/reference.txt | cmp - $(FOOTPRINT_DIR)/selftest/written_records.txt
	$(call footprint_case,equal,lane.def,lane.lef)
	grep -q '^footprint of svr_lane: PASS (5 pins, 5 LEF pins, units 1000' $(FOOTPRINT_DIR)/selftest/equal.txt
	$(call footprint_fails,equal,0)
	! $(call footprint_case,pin_moved,pin_moved.def,lane.lef)
	$(call footprint_fail_line,pin_moved,FAIL svr_lane: pin dec_valid moved from (4278$(footprint_comma) 1044) to (4278$(footprint_comma) 1045))
	$(call footprint_fails,pin_moved,1)
	! $(call footprint_case,pin_missing,pin_missing.def,lane.lef)
	$(call footprint_fail_line,pin_missing,FAIL svr_lane: pin sample_data[0] missing)
	$(call footprint_fails,pin_missing,1)
	! $(call footprint_case,pins_changed,pins_changed.def,lane.lef)
	$(call footprint_fail_line,pins_changed,FAIL svr_lane: pin spare_in added)
	$(call footprint_fail_line,pins_changed,FAIL svr_lane: pin clk_core direction changed: OUTPUT$(footprint_comma) reference INPUT)
	$(call footprint_fail_line,pins_changed,FAIL svr_lane: pin sample_data[0] on other layer: M5$(footprint_comma) reference M4)
	$(call footprint_fails,pins_changed,3)
	! $(call footprint_case,outline,outline.def,lane.lef)
	grep -q '^FAIL svr_lane: outline differs: DIEAREA (0, 0) (4374, 2160)' $(FOOTPRINT_DIR)/selftest/outline.txt
	$(call footprint_fails,outline,1)
	! $(call footprint_case,units,units.def,lane.lef)
	grep -q '^FAIL svr_lane: DEF units 2000 per micron, reference 1000' $(FOOTPRINT_DIR)/selftest/units.txt
	! $(call footprint_case,lef_size,lane.def,size.lef)
	$(call footprint_fail_line,lef_size,FAIL svr_lane: LEF size differs: 4374 2160$(footprint_comma) reference 4320 2160)
	$(call footprint_fails,lef_size,1)
	! $(call footprint_case,lef_pin_shape,lane.def,pin_shape.lef)
	grep -q '^FAIL svr_lane: LEF pin dec_valid other shape: ' $(FOOTPRINT_DIR)/selftest/lef_pin_shape.txt
	$(call footprint_fails,lef_pin_shape,1)
	! $(call footprint_case,unparsed,unparsed.def,lane.lef)
	grep -q '^FAIL svr_lane: .*unparsed.def:22: unparsed pin line' $(FOOTPRINT_DIR)/selftest/unparsed.txt
	! $(call footprint_case,lef_unparsed,lane.def,unparsed.lef)
	grep -q '^FAIL svr_lane: .*unparsed.lef:32: unparsed LEF line' $(FOOTPRINT_DIR)/selftest/lef_unparsed.txt
	! $(call footprint_case,no_diearea,no_diearea.def,lane.lef)
	grep -q '^FAIL svr_lane: .*no_diearea.def: no DIEAREA$$' $(FOOTPRINT_DIR)/selftest/no_diearea.txt
	! $(call footprint_case,no_pins,no_pins.def,lane.lef)
	grep -q '^FAIL svr_lane: .*no_pins.def: no PINS section$$' $(FOOTPRINT_DIR)/selftest/no_pins.txt
	! $(call footprint_case,absent,absent.def,lane.lef)
	grep -q '^FAIL svr_lane: .*absent.def: missing$$' $(FOOTPRINT_DIR)/selftest/absent.txt
	! $(call footprint_case,no_lef,lane.def,)
	grep -q '^FAIL svr_lane: .*no --lef was given$$' $(FOOTPRINT_DIR)/selftest/no_lef.txt
	@echo "footprint self-test: the written reference equals the hand-written one, the equal layout passes and every bad one fails as it should"
