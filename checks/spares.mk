# SPARE CELLS
# The spare table check: which spare cells a change used and which are left (checks/spare_table.py), and its test
# on bad lists. The spare flop check (checks/spare_flops.py) on a level's placed or routed DEF, and its test on bad
# layouts. Included after tools/flow.mk and tools/top.mk, which give BUILD_DIR, CELL_LEFS, PYTHON and the stage
# folders.
SPARES_DIR ?= $(BUILD_DIR)/spares

.PHONY: spare-table-selftest spare-flops-lane spare-flops-top spare-flops-selftest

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

# SPARE FLOPS
# Every spare flop on its domain's free-running branch, tied and open, and at the top a spare flop of each domain
# within 20 um of every register of the register file, tap control and gather.
SPARE_FLOPS_STAGE ?= 6_final
SPARE_FLOPS_NEAR := 'u_axi_regs.*' 'u_tap_ctrl.*' 'u_gather*'
SPARE_FLOPS_REACH := 20

spare-flops-lane:
	$(PYTHON) checks/spare_flops.py --level svr_lane --def $(svr_lane_STAGES)/$(SPARE_FLOPS_STAGE).def \
	  --config flow/svr_lane/config.mk --lef $(CELL_LEFS)

spare-flops-top:
	$(PYTHON) checks/spare_flops.py --level svr --def $(svr_STAGES)/$(SPARE_FLOPS_STAGE).def \
	  --config flow/svr/config.mk --lef $(CELL_LEFS) --near $(SPARE_FLOPS_NEAR) --reach $(SPARE_FLOPS_REACH)

# spare_flops_case: $(1) layout of tests/cases/spare_flops_bad/, $(2) its settings. Writes the run's output.
spare_flops_case = $(PYTHON) checks/spare_flops.py --level svr --def tests/cases/spare_flops_bad/$(1).def \
  --config $(or $(2),tests/cases/spare_flops_bad/config.mk) --lef $(CELL_LEFS) --near $(SPARE_FLOPS_NEAR) \
  --reach $(SPARE_FLOPS_REACH) > $(SPARES_DIR)/flops_selftest/$(1).txt

# spare_flops_bad: $(1) layout, $(2) item that must fail alone, $(3) text of its line
define spare_flops_bad
	! $(call spare_flops_case,$(1))
	grep -qx 'spare flops of svr: FAIL' $(SPARES_DIR)/flops_selftest/$(1).txt
	grep '^FAIL $(2): .*$(3)' $(SPARES_DIR)/flops_selftest/$(1).txt
	test "$$(grep -c '^FAIL' $(SPARES_DIR)/flops_selftest/$(1).txt)" = 1

endef

# The good layout must pass, each bad one fail on the item named, and a run without clock roots or layout fail.
spare-flops-selftest:
	rm -rf $(SPARES_DIR)/flops_selftest && mkdir -p $(SPARES_DIR)/flops_selftest
	$(call spare_flops_case,top)
	grep -qx 'spare flops of svr: PASS' $(SPARES_DIR)/flops_selftest/top.txt
	test "$$(grep -c '^PASS' $(SPARES_DIR)/flops_selftest/top.txt)" = 4
	$(call spare_flops_bad,gated,spare_flop_clocks,spare_001_flop_core CLK hangs behind u_tap_bank0.u_read_gate.u_icg/GCLK)
	$(call spare_flops_bad,wrong_domain,spare_flop_clocks,spare_000_flop_half CLK is on the core branch)
	$(call spare_flops_bad,inverted,spare_flop_clocks,spare_001_flop_half CLK reaches the half root through 1 inverters)
	$(call spare_flops_bad,before_root,spare_flop_clocks,spare_000_flop_core CLK reaches port clk_core without)
	$(call spare_flops_bad,not_a_copy,spare_flop_clocks,spare_000_flop_core CLK hangs behind clone_1_u_clock_ctrl_u_root_mux_u_select/Y)
	$(call spare_flops_bad,untied,spare_flop_ties,spare_001_flop_core D on address_q_0_qn)
	$(call spare_flops_bad,far,spare_flop_reach,u_tap_ctrl.state_q_1 35.2 um from a core flop)
	! $(call spare_flops_case,missing)
	grep -q '^FAIL spare_flops: .*spare_001 has no half flop' $(SPARES_DIR)/flops_selftest/missing.txt
	! $(call spare_flops_case,top,tests/cases/floorplan_spares/lane_config.mk)
	grep -q '^FAIL read: SPARE_CLOCKS' $(SPARES_DIR)/flops_selftest/top.txt
	! $(PYTHON) checks/spare_flops.py --level svr --def $(SPARES_DIR)/flops_selftest/absent.def \
	  --config tests/cases/spare_flops_bad/config.mk --lef $(CELL_LEFS) > $(SPARES_DIR)/flops_selftest/absent.txt
	grep -q '^FAIL read: ' $(SPARES_DIR)/flops_selftest/absent.txt
	@echo "spare flop self-test: the good layout passes and every bad one fails as it should"
