# ECO 1: RELEASE 1.2
# The frozen sources stay as they are. Make copies rtl/, tb/, model/, designs/ and tests/cases/ to the ECO's
# source folder, applies the patches in eco/ in name order, writes the vectors again with the patched model, and
# points the copied design files at the copy. Files whose content is unchanged keep their dates, so a rerun
# rebuilds nothing downstream.
ECO1_DIR := $(BUILD_DIR)/eco1
ECO1_SRC := $(ECO1_DIR)/src
ECO1_PATCHES := $(sort $(wildcard eco/eco1_*.patch))
ECO1_CASES := $(patsubst tests/cases/%/README,%,$(shell grep -l 'model.stimulus' tests/cases/*/README))

.PHONY: eco1-source
eco1-source:
	rm -rf $(ECO1_DIR)/next && mkdir -p $(ECO1_DIR)/next/tests
	cp -r rtl tb model designs $(ECO1_DIR)/next/
	cp -r tests/cases $(ECO1_DIR)/next/tests/
	for p in $(ECO1_PATCHES); do patch -s -d $(ECO1_DIR)/next -p1 --no-backup-if-mismatch < $$p || exit 1; done
	cd $(ECO1_DIR)/next && pids=; for c in $(ECO1_CASES); do \
	  $(PYTHON) -m model.stimulus $$c tests/cases/$$c > /dev/null & pids="$$pids $$!"; done; \
	  status=0; for p in $$pids; do wait $$p || status=1; done; exit $$status
	$(PYTHON) eco/design_copy.py $(ECO1_DIR)/next/designs $(ECO1_SRC)
	mkdir -p $(ECO1_SRC)
	rsync -rc --delete $(ECO1_DIR)/next/ $(ECO1_SRC)/
	rm -rf $(ECO1_DIR)/next
