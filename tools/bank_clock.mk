# TAP-BANK CLOCK EDGES: SIMULATOR RUNS
# Poppy runs the locked top-level testbench with checks/bank_clock_edges.sv bound into every tap bank, once for
# each argument set of the bench in designs/svr.json, as the sign-off's bench runs them. Included after
# tools/flow.mk, which gives design_files, PYTHON and BUILD_DIR. checks/bank_clock.mk judges the logs.
POPPY ?= poppy
BANK_CLOCK_TIMEOUT ?= 300
THREADS ?= 4

bank_clock_models := tb/models/ICGx2_ASAP7_75t_L.sv tb/models/INVx2_ASAP7_75t_L.sv \
  tb/models/AO22x2_ASAP7_75t_L.sv tb/models/fakeregfile_64x64.sv
bank_clock_design = $(foreach file,$(call design_files,svr),$(or $(filter %/$(notdir $(file)),$(1)),$(file)))
bank_clock_bench_json = $(PYTHON) -c 'import json,sys; bench = json.load(open("designs/svr.json"))["bench"]; $(1)'

# bank_clock_bench: $(1) run folder, $(2) files that take the place of the design's files of the same name.
# Writes files.f and, for each argument set N, run_N.set (the set), run_N.log and run_N.status (exit status).
# The sign-off's bench is two-state with a random start. Here the run is in four states, so that an unknown gate
# enable shows, and only clock_ctrl starts at random values: its phase register has no reset, and four states would
# leave clk_half unknown until the first core release. A set that asks for a random start of the whole design
# (+verilator+rand+reset+2) gets one for svr with its own seed.
define bank_clock_bench
	rm -rf $(1) && mkdir -p $(1)
	printf '%s\n' $(abspath $(bank_clock_models) $(call bank_clock_design,$(2)) \
	  $(shell $(call bank_clock_bench_json,print(" ".join(bench["files"])))) checks/bank_clock_edges.sv) > $(1)/files.f
	grep -q 'bank_clock_edges.sv$$' $(1)/files.f
	for file in $(abspath $(2)); do \
	  test -f $$file && grep -qx $$file $(1)/files.f || { echo "$$file: no such file of the design"; exit 1; }; \
	done
	$(call bank_clock_bench_json,print("\n".join(bench["plusargs"]))) > $(1)/sets.txt
	test -s $(1)/sets.txt
	period=$$($(PYTHON) -c 'import json; clocks = json.load(open("designs/svr.json"))["clocks"]; \
	  print(next(clock["period_ns"] for clock in clocks if clock["port"] == "clk_core"))'); \
	timescale=$$($(call bank_clock_bench_json,print(bench["timescale"]))); \
	run=0; \
	while read -r set; do \
	  run=$$((run + 1)); \
	  seed=1; start=clock_ctrl; args=""; \
	  for word in $$set; do \
	    case "$$word" in \
	      +verilator+seed+*) seed=$${word#+verilator+seed+} ;; \
	      +verilator+rand+reset+2) start=svr ;; \
	      +verilator+*) ;; \
	      *) args="$$args $$word" ;; \
	    esac; \
	  done; \
	  echo "$$set" > $(1)/run_$$run.set; \
	  timeout $(BANK_CLOCK_TIMEOUT) $(POPPY) sim -f $(1)/files.f --timescale $$timescale -DFUNCTIONAL -DUNIT_DELAY= \
	    --top svr_tb --seed $$seed --two-state=random:$$seed --two-state-module $$start \
	    --threads $(THREADS) --build-threads $(THREADS) $$args +period_ns=$$period > $(1)/run_$$run.log 2>&1; \
	  echo $$? > $(1)/run_$$run.status; \
	  echo "run $$run ($$set): exit status $$(cat $(1)/run_$$run.status)"; \
	done < $(1)/sets.txt
endef
