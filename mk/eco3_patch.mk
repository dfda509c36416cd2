# Release 1.3.3: the partition's bank reset fix as patches in eco/, stacked on release 1.3.2's and
# applied to a copy of the frozen files under build/eco3/src. The Makefile includes this file after
# mk/eco2_patch.mk.

ECO3_DIR = $(BUILD)/eco3
ECO3_SRC = $(ECO3_DIR)/src
ECO3_PATCHES := $(ECO2_PATCHES) eco/capture_rtl.patch eco/capture_tb.patch eco/capture_doc.patch
ECO3_BASE = $(ECO2_BASE) doc/datapath.rst $(sort $(wildcard tests/unit/capture/* tests/unit/reset_sync/*))
ECO3_RTL_FILES = $(ECO3_SRC)/rtl/cpnc_pkg.sv $(filter-out %/cpnc_pkg.sv,$(sort $(wildcard $(ECO3_SRC)/rtl/*.sv)))

.PHONY: eco3-patch

eco3-patch: $(ECO3_SRC)/applied

$(ECO3_DIR)/src.inputs: FORCE
	@$(PYTHON) scripts/stamp.py $@ $(ECO3_PATCHES) $(ECO3_BASE) $(ECO_CASES)

$(ECO3_SRC)/applied: $(ECO3_DIR)/src.inputs
	@rm -rf $(ECO3_SRC)
	@mkdir -p $(ECO3_SRC)
	@tar -cf - $(ECO3_BASE) tests/cases | tar -xf - -C $(ECO3_SRC)
	@for patch in $(ECO3_PATCHES); do \
	  if ! patch -p1 --batch --forward --fuzz=0 --no-backup-if-mismatch --reject-file=- -d $(ECO3_SRC) \
	    -i $(abspath $$patch) > $(ECO3_DIR)/patch.log 2>&1; then \
	    cat $(ECO3_DIR)/patch.log; rm -rf $(ECO3_SRC); \
	    echo "eco3-patch: $$patch does not apply to the base files"; exit 1; \
	  fi; \
	  echo "eco3-patch: applied $$patch"; \
	done
	@touch $@
