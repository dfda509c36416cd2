# the project's own checks beside sign-off; each writes its figures to build/checks/results
# and rewrites runs/checks.rst. The Makefile includes this file before it sets BUILD and the
# kit's files, so every variable here is expanded when a recipe runs.

CHECK_OPENROAD ?= openroad
CHECK_STA ?= sta
CHECK_DIR = $(BUILD)/checks
CHECK_RESULTS = $(CHECK_DIR)/results
CHECK_LEVELS := cpnc_bank cpnc
CHECK_CELL_MODELS = $(FLOW_HOME)/platforms/asap7/verilog/stdcell
CHECK_SRAM_MODEL := rtl/macro/fakeregfile_128x64.sv
CHECK_BANK_LEF = $(BUILD)/cpnc_bank/views/cpnc_bank.lef

# the newest layout of a level: the routed database once it exists, else the last stage
check_def = $(or $(wildcard $(BUILD)/$(1)/final.def),$(lastword $(sort $(wildcard $(BUILD)/$(1)/[1-9]_*.def))),$(BUILD)/$(1)/final.def)
check_netlist = $(or $(wildcard $(BUILD)/signoff/$(1)/layout/final.v),$(wildcard $(BUILD)/$(1)/final.v),$(lastword $(sort $(wildcard $(BUILD)/$(1)/[1-9]_*.v))),$(BUILD)/$(1)/final.v)
check_lefs = $(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS) $(if $(filter cpnc,$(1)),$(CHECK_BANK_LEF))
# chains are judged from the stitch stage on
check_unstitched = $(filter %/1_floorplan.def %/2_scan.def %/3_global_place.def,$(1))

# after each check: the record, and the check's own status
check_record = $(PYTHON) scripts/checks/record.py --results $(CHECK_RESULTS) --output runs/checks.rst

.PHONY: checks check-ci check-clocks check-power check-fourstate check-fourstate-rtl check-fourstate-netlist \
  $(addprefix check-floorplan-,$(CHECK_LEVELS)) $(addprefix check-slvt-,$(CHECK_LEVELS)) \
  $(addprefix check-scan-,$(CHECK_LEVELS))

# every check; one that fails does not stop the others
checks:
	$(MAKE) -k $(addprefix check-floorplan-,$(CHECK_LEVELS)) $(addprefix check-slvt-,$(CHECK_LEVELS)) \
	  check-fourstate $(addprefix check-scan-,$(CHECK_LEVELS)) check-clocks check-power

# the checks of every landing, on the partition as the CI flow places it
check-ci:
	$(MAKE) -k check-floorplan-cpnc_bank check-slvt-cpnc_bank check-fourstate-rtl

# floorplan and scan settings of a placed or routed level
$(addprefix check-floorplan-,$(CHECK_LEVELS)): check-floorplan-%:
	@mkdir -p $(CHECK_RESULTS)
	@def=$(call check_def,$*); \
	CHECK_RESULTS=$(CHECK_RESULTS) $(CHECK_OPENROAD) -python -no_init -no_splash -exit scripts/checks/floorplan.py \
	  --level $* --def $$def $(addprefix --lef ,$(call check_lefs,$*)) \
	  $$(if [ -z "$(call check_unstitched,$(call check_def,$*))" ]; then echo --require-stitched; fi) \
	  2>&1 | grep -v '^\[INFO'; status=$${PIPESTATUS[0]}; \
	$(check_record) > /dev/null; exit $$status

# SLVT share of a level's cells; the top's is also given for the whole design
$(addprefix check-slvt-,$(CHECK_LEVELS)): check-slvt-%:
	@mkdir -p $(CHECK_RESULTS)
	@CHECK_RESULTS=$(CHECK_RESULTS) $(PYTHON) scripts/checks/slvt.py $(call check_netlist,$*) --top $* \
	  $(if $(filter cpnc,$*),--partition $(call check_netlist,cpnc_bank)); status=$$?; \
	$(check_record) > /dev/null; exit $$status

# four-state run: control outputs known once the reset has acted, dark and then lit
check-fourstate:
	$(MAKE) -k check-fourstate-rtl check-fourstate-netlist

check-fourstate-rtl: CHECK_FOURSTATE_FILES = $(RTL_FILES) $(CHECK_SRAM_MODEL) \
  $(CHECK_CELL_MODELS)/asap7sc7p5t_SEQ_RVT_TT_220101.v
check-fourstate-netlist: CHECK_FOURSTATE_FILES = $(shell cat $(CHECK_DIR)/cells.f 2>/dev/null) \
  $(BUILD)/cpnc/synth.v $(BUILD)/cpnc_bank/synth.v $(CHECK_SRAM_MODEL)
check-fourstate-netlist: check-cell-models

check-fourstate-rtl check-fourstate-netlist: check-fourstate-%:
	@mkdir -p $(CHECK_RESULTS) $(CHECK_DIR)/fourstate_$*
	@printf '%s\n' $(CHECK_FOURSTATE_FILES) tests/fourstate/cpnc_fourstate_tb.sv > $(CHECK_DIR)/fourstate_$*/files.f
	@rm -f $(CHECK_DIR)/fourstate_$*/trace.vcd
	@bash tools/simulate.sh $(CHECK_DIR)/fourstate_$* cpnc_fourstate_tb $(CHECK_DIR)/fourstate_$*/files.f \
	  +vcd=$(CHECK_DIR)/fourstate_$*/trace.vcd; status=$$?; \
	CHECK_RESULTS=$(CHECK_RESULTS) $(PYTHON) scripts/checks/fourstate.py $(CHECK_DIR)/fourstate_$*/trace.vcd \
	  --level $* --status $$status; status=$$?; \
	$(check_record) > /dev/null; exit $$status

.PHONY: check-cell-models
check-cell-models:
	@$(PYTHON) scripts/checks/cell_models.py --output $(CHECK_DIR)/cells --list $(CHECK_DIR)/cells.f > /dev/null

# scan shift through every chain of a stitched level
$(addprefix check-scan-,$(CHECK_LEVELS)): check-scan-%:
	@mkdir -p $(CHECK_RESULTS)
	@netlist=$(call check_netlist,$*); work=$(CHECK_DIR)/scan_$*; \
	export CHECK_RESULTS=$(CHECK_RESULTS); \
	$(PYTHON) scripts/checks/scan_shift.py prepare --level $* --netlist $$netlist --chains $(BUILD)/$*/scan_chains.txt \
	  $(if $(filter cpnc,$*),--partition-netlist $(call check_netlist,cpnc_bank)) --work $$work; status=$$?; \
	if [ $$status -eq 0 ]; then \
	  bash tools/simulate.sh $$work scan_shift_tb $$work/files.f; \
	  $(PYTHON) scripts/checks/scan_shift.py judge --level $* --netlist $$netlist --chains $(BUILD)/$*/scan_chains.txt \
	    --work $$work --status $$?; status=$$?; \
	fi; \
	$(check_record) > /dev/null; exit $$status
