# Release 1.3.4: the deskew's alignment fix as patches in eco/, stacked on release 1.3.3's and
# applied to a copy of the frozen files under build/eco4/src. The Makefile includes this file after
# mk/eco3_patch.mk.

ECO4_DIR = $(BUILD)/eco4
ECO4_SRC = $(ECO4_DIR)/src
ECO4_PATCHES := $(ECO3_PATCHES) eco/deskew_rtl.patch eco/deskew_tb.patch eco/deskew_doc.patch
ECO4_BASE = $(ECO3_BASE)
ECO4_RTL_FILES = $(ECO4_SRC)/rtl/cpnc_pkg.sv $(filter-out %/cpnc_pkg.sv,$(sort $(wildcard $(ECO4_SRC)/rtl/*.sv)))

.PHONY: eco4-patch

eco4-patch: $(ECO4_SRC)/applied

$(ECO4_DIR)/src.inputs: FORCE
	@$(PYTHON) scripts/stamp.py $@ $(ECO4_PATCHES) $(ECO4_BASE) $(ECO_CASES)

$(ECO4_SRC)/applied: $(ECO4_DIR)/src.inputs
	@rm -rf $(ECO4_SRC)
	@mkdir -p $(ECO4_SRC)
	@tar -cf - $(ECO4_BASE) tests/cases | tar -xf - -C $(ECO4_SRC)
	@for patch in $(ECO4_PATCHES); do \
	  if ! patch -p1 --batch --forward --fuzz=0 --no-backup-if-mismatch --reject-file=- -d $(ECO4_SRC) \
	    -i $(abspath $$patch) > $(ECO4_DIR)/patch.log 2>&1; then \
	    cat $(ECO4_DIR)/patch.log; rm -rf $(ECO4_SRC); \
	    echo "eco4-patch: $$patch does not apply to the base files"; exit 1; \
	  fi; \
	  echo "eco4-patch: applied $$patch"; \
	done
	@touch $@
