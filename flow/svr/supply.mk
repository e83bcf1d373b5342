# SUPPLY SITE SPACING
# The sign-off drop check on the routed top with its supply sites every 10.8 um along each M9 strap, as signed
# off, and with every second and every fourth of them. Each spacing has its own copy of the top's sign-off
# configuration and its own run folder, and the project's configuration is left as it is. A drop over the limit
# is a figure of the table. A run that leaves no drop figure fails the target. Included by the Makefile after
# tools/top.mk.
SUPPLY_SPACINGS ?= 10.8 21.6 43.2
SUPPLY_DIR ?= $(BUILD_DIR)/supply_spacing
SUPPLY_DEF ?= $(svr_STAGES)/6_final.def
SUPPLY_LIMIT_PCT := $(shell sed -n 's/^ir_drop_pct *= *\([0-9.]*\).*/\1/p' signoff/svr.limits.toml)

.PHONY: supply-spacing $(addprefix supply-spacing-,$(SUPPLY_SPACINGS))

supply-spacing: $(addprefix supply-spacing-,$(SUPPLY_SPACINGS))
	$(PYTHON) flow/svr/bumps.py --limit $(SUPPLY_LIMIT_PCT) --out $(SUPPLY_DIR)/supply_spacing.rst \
	  $(foreach spacing,$(SUPPLY_SPACINGS),--run $(spacing) $(SUPPLY_DIR)/$(spacing)/svr.toml \
	  $(SUPPLY_DIR)/$(spacing)/signoff/report.json)

# The sign-off command exits 1 when the drop is over the limit, so its figure, not its status, decides.
$(addprefix supply-spacing-,$(SUPPLY_SPACINGS)): supply-spacing-%: $(SUPPLY_DEF) signoff/svr.toml flow/svr/bumps.py
	rm -rf $(SUPPLY_DIR)/$* && mkdir -p $(SUPPLY_DIR)/$*
	$(PYTHON) flow/svr/bumps.py --def $(SUPPLY_DEF) --spacing $* --config signoff/svr.toml --out $(SUPPLY_DIR)/$*/svr.toml
	$(SIGNOFF) run $(SUPPLY_DIR)/$*/svr.toml -D build=$(BUILD_DIR) $(svr_SIGNOFF_VARS) --only ir -j $(SIGNOFF_JOBS) \
	  --out $(SUPPLY_DIR)/$*/signoff > $(SUPPLY_DIR)/$*/signoff.log 2>&1 || true
	grep -A3 '^[A-Z/]* *ir ' $(SUPPLY_DIR)/$*/signoff.log || tail -5 $(SUPPLY_DIR)/$*/signoff.log
	test -s $(SUPPLY_DIR)/$*/signoff/report.json
