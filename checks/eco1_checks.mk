# CHECKS OF THE ECO OF RELEASE 1.2
# Each level's GDS against release 1.1's, layer by layer, with the layers that the level's ECO sign-off
# configuration freezes held unchanged, and the spare gates that the ECO used and those left. Included after
# tools/flow.mk, which gives BUILD_DIR, PLATFORM_DIR, CELL_LEFS, PYTHON and THREADS.
ECO1_MASKS_DIR ?= $(BUILD_DIR)/eco1/masks
ECO1_SPARES_DIR ?= $(BUILD_DIR)/eco1/spares
ECO1_CHECK_LEVELS := svr_lane svr
GDS_PYTHON ?= $(or $(PYTHON_EXE),$(PYTHON))
GDS_LAYER_PROPERTIES := $(PLATFORM_DIR)/KLayout/asap7.lyp

eco1_frozen_layers = $(shell $(PYTHON) -c 'import sys, tomllib; \
  print(",".join(tomllib.load(open(sys.argv[1], "rb"))["frozen"]["layers"]))' signoff/$(1)_eco1.toml)

.PHONY: eco1-masks eco1-spares gds-layers-selftest spare-table-selftest
.PHONY: $(addprefix eco1-masks-,$(ECO1_CHECK_LEVELS)) $(addprefix eco1-spares-,$(ECO1_CHECK_LEVELS))

# MASK LAYERS
eco1-masks: $(addprefix eco1-masks-,$(ECO1_CHECK_LEVELS))

$(addprefix eco1-masks-,$(ECO1_CHECK_LEVELS)): eco1-masks-%:
	mkdir -p $(ECO1_MASKS_DIR)
	rm -f $(ECO1_MASKS_DIR)/$*.rst $(ECO1_MASKS_DIR)/$*.json
	$(GDS_PYTHON) checks/gds_layers.py --before $(BUILD_DIR)/$*/stages/6_final.gds \
	  --after $(BUILD_DIR)/eco1/$*/stages/6_final.gds --top $* --layers $(GDS_LAYER_PROPERTIES) \
	  --frozen "$(call eco1_frozen_layers,$*)" --threads $(THREADS) \
	  --rst $(ECO1_MASKS_DIR)/$*.rst --json $(ECO1_MASKS_DIR)/$*.json

# The cases are small layouts that the test writes, with a changed frozen layer, a moved copy, a moved label, a
# missing file and a missing top cell among them.
gds-layers-selftest:
	PLATFORM_DIR=$(PLATFORM_DIR) PYTHON_EXE=$(GDS_PYTHON) $(PYTHON) -m pytest -q checks/test_gds_layers.py

# SPARE GATES
eco1-spares: $(addprefix eco1-spares-,$(ECO1_CHECK_LEVELS))

$(addprefix eco1-spares-,$(ECO1_CHECK_LEVELS)): eco1-spares-%:
	mkdir -p $(ECO1_SPARES_DIR)
	rm -f $(ECO1_SPARES_DIR)/$*.rst
	$(PYTHON) checks/spare_table.py --level $* --spares $(BUILD_DIR)/eco1/$*/spares.csv \
	  --def $(BUILD_DIR)/eco1/$*/stages/6_final.def --lef $(CELL_LEFS) --rst $(ECO1_SPARES_DIR)/$*.rst

# spare_table_case: $(1) list of tests/cases/spare_table_bad/. Writes the table and the run's output.
spare_table_case = $(PYTHON) checks/spare_table.py --level svr_lane --spares tests/cases/spare_table_bad/$(1).csv \
  --def tests/cases/floorplan_spares/lane_untied_input.def --lef $(CELL_LEFS) \
  --rst $(ECO1_SPARES_DIR)/selftest/$(1).rst > $(ECO1_SPARES_DIR)/selftest/$(1).txt

# The good list must pass, and each bad one fail on the rows named.
spare-table-selftest:
	rm -rf $(ECO1_SPARES_DIR)/selftest && mkdir -p $(ECO1_SPARES_DIR)/selftest
	$(call spare_table_case,used)
	grep -qx 'spare table of svr_lane: PASS' $(ECO1_SPARES_DIR)/selftest/used.txt
	grep -q '^all  *48  *1  *47$$' $(ECO1_SPARES_DIR)/selftest/used.txt
	! $(call spare_table_case,tied_and_absent)
	grep '^FAIL' $(ECO1_SPARES_DIR)/selftest/tied_and_absent.txt
	grep -qx 'FAIL svr_lane: spare_001_nand2 has every input still on spare_001_low' \
	  $(ECO1_SPARES_DIR)/selftest/tied_and_absent.txt
	grep -q '^FAIL svr_lane: spare_009_inv is not in ' $(ECO1_SPARES_DIR)/selftest/tied_and_absent.txt
	test "$$(grep -c '^FAIL' $(ECO1_SPARES_DIR)/selftest/tied_and_absent.txt)" = 2
	! $(call spare_table_case,unlisted)
	grep '^FAIL' $(ECO1_SPARES_DIR)/selftest/unlisted.txt
	grep -q '^FAIL svr_lane: spare_002_aoi22 is in use in the layout but not in ' $(ECO1_SPARES_DIR)/selftest/unlisted.txt
	@echo "spare table self-test: the good list passes and both bad lists fail as they should"
