# TOOLS
# The flow needs the router's full path, and stops at the first use if it is missing.
SYNTHESIS := gatesyn
ROUTER = $(or $(shell command -v laypnr),$(error laypnr is not on PATH))
EQUIVALENCE := eqcheck
VIEWER := openroad
IMAGE := convert
SIGNOFF := signoff
PYTHON ?= python3

FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
BUILD_DIR ?= build
THREADS ?= 4

# LIBRARIES
# LVT comes first: it sets the units and is the main flavour. SLVT serves the late paths. RVT is allowed but
# left out: with it, synthesis took RVT for most cells and needed 6% more of them to meet the clock.
FLAVOURS := L SL
LIB_DIR := $(PLATFORM_DIR)/lib/NLDM
slow_libs = $(foreach f,$(FLAVOURS),$(foreach g,AO INVBUF OA SIMPLE SEQ,$(wildcard $(LIB_DIR)/asap7sc7p5t_$(g)_$(f)VT_SS_nldm_2*.lib*)))
CELL_LEFS := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(foreach f,$(FLAVOURS),$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(f)_1x_220121a.lef)

# Every flop is a plain DFFHQN, so the flow can swap it for the SDFH scan flop of the same drive. DFFHQx4 has no
# scan twin, and neither do the flops with an asynchronous reset.
KIT_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7*
SYNTH_DONT_USE := $(KIT_DONT_USE) DFFHQx4* DFFLQ* DFFASRHQN* SDF* ICG* DHL* DLL*
FLOW_DONT_USE := $(KIT_DONT_USE) DFFHQx4* DFFLQ* DFFASRHQN* SDFL* ICG* DHL* DLL*

# CLOCK GATING
# Synthesis turns the enable groups of the listed instances into clock gates, and CLOCK_GATING=0 builds both levels
# without them. The gate is the cell of the RTL's clock_gate wrapper: at SS it drives about 10 fF within the 60 ps
# sink slew (ICGx1 about 5 fF), and the flow keeps every ICG barred, so it neither sizes nor adds one.
# The minimum group follows from the TT Liberty at 20 ps clock slew, per clk_half cycle: an idle SDFHx1 draws
# 1.250 fJ at its clock pin, and its 0.49 fF pin costs 0.240 fJ on the clock net. A closed ICGx2 draws 0.391 fJ, an
# open one 1.759 fJ with 12 fF behind it, and its 2.27 fF clock pin costs 1.112 fJ in either state. A gate that is
# open half the time saves 0.745 N fJ against 0.196 + 0.880 + 1.112 = 2.188 fJ, so it pays from N = 3 on.
# The lists hold the groups whose enable is low on the workload for all but a few cycles (tap access, register
# access, fill counters). The lane's enables come from its ports, and synthesis gates none of those behind a clock
# that the constraints define on a pin, so the lane's register unit has clock gates in its RTL and synthesis
# infers none in the lane; its scope is kept so that an enable group that synthesis can gate there is found.
CLOCK_GATING ?= 1
CLOCK_GATE_CELL := ICGx2_ASAP7_75t_L
CLOCK_GATE_MIN_BITS := 3
svr_lane_GATED ?= u_regs u_input
svr_GATED ?= u_tap_ctrl u_axi_regs u_gather

design_top = $(shell $(PYTHON) -c 'import json,sys; print(json.load(open(sys.argv[1]))["top"])' designs/$(1).json)
design_files = $(shell $(PYTHON) -c 'import json,sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' designs/$(1).json)

