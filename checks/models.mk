# TIMING MODELS AGAINST FLAT TIMING
# The top's functional and shift models at the scan ports, and the lane's functional view at the lanes' scan ports
# in shift, each against flat timing of the routed top with the lane's netlist and parasitics under every copy.
# Also the arrival of clk_core at the forwarded clock pins and the mean clock arrival at the registers. Included
# after checks/checks.mk and tools/handoff.mk, and ahead of tools/models.mk, which runs the timer on what is named
# here.
MODELS_DIR ?= $(BUILD_DIR)/models
MODELS_VIEWS ?= $(VIEWS_DIR)/svr
MODELS_LANE_VIEWS ?= $(LANE_ABSTRACT)
MODELS_LANE_NETLIST ?= $(svr_lane_STAGES)/6_final.v
MODELS_LANE_SPEF ?= $(svr_lane_STAGES)/6_final.spef
MODELS_TOP_NETLIST ?= $(svr_STAGES)/6_final.v
MODELS_TOP_SPEF ?= $(svr_STAGES)/6_final.spef
MODELS_SIGNOFF_REPORT ?= $(HANDOFF_REPORT_svr)
MODELS_CORNERS := SS TT FF
MODELS_MODES := func shift
MODELS_KINDS := model flat view
MODELS_CHAINS := 8

# Run M-1 found the models within 0.05 ps of flat timing at scan_in and 1.7 ps at scan_out, and the lane's view
# within 1.4 ps. A model's scan_out pin carries its port net's wire as its capacitance, and its table's load axis
# starts there, so the judge reads the clock to output at the 5 fF load plus that wire, as a timer does. Read at
# 5 fF alone, two ports whose buffers stand 39 and 44 um from their pins came out 3.7 and 4.3 ps early (run F-2),
# and within 0.1 ps of flat timing once the wire was counted. A model of another corner is
# off by tens of ps on nearly every arc. 3 ps leaves room for the table's interpolation and stays under half of the
# 8 ps hold uncertainty that a chip keeps on these paths.
MODELS_TOLERANCE ?= 3

# SESSIONS
# model: flat, with the mode's SDC without its driving cell, as the models were written, for the scan ports.
# flat and view: flat or with the lanes' views, with the sign-off SDC, for the lanes' scan ports in shift, the mean
# clock arrival and the forwarded clocks.
models_measure_model_func := ports
models_measure_model_shift := ports
models_measure_flat_func := clocks
models_measure_flat_shift := lanes clocks
models_measure_view_func := clocks
models_measure_view_shift := lanes clocks

models_clock_func := clk_core
models_clock_shift := scan_clk
models_mean_clocks_func := clk_core clk_half
models_mean_clocks_shift := scan_clk
models_forwarded_func := fec_clk axi_clk
models_forwarded_shift :=

# Inputs of each kind of session: $(1) is the corner or the mode. The netlists and parasitics are the stage
# folders' files, which have no rule here. The views are read but never named as prerequisites, since tools/views.mk
# and tools/top.mk would write them again whenever a stage file is newer.
models_lefs_model = $(CELL_LEFS) $(SRAM_LEF)
models_lefs_flat = $(CELL_LEFS) $(SRAM_LEF)
models_lefs_view = $(CELL_LEFS) $(SRAM_LEF) $(MODELS_LANE_VIEWS)/svr_lane.lef
models_libs_model = $(call targets_corner_libs,$(1)) $(SRAM_LIB)
models_libs_flat = $(call targets_corner_libs,$(1)) $(SRAM_LIB)
models_libs_view = $(call targets_corner_libs,$(1)) $(SRAM_LIB) $(MODELS_LANE_VIEWS)/svr_lane_$(1).lib
models_netlists_model = $(MODELS_LANE_NETLIST) $(MODELS_TOP_NETLIST)
models_netlists_flat = $(MODELS_LANE_NETLIST) $(MODELS_TOP_NETLIST)
models_netlists_view = $(MODELS_TOP_NETLIST)
models_block_model = svr_lane
models_block_flat = svr_lane
models_block_view =
models_sdc_model = $(MODELS_DIR)/svr_$(1)_model.sdc
models_sdc_flat = constraints/svr_$(1).sdc
models_sdc_view = constraints/svr_$(1).sdc
models_inputs_model = $(MODELS_LANE_NETLIST) $(MODELS_LANE_SPEF) $(MODELS_TOP_NETLIST) $(MODELS_TOP_SPEF) \
  $(call models_sdc_model,$(1))
models_inputs_flat = $(MODELS_LANE_NETLIST) $(MODELS_LANE_SPEF) $(MODELS_TOP_NETLIST) $(MODELS_TOP_SPEF) \
  $(call models_sdc_flat,$(1))
models_inputs_view = $(MODELS_TOP_NETLIST) $(MODELS_TOP_SPEF) $(call models_sdc_view,$(1))

models_files = $(foreach kind,$(MODELS_KINDS),$(foreach mode,$(MODELS_MODES),$(foreach corner,$(MODELS_CORNERS),\
  $(MODELS_DIR)/$(kind)_$(mode)_$(corner).txt)))

# JUDGE
models_judge = $(PYTHON) checks/models_flat.py --corners $(MODELS_CORNERS) --chains $(MODELS_CHAINS) \
  --sdc func constraints/svr_func.sdc --sdc shift constraints/svr_shift.sdc \
  --clock func $(models_clock_func) --clock shift $(models_clock_shift) \
  --mean-clocks func $(models_mean_clocks_func) --mean-clocks shift $(models_mean_clocks_shift) \
  --forwarded $(models_forwarded_func) --signoff-report $(MODELS_SIGNOFF_REPORT)

