# TIMING MODELS AGAINST FLAT TIMING: LAYPNR SESSIONS
# One laypnr session for each kind, mode and corner (checks/models_flat.tcl), so that no view takes another
# corner's delays. Included after checks/models.mk, which names the inputs and judges the results, and after
# tools/checks.mk, which sets the timer.

# The models were written from each mode's SDC without its driving cell, as tools/views.mk does
$(MODELS_DIR)/svr_%_model.sdc: constraints/svr_%.sdc
	mkdir -p $(@D)
	grep -v set_driving_cell $< > $@

# models_session: $(1) kind, $(2) mode
define models_session
.PRECIOUS: $$(MODELS_DIR)/$(1)_$(2)_%.txt

$$(MODELS_DIR)/$(1)_$(2)_%.txt: $$(call models_inputs_$(1),$(2)) checks/models_flat.tcl checks/load_design.tcl
	mkdir -p $$(@D)
	TIMING_LEVEL=svr TIMING_MODE=$(2) TIMING_CORNER=$$* TIMING_TOP=svr TIMING_LEFS="$$(models_lefs_$(1))" \
	TIMING_LIBS="$$(call models_libs_$(1),$$*)" TIMING_NETLISTS="$$(models_netlists_$(1))" \
	TIMING_SPEF=$$(MODELS_TOP_SPEF) TIMING_BLOCK=$$(models_block_$(1)) TIMING_BLOCK_SPEF=$$(MODELS_LANE_SPEF) \
	TIMING_SDC=$$(call models_sdc_$(1),$(2)) MODELS_SESSION=$(1)_$(2)_$$* MODELS_CLOCK=$$(models_clock_$(2)) \
	MODELS_LANE=svr_lane MODELS_MEASURE="$$(models_measure_$(1)_$(2))" \
	MODELS_MEAN_CLOCKS="$$(models_mean_clocks_$(2))" MODELS_FORWARDED="$$(models_forwarded_$(2))" \
	MODELS_RESULTS=$$@.tmp \
	  $$(TIMER) -exit -threads $$(THREADS) checks/models_flat.tcl > $$(basename $$@).log 2>&1 \
	  || { tail -20 $$(basename $$@).log; exit 1; }
	mv $$@.tmp $$@
endef

$(foreach kind,$(MODELS_KINDS),$(foreach mode,$(MODELS_MODES),$(eval $(call models_session,$(kind),$(mode)))))
