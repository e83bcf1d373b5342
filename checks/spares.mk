# SPARE CELLS
# The spare table check: which spare cells a change used and which are left (checks/spare_table.py), and its test
# on bad lists. Included after tools/flow.mk, which gives BUILD_DIR, CELL_LEFS and PYTHON.
SPARES_DIR ?= $(BUILD_DIR)/spares

.PHONY: spare-table-selftest

# spare_table_case: $(1) list of tests/cases/spare_table_bad/. Writes the table and the run's output.
spare_table_case = $(PYTHON) checks/spare_table.py --level svr_lane --spares tests/cases/spare_table_bad/$(1).csv \
  --def tests/cases/floorplan_spares/lane_untied_input.def --lef $(CELL_LEFS) \
  --rst $(SPARES_DIR)/selftest/$(1).rst > $(SPARES_DIR)/selftest/$(1).txt

# The good list must pass, and each bad one fail on the rows named.
spare-table-selftest:
	rm -rf $(SPARES_DIR)/selftest && mkdir -p $(SPARES_DIR)/selftest
	$(call spare_table_case,used)
	grep -qx 'spare table of svr_lane: PASS' $(SPARES_DIR)/selftest/used.txt
	grep -q '^all  *48  *1  *47$$' $(SPARES_DIR)/selftest/used.txt
	! $(call spare_table_case,tied_and_absent)
	grep '^FAIL' $(SPARES_DIR)/selftest/tied_and_absent.txt
	grep -qx 'FAIL svr_lane: spare_001_nand2 has every input still on spare_001_low' \
	  $(SPARES_DIR)/selftest/tied_and_absent.txt
	grep -q '^FAIL svr_lane: spare_009_inv is not in ' $(SPARES_DIR)/selftest/tied_and_absent.txt
	test "$$(grep -c '^FAIL' $(SPARES_DIR)/selftest/tied_and_absent.txt)" = 2
	! $(call spare_table_case,unlisted)
	grep '^FAIL' $(SPARES_DIR)/selftest/unlisted.txt
	grep -q '^FAIL svr_lane: spare_002_aoi22 is in use in the layout but not in ' $(SPARES_DIR)/selftest/unlisted.txt
	@echo "spare table self-test: the good list passes and both bad lists fail as they should"