.PHONY: models-flat models-flat-selftest
# The views hold copies of the top's netlist and parasitics, which must be those timed flat
models_same_layout = --same-layout $(MODELS_TOP_NETLIST) $(1)/svr.v --same-layout $(MODELS_TOP_SPEF) $(1)/svr.spef

models-flat: $(models_files)
	$(models_judge) --results $(MODELS_DIR) --models $(MODELS_VIEWS) $(call models_same_layout,$(MODELS_VIEWS)) \
	  --tolerance $(MODELS_TOLERANCE) --rst $(MODELS_DIR)/models_flat.rst --json $(MODELS_DIR)/models_flat.json

# SELF-TEST
# The judge must fail on the same sessions with no tolerance, with each model of the next corner in its place and
# no copy of the layout beside them, with a port's figures and a corner's view session taken out, and with 20 fF
# of wire on every scan_out pin of copies of the models, which it reads only by counting the pin's capacitance.
MODELS_SELFTEST = $(MODELS_DIR)/selftest

models-flat-selftest: $(models_files)
	rm -rf $(MODELS_SELFTEST) && mkdir -p $(MODELS_SELFTEST)/models $(MODELS_SELFTEST)/results
	! $(models_judge) --results $(MODELS_DIR) --models $(MODELS_VIEWS) --tolerance 0 \
	  --rst $(MODELS_SELFTEST)/tolerance.rst --json $(MODELS_SELFTEST)/tolerance.json > $(MODELS_SELFTEST)/tolerance.log
	grep -c '^FAIL' $(MODELS_SELFTEST)/tolerance.log
	grep -q '^FAIL shift_SS: scan_out\[0\] rise late differs by .*, more than 0 ps' $(MODELS_SELFTEST)/tolerance.log
	grep -q '^FAIL lanes_FF: u_lane7 into_hold_slack differs by .*, more than 0 ps' $(MODELS_SELFTEST)/tolerance.log
	test ! -e $(MODELS_SELFTEST)/tolerance.rst
	ln -s $(abspath $(MODELS_VIEWS))/svr_shift_TT.lib $(MODELS_SELFTEST)/models/svr_shift_SS.lib
	ln -s $(abspath $(MODELS_VIEWS))/svr_shift_FF.lib $(MODELS_SELFTEST)/models/svr_shift_TT.lib
	ln -s $(abspath $(MODELS_VIEWS))/svr_shift_SS.lib $(MODELS_SELFTEST)/models/svr_shift_FF.lib
	ln -s $(abspath $(MODELS_VIEWS))/svr_TT.lib $(MODELS_SELFTEST)/models/svr_SS.lib
	ln -s $(abspath $(MODELS_VIEWS))/svr_FF.lib $(MODELS_SELFTEST)/models/svr_TT.lib
	ln -s $(abspath $(MODELS_VIEWS))/svr_SS.lib $(MODELS_SELFTEST)/models/svr_FF.lib
	! $(models_judge) --results $(MODELS_DIR) --models $(MODELS_SELFTEST)/models \
	  $(call models_same_layout,$(MODELS_SELFTEST)/models) --tolerance $(MODELS_TOLERANCE) \
	  --rst $(MODELS_SELFTEST)/corner.rst --json $(MODELS_SELFTEST)/corner.json > $(MODELS_SELFTEST)/corner.log
	grep '^FAIL .*: library' $(MODELS_SELFTEST)/corner.log
	grep -q '^FAIL shift_SS: library svr_shift_TT, expected svr_shift_SS' $(MODELS_SELFTEST)/corner.log
	grep -q '^FAIL layout: no .*/svr.v' $(MODELS_SELFTEST)/corner.log
	grep -q '^FAIL func_FF: scan_in\[0\] rise setup differs by' $(MODELS_SELFTEST)/corner.log
	cp $(models_files) $(MODELS_SELFTEST)/results/
	sed -i '/^port scan_in\[3\] /d' $(MODELS_SELFTEST)/results/model_func_TT.txt
	rm $(MODELS_SELFTEST)/results/view_shift_FF.txt
	! $(models_judge) --results $(MODELS_SELFTEST)/results --models $(MODELS_VIEWS) --tolerance $(MODELS_TOLERANCE) \
	  --rst $(MODELS_SELFTEST)/missing.rst --json $(MODELS_SELFTEST)/missing.json > $(MODELS_SELFTEST)/missing.log
	cat $(MODELS_SELFTEST)/missing.log
	grep -q '^FAIL func_TT: scan_in\[3\] rise: no flat figure for setup' $(MODELS_SELFTEST)/missing.log
	grep -q '^FAIL view_shift_FF: no results' $(MODELS_SELFTEST)/missing.log
	! grep -q '^FAIL shift_' $(MODELS_SELFTEST)/missing.log
	mkdir -p $(MODELS_SELFTEST)/heavy
	for lib in $(MODELS_VIEWS)/svr*_??.lib; do \
	  sed '/pin("scan_out\[/,/max_transition/s/^\( *\)\(rise_\|fall_\|\)capacitance : [0-9.]*;/\1\2capacitance : 20;/' \
	    $$lib > $(MODELS_SELFTEST)/heavy/$$(basename $$lib); done
	! $(models_judge) --results $(MODELS_DIR) --models $(MODELS_SELFTEST)/heavy --tolerance $(MODELS_TOLERANCE) \
	  --rst $(MODELS_SELFTEST)/heavy.rst --json $(MODELS_SELFTEST)/heavy.json > $(MODELS_SELFTEST)/heavy.log
	grep -c '^FAIL .*: scan_out\[' $(MODELS_SELFTEST)/heavy.log
	grep -q '^FAIL shift_SS: scan_out\[0\] rise late differs by +' $(MODELS_SELFTEST)/heavy.log
