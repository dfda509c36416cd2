# Release 1.3.2: the core-reset fixes as patches in eco/, stacked on release 1.3.1's and applied to
# a copy of the frozen files under build/eco2/src. The Makefile includes this file after
# mk/eco_patch.mk.

ECO2_DIR = $(BUILD)/eco2
ECO2_SRC = $(ECO2_DIR)/src
ECO2_PATCHES := $(ECO_PATCHES) eco/reset_rtl.patch eco/reset_model.patch eco/reset_tb.patch \
  eco/reset_doc.patch
ECO2_BASE = $(ECO_BASE) doc/specification.rst doc/integration.rst $(sort $(wildcard tests/unit/clock_root/*))
ECO2_DESIGN := designs/cpnc_eco2.json
ECO2_RTL_FILES = $(addprefix $(ECO2_SRC)/,$(RTL_FILES))

.PHONY: eco2-patch

eco2-patch: $(ECO2_SRC)/applied

$(ECO2_DIR)/src.inputs: FORCE
	@$(PYTHON) scripts/stamp.py $@ $(ECO2_PATCHES) $(ECO2_BASE) $(ECO_CASES)

$(ECO2_SRC)/applied: $(ECO2_DIR)/src.inputs
	@rm -rf $(ECO2_SRC)
	@mkdir -p $(ECO2_SRC)
	@tar -cf - $(ECO2_BASE) tests/cases | tar -xf - -C $(ECO2_SRC)
	@for patch in $(ECO2_PATCHES); do \
	  if ! patch -p1 --batch --forward --fuzz=0 --no-backup-if-mismatch --reject-file=- -d $(ECO2_SRC) \
	    -i $(abspath $$patch) > $(ECO2_DIR)/patch.log 2>&1; then \
	    cat $(ECO2_DIR)/patch.log; rm -rf $(ECO2_SRC); \
	    echo "eco2-patch: $$patch does not apply to the base files"; exit 1; \
	  fi; \
	  echo "eco2-patch: applied $$patch"; \
	done
	@touch $@
