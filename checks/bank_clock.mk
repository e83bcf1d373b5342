# TAP-BANK CLOCK EDGES
# Each tap bank's macro must see a rising rclk exactly at the read_clk edges where it samples ren_in high, and a
# rising wclk exactly at the write_clk edges where it samples wen_in high (checks/bank_clock_edges.sv, bound into
# tap_bank_ram). The svr testbench drives the design, once for each of its argument sets; tools/bank_clock.mk
# runs the simulator. Included after tools/flow.mk, which gives BUILD_DIR and PYTHON.
BANK_CLOCK_DIR ?= $(BUILD_DIR)/bank_clock
# Files that take the place of the design's files of the same name, for example a copy of another release's
# tap_bank_ram.sv under the build folder
BANK_CLOCK_RTL ?=
bank_clock_source = $(or $(filter %/$(1),$(BANK_CLOCK_RTL)),rtl/$(1))
BANK_CLOCK_BANKS := 8

# bank_clock_summary: $(1) run folder. Prints each run's bench verdict and the banks that it left without a read
# or a write, then every bank's reads and writes over all runs.
define bank_clock_summary
	for status in $(1)/run_*.status; do \
	  log=$${status%.status}.log; \
	  echo "$$(cat $${status%.status}.set): $$(grep -m1 -o 'BENCH [A-Z]*' $$log || echo 'no bench verdict')," \
	    "no read in $$(grep -c '^bank clock edges: .*: reads 0,' $$log) banks," \
	    "no write in $$(grep -c '^bank clock edges: .*, writes 0,' $$log) banks"; \
	done
	cat $(1)/run_*.log \
	  | sed -n 's/^bank clock edges: \([^:]*\)\.u_clock_edges: reads \([0-9]*\), writes \([0-9]*\),.*/\1 \2 \3/p' \
	  | awk '{ reads[$$1] += $$2; writes[$$1] += $$3 } \
	    END { for (bank in reads) \
	      printf "bank clock edges over all runs: %s: reads %d, writes %d\n", bank, reads[bank], writes[bank] }' \
	  | sort > $(1)/totals.txt
	cat $(1)/totals.txt
endef

# bank_clock_pass: $(1) run folder. Every run must end with exit status 0 and one PASS line for each bank, and every
# bank must have been read and written in at least one run. The bench's own verdict is printed and left to the
# sign-off's bench check.
define bank_clock_pass
	$(call bank_clock_summary,$(1))
	test "$$(ls $(1)/run_*.status | wc -l)" = "$$(wc -l < $(1)/sets.txt)"
	for status in $(1)/run_*.status; do \
	  log=$${status%.status}.log; \
	  test "$$(cat $$status)" = 0 || { echo "$$log: exit status $$(cat $$status)"; grep -m5 -i 'error' $$log; exit 1; }; \
	  test "$$(grep -c '^bank clock edges: .*: PASS$$' $$log)" = $(BANK_CLOCK_BANKS) \
	    || { echo "$$log: not $(BANK_CLOCK_BANKS) bank summaries that pass"; exit 1; }; \
	  ! grep -q '^bank clock edges: .*FAIL$$' $$log || { echo "$$log: check failed"; exit 1; }; \
	done
	test "$$(wc -l < $(1)/totals.txt)" = $(BANK_CLOCK_BANKS)
	! grep -E 'reads 0,|writes 0$$' $(1)/totals.txt
	@echo "tap-bank clock edges: PASS"
endef

.PHONY: bank-clock-edges bank-clock-edges-selftest

bank-clock-edges:
	$(call bank_clock_bench,$(BANK_CLOCK_DIR)/rtl,$(BANK_CLOCK_RTL))
	$(call bank_clock_pass,$(BANK_CLOCK_DIR)/rtl)

# The case's sed script enables both gates one cycle late, through a register on the gate's own clock. The check
# must fail on it with its own messages for a read and for a write that the macro's clock missed.
bank_clock_late = $(BANK_CLOCK_DIR)/late_rtl/tap_bank_ram.sv

bank-clock-edges-selftest:
	rm -rf $(BANK_CLOCK_DIR)/late_rtl && mkdir -p $(BANK_CLOCK_DIR)/late_rtl
	sed -f tests/cases/bank_clock_late/tap_bank_late.sed $(call bank_clock_source,tap_bank_ram.sv) > $(bank_clock_late)
	test "$$(grep -c '^ *\.enable *(read_enable_late)' $(bank_clock_late))" = 1
	test "$$(grep -c '^ *\.enable *(write_enable_late)' $(bank_clock_late))" = 1
	$(call bank_clock_bench,$(BANK_CLOCK_DIR)/late,$(filter-out %/tap_bank_ram.sv,$(BANK_CLOCK_RTL)) $(bank_clock_late))
	$(call bank_clock_summary,$(BANK_CLOCK_DIR)/late)
	grep -l '^1$$' $(BANK_CLOCK_DIR)/late/run_*.status
	grep -h -m2 'bank clock edges: .*: read at the read_clk edge .* without a rclk edge' $(BANK_CLOCK_DIR)/late/run_*.log
	grep -h -m2 'bank clock edges: .*: write at the write_clk edge .* without a wclk edge' $(BANK_CLOCK_DIR)/late/run_*.log
	grep -q '^bank clock edges: .*: FAIL$$' $(BANK_CLOCK_DIR)/late/run_*.log
	@echo "tap-bank clock edges self-test: the late gate enables fail as they should"