# level_flow: synthesis, the ORFS flow through placement, equivalence and the early sign-off run of one level.
# $(1) is the level's name, as in designs/, flow/, constraints/ and signoff/.
define level_flow
$(1)_ROOT := $$(BUILD_DIR)/$(1)
$(1)_FILES ?= $$(call design_files,$(1))
$(1)_TOP ?= $$(call design_top,$(1))
$(1)_PARAMS ?=
$(1)_SYNTH := $$($(1)_ROOT)/synth
$(1)_NETLIST := $$($(1)_SYNTH)/$(1).v
$(1)_WORK := $$(abspath $$($(1)_ROOT)/orfs)
$(1)_RESULTS := $$($(1)_WORK)/results/asap7/$(1)/base
$(1)_STAGES := $$(abspath $$($(1)_ROOT)/stages)
$(1)_GATING := $$(if $$(filter 1,$$(CLOCK_GATING)),$$($(1)_GATED))
$(1)_ORFS = $$(MAKE) --no-print-directory -f $$(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$$(CURDIR)/flow/$(1)/config.mk WORK_HOME=$$($(1)_WORK) FLOW_VARIANT=base \
  OPENROAD_EXE=$$(ROUTER) NUM_CORES=$$(THREADS) DONT_USE_CELLS="$$(FLOW_DONT_USE)" \
  SYNTH_NETLIST_FILES=$$(abspath $$($(1)_NETLIST)) FLOORPLAN_MK=$$(abspath $$($(1)_ROOT)/floorplan.mk) \
  STAGE_DIR=$$($(1)_STAGES) SKIP_REPORT_METRICS=1 \
  -o $$($(1)_RESULTS)/1_2_yosys.v -o $$($(1)_RESULTS)/1_2_yosys.sdc

.PHONY: $(1)-synth $(1)-floorplan $(1)-gpl $(1)-place $(1)-check $(1)-equivalence $(1)-early $(1)-picture
.PHONY: $(1)-cts $(1)-grt $(1)-route $(1)-signoff $(1)-picture-routed

$(1)-synth: $$($(1)_NETLIST)

# The gating settings of the last synthesis, rewritten only when they change, so that CLOCK_GATING on the command
# line starts a new synthesis.
$$($(1)_SYNTH)/gating.txt: FORCE
	mkdir -p $$(@D)
	echo '$$($(1)_GATING) $$(CLOCK_GATE_CELL) $$(CLOCK_GATE_MIN_BITS)' > $$@.new
	cmp -s $$@.new $$@ && rm $$@.new || mv $$@.new $$@

$$($(1)_NETLIST): $$($(1)_FILES) designs/$(1).json constraints/$(1)_flow.sdc constraints/$(1)_func.sdc tools/synth.tcl \
  tools/flow.mk $$($(1)_SYNTH)/gating.txt
	mkdir -p $$($(1)_SYNTH)
	printf '%s\n' $$($(1)_FILES) > $$($(1)_SYNTH)/files.f
	rm -rf $$($(1)_SYNTH)/stages $$($(1)_SYNTH)/hints
	SYNTH_TOP=$$($(1)_TOP) SYNTH_FILELIST=$$($(1)_SYNTH)/files.f SYNTH_PARAMS="$$($(1)_PARAMS)" \
	SYNTH_CLOCK_GATING_SCOPE="$$($(1)_GATING)" SYNTH_CLOCK_GATE_CELL=$$(CLOCK_GATE_CELL) \
	SYNTH_CLOCK_GATE_MIN_BITS=$$(CLOCK_GATE_MIN_BITS) SYNTH_HINTS=$$($(1)_SYNTH)/hints \
	SYNTH_SDC=constraints/$(1)_flow.sdc SYNTH_LIBS="$$(slow_libs)" SYNTH_LEFS="$$(CELL_LEFS)" \
	SYNTH_RC=$$(PLATFORM_DIR)/setRC.tcl SYNTH_DONT_USE="$$(SYNTH_DONT_USE)" SYNTH_THREADS=$$(THREADS) \
	SYNTH_STAGES=$$($(1)_SYNTH)/stages SYNTH_OUT=$$@.tmp \
	$$(SYNTHESIS) tools/synth.tcl > $$($(1)_SYNTH)/synth.log 2>&1 || { tail -30 $$($(1)_SYNTH)/synth.log; exit 1; }
	$$(SYNTHESIS) counts --lib $$(firstword $$(slow_libs)) $$(addprefix --lib ,$$(wordlist 2,99,$$(slow_libs))) \
	  --top $$($(1)_TOP) -o $$($(1)_SYNTH)/counts.txt $$@.tmp 2>> $$($(1)_SYNTH)/synth.log
	mv $$@.tmp $$@

# The flow takes the netlist as its synthesis result. A new netlist or SDC removes the database made from the old one,
# so the flow starts again from its first stage.
$$($(1)_RESULTS)/1_2_yosys.v: $$($(1)_NETLIST)
	mkdir -p $$($(1)_RESULTS)
	cmp -s $$< $$@ || { cp $$< $$@ && rm -f $$($(1)_RESULTS)/1_synth.odb; }
	touch $$@

$$($(1)_RESULTS)/1_2_yosys.sdc: constraints/$(1)_flow.sdc constraints/$(1)_func.sdc
	mkdir -p $$($(1)_RESULTS)
	cat $$^ | md5sum > $$@.sum
	cmp -s $$@.sum $$@.done || rm -f $$($(1)_RESULTS)/1_synth.odb
	cp $$< $$@
	mv $$@.sum $$@.done

$$($(1)_ROOT)/floorplan.mk: $$($(1)_NETLIST) flow/$(1)/floorplan.py checks/reference/$(1)_footprint.txt
	$$(PYTHON) flow/$(1)/floorplan.py --netlist $$< --lef $$(CELL_LEFS) --outline checks/reference/$(1)_footprint.txt \
	  --out $$@

# The flow does not follow its settings and hooks, so a change in their content removes the first database that
# they shape: the floorplan's for the outline, the level's own scripts and config.mk, the placement's for the common
# placement hooks. Each stamp holds the checksum of what it covers.
$$($(1)_ROOT)/floorplan.stamp: $$($(1)_ROOT)/floorplan.mk $$(wildcard flow/$(1)/*.tcl) flow/$(1)/config.mk \
  flow/common/scan_swap.tcl flow/common/clock_gate_scan.tcl flow/common/after_pdn.tcl flow/common/wire_rc.tcl
	cat $$^ | md5sum > $$@.new
	cmp -s $$@.new $$@ || rm -f $$($(1)_RESULTS)/2_1_floorplan.odb
	mv $$@.new $$@

$$($(1)_ROOT)/place.stamp: flow/common/stage.tcl flow/common/after_global_place.tcl flow/common/scan_stitch.tcl \
  flow/common/spare_cells.tcl flow/common/spare_common.tcl flow/common/spare_cover.tcl flow/common/pin_positions.tcl checks/reference/$(1)_footprint.txt \
  flow/common/repair_setup.tcl flow/common/after_detail_place.tcl flow/common/port_buffers.tcl
	cat $$^ | md5sum > $$@.new
	cmp -s $$@.new $$@ || rm -f $$($(1)_RESULTS)/3_1_place_gp_skip_io.odb
	mv $$@.new $$@

$$($(1)_ROOT)/cts.stamp: flow/common/after_cts.tcl
	cat $$^ | md5sum > $$@.new
	cmp -s $$@.new $$@ || rm -f $$($(1)_RESULTS)/4_1_cts.odb
	mv $$@.new $$@

$$($(1)_ROOT)/route.stamp: flow/common/after_global_route.tcl flow/common/before_detail_route.tcl \
  flow/common/after_detail_route.tcl
	cat $$^ | md5sum > $$@.new
	cmp -s $$@.new $$@ || rm -f $$($(1)_RESULTS)/5_1_grt.odb
	mv $$@.new $$@

$$($(1)_ROOT)/finish.stamp: flow/common/after_final.tcl
	cat $$^ | md5sum > $$@.new
	cmp -s $$@.new $$@ || rm -f $$($(1)_WORK)/logs/asap7/$(1)/base/6_report.log
	mv $$@.new $$@

$(1)_INPUTS = $$($(1)_RESULTS)/1_2_yosys.v $$($(1)_RESULTS)/1_2_yosys.sdc $$($(1)_ROOT)/floorplan.stamp \
  $$($(1)_ROOT)/place.stamp
$(1)_LATER = $$($(1)_ROOT)/cts.stamp $$($(1)_ROOT)/route.stamp $$($(1)_ROOT)/finish.stamp

$(1)-floorplan: $$($(1)_INPUTS)
	mkdir -p $$($(1)_STAGES)
	$$($(1)_ORFS) floorplan

$(1)-gpl: $$($(1)_INPUTS)
	mkdir -p $$($(1)_STAGES)
	$$($(1)_ORFS) $$($(1)_RESULTS)/3_3_place_gp.odb

$(1)-place: $$($(1)_INPUTS)
	mkdir -p $$($(1)_STAGES)
	$$($(1)_ORFS) place

# CLOCK TREE AND ROUTING
# Each stage leaves its DEF, netlist and timing summary in the stage folder. Global routing is the place to judge
# a change: detailed routing follows only when it is clean. The route target ends with the GDS.
$(1)-cts: $$($(1)_INPUTS) $$($(1)_LATER)
	mkdir -p $$($(1)_STAGES)
	$$($(1)_ORFS) cts

$(1)-grt: $$($(1)_INPUTS) $$($(1)_LATER)
	mkdir -p $$($(1)_STAGES)
	$$($(1)_ORFS) $$($(1)_RESULTS)/5_1_grt.odb

# A level with an ECO ($(1)_ECO names its make target) has it run on the filled database before the final report.
# The flow merges the GDS again at every call of its finish target, with a new date inside, and sign-off ties a
# level's run to its GDS by checksum, so finish is called only when the final DEF is out of date or the GDS missing.
$(1)-route: $$($(1)_INPUTS) $$($(1)_LATER)
	mkdir -p $$($(1)_STAGES)
	$$(if $$($(1)_ECO),$$($(1)_ORFS) $$($(1)_RESULTS)/6_1_fill.odb)
	$$(if $$($(1)_ECO),$$(MAKE) --no-print-directory $$($(1)_ECO))
	if ! $$($(1)_ORFS) -q $$($(1)_RESULTS)/6_final.def || [ ! -f $$($(1)_RESULTS)/6_final.gds ]; then \
	  $$($(1)_ORFS) finish; fi
	cmp -s $$($(1)_RESULTS)/6_final.gds $$($(1)_STAGES)/6_final.gds || cp $$($(1)_RESULTS)/6_final.gds $$($(1)_STAGES)/

# FULL SIGN-OFF
SIGNOFF_JOBS ?= $$(THREADS)
SIGNOFF_RECORD ?=
$(1)_SIGNOFF_VARS ?=
$(1)-signoff: $(1)-route
	$$(SIGNOFF) run signoff/$(1).toml -D build=$$(BUILD_DIR) $$($(1)_SIGNOFF_VARS) -j $$(SIGNOFF_JOBS) $$(SIGNOFF_RECORD) \
	  --out $$($(1)_ROOT)/signoff

# PLACED CHECK
# Fails on an unconstrained endpoint, an illegal macro or an unconnected supply (flow/common/check_placed.tcl), and on
# a constraint that matches nothing, which the timer only warns of (STA-0366 and its kind).
$(1)-check: $(1)-gpl
	CHECK_LIBS="$$(slow_libs)" CHECK_DB=$$($(1)_RESULTS)/3_3_place_gp.odb CHECK_SDC=constraints/$(1)_flow.sdc \
	  $$(ROUTER) -exit flow/common/check_placed.tcl > $$($(1)_ROOT)/check.log 2>&1 || { tail -20 $$($(1)_ROOT)/check.log; exit 1; }
	! grep -E "WARNING STA-[0-9]+\].* not found" $$($(1)_ROOT)/check.log
	test -s $$($(1)_SYNTH)/synth.log && ! grep -E "SDC-002" $$($(1)_SYNTH)/synth.log
	tail -1 $$($(1)_ROOT)/check.log

# Any target of the ORFS flow, such as clean_place to restart from placement after a change of its settings
$(1)-orfs-%: $$($(1)_INPUTS)
	$$($(1)_ORFS) $$*

# EQUIVALENCE
# The checker refuses paths through links and inputs in its own folder, so it runs in the real folder with its
# inputs one level below. Scan flops are compared with scan_en held low, and the scan outputs, which only the
# stitched netlist drives, are taken off both sides. The chain's lockup latches have no partner in the reference,
# so they are taken out of the netlist's copy. With register clock gating the synthesis's hints take the place of
# its stages, and the keys that the hints ask for are added to the job. The placed netlist is the default; the
# routed one is $(1)_EQ_NETLIST=$$($(1)_STAGES)/6_final.v.
$(1)_EQ := $$($(1)_ROOT)/eqcheck
$(1)_SCAN_OUTPUTS ?= scan_out
$(1)_SCAN_LATCHES ?= scan_lockup
$(1)_EQ_NETLIST ?= $$($(1)_STAGES)/3_3_place_gp.v
$(1)-equivalence: $$($(1)_EQ_NETLIST)
	rm -rf $$($(1)_EQ) && mkdir -p $$($(1)_EQ)/in
	$$(PYTHON) tools/drop_ports.py $$< $$($(1)_EQ)/in/net.v $$($(1)_SCAN_OUTPUTS) --latches $$($(1)_SCAN_LATCHES)
	cp -r $$($(1)_SYNTH)/$$(if $$($(1)_GATING),hints,stages) $$($(1)_EQ)/in/stages
	$$(SYNTHESIS) ref --top $$($(1)_TOP) $$(addprefix --lib ,$$(slow_libs)) $$(addprefix --remove-port ,$$($(1)_SCAN_OUTPUTS)) \
	  --findings $$($(1)_EQ)/in/ref.findings -o $$($(1)_EQ)/in/ref.v $$($(1)_FILES) 2> $$($(1)_EQ)/ref.log
	$$(PYTHON) -c 'import sys; libs = ", ".join("\x27%s\x27" % l for l in sys.argv[3:]); \
	  print(open(sys.argv[1]).read().replace("@TOP@", sys.argv[2]).replace("@LIBS@", libs), end="")' \
	  tools/eqcheck.yaml $$($(1)_TOP) $$(slow_libs) > $$($(1)_EQ)/job.yaml
	sed -n 's/^# the job needs //p' $$($(1)_EQ)/in/stages/hints.lec >> $$($(1)_EQ)/job.yaml
	cd $$$$(realpath $$($(1)_EQ)) && $$(EQUIVALENCE) --config job.yaml > eqcheck.log 2>&1; \
	  status=$$$$?; tail -5 eqcheck.log; exit $$$$status

# EARLY SIGN-OFF
$(1)-early: $$($(1)_STAGES)/3_3_place_gp.def
	$$(SIGNOFF) run signoff/$(1).toml -D build=$$(BUILD_DIR) --early $$< --out $$($(1)_ROOT)/signoff-early

# PICTURE
$(1)-picture: $$($(1)_STAGES)/3_5_place_dp.def
	mkdir -p doc/figures
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$$< PICTURE_LEFS="$$(CELL_LEFS)" PICTURE_OUT=$$($(1)_ROOT)/placed.png \
	  $$(VIEWER) -exit -no_init flow/common/picture.tcl > $$($(1)_ROOT)/picture.log 2>&1
	$$(IMAGE) $$($(1)_ROOT)/placed.png -colors 16 doc/figures/$(1)_placed.png

$(1)-picture-routed: $$($(1)_STAGES)/6_final.def
	mkdir -p doc/figures
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$$< PICTURE_LEFS="$$(CELL_LEFS)" PICTURE_OUT=$$($(1)_ROOT)/routed.png \
	  $$(VIEWER) -exit -no_init flow/common/picture.tcl > $$($(1)_ROOT)/picture.log 2>&1
	$$(IMAGE) $$($(1)_ROOT)/routed.png -colors 16 doc/figures/$(1)_routed.png

$$($(1)_STAGES)/3_3_place_gp.def $$($(1)_STAGES)/3_3_place_gp.v: | $(1)-gpl
$$($(1)_STAGES)/3_5_place_dp.def: | $(1)-place
$$($(1)_STAGES)/6_final.def: | $(1)-route
endef

# INSTALLED TOOLS
# The synthesis, layout, simulation, equivalence and sign-off tools come with the machine image and have no package,
# so CI checks for them before the first target that needs them.
.PHONY: tools-present
tools-present:
	@missing=0; \
	for tool in $(SIGNOFF) $(SYNTHESIS) laypnr poppy $(EQUIVALENCE) $(VIEWER) verilator; do \
	  command -v $$tool >/dev/null || { echo "missing tool: $$tool"; missing=1; }; \
	done; \
	test -d $(PLATFORM_DIR) || { echo "missing ASAP7 platform: $(PLATFORM_DIR)"; missing=1; }; \
	test $$missing -eq 0 && echo "tools present"
