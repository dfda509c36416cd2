# the project's own checks beside sign-off; each writes its figures to build/checks/results
# and rewrites runs/checks.rst. The Makefile includes this file before it sets BUILD and the
# kit's files, so every variable here is expanded when a recipe runs.

CHECK_OPENROAD ?= openroad
CHECK_DIR = $(BUILD)/checks
CHECK_RESULTS = $(CHECK_DIR)/results
CHECK_LEVELS := cpnc_bank cpnc
CHECK_CELL_MODELS = $(FLOW_HOME)/platforms/asap7/verilog/stdcell
CHECK_SRAM_MODEL := rtl/macro/fakeregfile_128x64.sv
CHECK_BANK_VIEWS = $(BUILD)/cpnc_bank/views
CHECK_BANK_LEF = $(CHECK_BANK_VIEWS)/cpnc_bank.lef
CHECK_BANK_SDC := constraints/cpnc_bank.sdc
# the partition's constraints whose inner exceptions flat timing applies to each instance
CHECK_BANK_SDCS = $(CHECK_BANK_SDC)

# sign-off's output of each level, which holds the routed netlist and extracted parasitics
CHECK_SIGNOFF_cpnc_bank ?= $(BUILD)/signoff/cpnc_bank
CHECK_SIGNOFF_cpnc ?= $(BUILD)/signoff/cpnc

# the newest layout of a level: the routed database once it exists, else the last stage
check_def = $(or $(CHECK_DEF_$(1)),$(wildcard $(BUILD)/$(1)/final.def),$(lastword $(sort $(wildcard $(BUILD)/$(1)/[1-9]_*.def))),$(BUILD)/$(1)/final.def)
check_netlist = $(or $(wildcard $(CHECK_SIGNOFF_$(1))/layout/final.v),$(wildcard $(BUILD)/$(1)/final.v),$(lastword $(sort $(wildcard $(BUILD)/$(1)/[1-9]_*.v))),$(BUILD)/$(1)/final.v)
check_lefs = $(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS) $(if $(filter cpnc,$(1)),$(CHECK_BANK_LEF))
# the chain list that a level's stitch stage wrote
check_chains = $(or $(CHECK_CHAINS_$(1)),$(BUILD)/$(1)/scan_chains.txt)
# chains are judged from the stitch stage on
check_unstitched = $(filter %/1_floorplan.def %/2_scan.def %/3_global_place.def %/3_spares.def,$(1))

# after each check: the record, and the check's own status
CHECK_RECORD ?= runs/checks.rst
check_record = $(PYTHON) scripts/checks/record.py --results $(CHECK_RESULTS) --output $(CHECK_RECORD)

.PHONY: checks check-ci check-clocks check-power check-fourstate check-fourstate-rtl check-fourstate-netlist \
  $(addprefix check-floorplan-,$(CHECK_LEVELS)) $(addprefix check-slvt-,$(CHECK_LEVELS)) \
  $(addprefix check-scan-,$(CHECK_LEVELS))

# every check; one that fails does not stop the others
checks:
	$(MAKE) -k $(addprefix check-floorplan-,$(CHECK_LEVELS)) $(addprefix check-slvt-,$(CHECK_LEVELS)) \
	  check-fourstate $(addprefix check-scan-,$(CHECK_LEVELS)) check-clocks check-power

# the checks that apply to the top changed by the metal-only ECO of release 1.3.1, on its
# sign-off output beside the unchanged partition, recorded apart from the base's
.PHONY: checks-eco
checks-eco:
	$(MAKE) -k check-floorplan-cpnc check-slvt-cpnc check-clocks check-power \
	  CHECK_SIGNOFF_cpnc=$(BUILD)/signoff/cpnc_eco CHECK_DEF_cpnc=$(BUILD)/cpnc_eco/final.def \
	  CHECK_DIR=$(BUILD)/checks_eco CHECK_RECORD=runs/checks_eco.rst

# the same checks on the top changed again by release 1.3.2, with the scan shift through its chains
.PHONY: checks-eco2
checks-eco2:
	$(MAKE) -k check-floorplan-cpnc check-slvt-cpnc check-scan-cpnc check-clocks check-power \
	  CHECK_SIGNOFF_cpnc=$(BUILD)/signoff/cpnc_eco2 CHECK_DEF_cpnc=$(BUILD)/cpnc_eco2/final.def \
	  CHECK_DIR=$(BUILD)/checks_eco2 CHECK_RECORD=runs/checks_eco2.rst

# Every check on release 1.3.3: the changed partition with its views under the top of release
# 1.3.2, both on their sign-off output; the four-state run is eco3-fourstate on the patched RTL.
.PHONY: checks-eco3
checks-eco3:
	$(MAKE) -k $(addprefix check-floorplan-,$(CHECK_LEVELS)) $(addprefix check-slvt-,$(CHECK_LEVELS)) \
	  $(addprefix check-scan-,$(CHECK_LEVELS)) check-clocks check-power \
	  CHECK_SIGNOFF_cpnc_bank=$(BUILD)/signoff/cpnc_bank_eco3 CHECK_DEF_cpnc_bank=$(BUILD)/cpnc_bank_eco3/final.def \
	  CHECK_BANK_VIEWS=$(BUILD)/cpnc_bank_eco3/views CHECK_BANK_SDCS="$(CHECK_BANK_SDC) constraints/cpnc_bank_eco3.sdc" \
	  CHECK_SIGNOFF_cpnc=$(BUILD)/signoff/cpnc_eco3 CHECK_DEF_cpnc=$(BUILD)/cpnc_eco3/final.def \
	  CHECK_DIR=$(BUILD)/checks_eco3 CHECK_RECORD=runs/checks_eco3.rst

# Every check on release 1.3.4: release 1.3.3's partition and the top laid out again, both on
# their sign-off output, with the top's own chain list; the four-state run is eco4-fourstate.
.PHONY: checks-eco4
checks-eco4:
	$(MAKE) -k $(addprefix check-floorplan-,$(CHECK_LEVELS)) $(addprefix check-slvt-,$(CHECK_LEVELS)) \
	  $(addprefix check-scan-,$(CHECK_LEVELS)) check-clocks check-power \
	  CHECK_SIGNOFF_cpnc_bank=$(BUILD)/signoff/cpnc_bank_eco4 CHECK_DEF_cpnc_bank=$(BUILD)/cpnc_bank_eco3/final.def \
	  CHECK_BANK_VIEWS=$(BUILD)/cpnc_bank_eco3/views CHECK_BANK_SDCS="$(CHECK_BANK_SDC) constraints/cpnc_bank_eco3.sdc" \
	  CHECK_SIGNOFF_cpnc=$(BUILD)/signoff/cpnc_eco4 CHECK_DEF_cpnc=$(BUILD)/eco4_flow/cpnc/final.def \
	  CHECK_CHAINS_cpnc=$(BUILD)/eco4_flow/cpnc/scan_chains.txt \
	  CHECK_DIR=$(BUILD)/checks_eco4 CHECK_RECORD=runs/checks_eco4.rst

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
	$(PYTHON) scripts/checks/scan_shift.py prepare --level $* --netlist $$netlist --chains $(call check_chains,$*) \
	  $(if $(filter cpnc,$*),--partition-netlist $(call check_netlist,cpnc_bank)) --work $$work; status=$$?; \
	if [ $$status -eq 0 ]; then \
	  bash tools/simulate.sh $$work scan_shift_tb $$work/files.f; \
	  $(PYTHON) scripts/checks/scan_shift.py judge --level $* --netlist $$netlist --chains $(call check_chains,$*) \
	    --work $$work --status $$?; status=$$?; \
	fi; \
	$(check_record) > /dev/null; exit $$status

# The shift must fail on a copy of the partition's netlist without its lock-up latch, the net that
# the latch drove joined to its input. The falling-edge flop behind it then takes the new bit of its
# rising neighbour half a cycle later, a copy, and that chain shifts one stage short of its list.
CHECK_SCAN_DEMO = $(CHECK_DIR)/scan_lockup_demo

.PHONY: check-scan-lockup-demo
check-scan-lockup-demo:
	@mkdir -p $(CHECK_SCAN_DEMO)
	@netlist=$(call check_netlist,cpnc_bank); copy=$(CHECK_SCAN_DEMO)/cpnc_bank.v; \
	chains=$(BUILD)/cpnc_bank/scan_chains.txt; work=$(CHECK_SCAN_DEMO)/work; \
	awk 'NR == FNR { \
	       if ($$0 ~ /^ DLL[^ ]+ scan_lockup_/) { inside = 1; text = "" } \
	       if (inside) { \
	         text = text $$0; \
	         if ($$0 ~ /\);[ ]*$$/) { \
	           inside = 0; input = text; output = text; \
	           sub(/.*\.D\(/, "", input); sub(/\).*/, "", input); sub(/.*\.Q\(/, "", output); sub(/\).*/, "", output); \
	           joined["(" output ")"] = "(" input ")"; print "check-scan-lockup-demo: removed the latch driving " output " from " input > "/dev/stderr" \
	         } \
	       } \
	       next \
	     } \
	     /^ DLL[^ ]+ scan_lockup_/ { skip = 1 } \
	     skip { if ($$0 ~ /\);[ ]*$$/) skip = 0; next } \
	     { for (from in joined) while ((at = index($$0, from)) > 0) $$0 = substr($$0, 1, at - 1) joined[from] substr($$0, at + length(from)); print }' \
	  $$netlist $$netlist > $$copy; \
	latches=$$(grep -c '^ DLL[^ ]* scan_lockup_' $$netlist); \
	if [ $$latches -eq 0 ] || grep -q '^ DLL[^ ]* scan_lockup_' $$copy; then \
	  echo "check-scan-lockup-demo: $$netlist has no lock-up latch to remove, or the copy kept one"; exit 1; \
	fi; \
	$(PYTHON) scripts/checks/scan_shift.py prepare --level cpnc_bank --netlist $$copy --chains $$chains --work $$work || exit 1; \
	bash tools/simulate.sh $$work scan_shift_tb $$work/files.f; \
	$(PYTHON) scripts/checks/scan_shift.py judge --level cpnc_bank --netlist $$copy --chains $$chains --work $$work \
	  --status $$? > $(CHECK_SCAN_DEMO)/judgement.txt; status=$$?; \
	grep ': chain ' $(CHECK_SCAN_DEMO)/judgement.txt; \
	failed=$$(grep -c '^scan cpnc_bank: chain .* falling edge.*: FAIL$$' $(CHECK_SCAN_DEMO)/judgement.txt); \
	others=$$(grep -c '^scan cpnc_bank: .*: FAIL$$' $(CHECK_SCAN_DEMO)/judgement.txt); \
	if [ $$status -eq 1 ] && [ $$failed -eq $$latches ] && [ $$others -eq $$failed ]; then \
	  echo "check-scan-lockup-demo: the shift failed on each chain whose lock-up latch was removed, and only there, as it must"; \
	else \
	  echo "check-scan-lockup-demo: the shift did not fail as it must (status $$status, $$failed of $$latches chains)"; exit 1; \
	fi

# flat timing of both levels: clock insertion and skew, the Gray pointer buses, worst paths.
# A level that sign-off has run whole is timed on its routed netlist and extracted parasitics,
# the other on its newest layout with wires estimated from the placement.
CHECK_TIMER = $(pnr_run)
check_signoff_spef = $(CHECK_SIGNOFF_$(1))/parasitics/$(2).spef
check_level_routed = $(and $(wildcard $(CHECK_SIGNOFF_$(1))/layout/final.v),$(wildcard $(call check_signoff_spef,$(1),SS)),\
  $(wildcard $(call check_signoff_spef,$(1),FF)),$(wildcard $(call check_signoff_spef,$(1),TT)))
check_flat_netlist = $(if $(call check_level_routed,$(1)),$(CHECK_SIGNOFF_$(1))/layout/final.v,$(patsubst %.def,%.v,$(call check_def,$(1))))
check_flat_spef = $(if $(call check_level_routed,$(1)),$(call check_signoff_spef,$(1),$(2)),$(CHECK_DIR)/parasitics/$(1).spef)
check_basis = $(if $(and $(call check_level_routed,cpnc),$(call check_level_routed,cpnc_bank)),routed,placement)
check_source = $(if $(call check_level_routed,$(1)),the routed netlist and extracted parasitics in $(CHECK_SIGNOFF_$(1)),$(call check_def,$(1)) with wires estimated from the layout)
check_layouts = partition: $(call check_source,cpnc_bank); top: $(call check_source,cpnc)

# clock trees are built from the clock tree stage on
check_before_tree = $(if $(call check_level_routed,$(1)),,$(filter %/1_floorplan.def %/2_scan.def %/3_global_place.def \
  %/3_spares.def %/3_stitch.def %/4_place.def,$(call check_def,$(1))))
check_trees = $(if $(strip $(foreach level,$(CHECK_LEVELS),$(call check_before_tree,$(level)))),missing,built)

# a level's parasitics estimated from its placement, redone when the layout is newer
define check_estimate
	def=$(call check_def,$(1)); spef=$(CHECK_DIR)/parasitics/$(1).spef; mkdir -p $(CHECK_DIR)/parasitics; \
	if [ ! -f $$def ]; then echo "checks: $$def does not exist"; exit 1; fi; \
	if [ ! $$spef -nt $$def ]; then \
	  CHECK_DEF=$$def CHECK_LEFS="$(call check_lefs,$(1))" CHECK_LIBS="$(LIBS_SS) $(if $(filter cpnc,$(1)),$(CHECK_BANK_VIEWS)/cpnc_bank_ss.lib)" \
	  CHECK_SPEF=$$spef $(CHECK_TIMER) scripts/checks/estimate_parasitics.tcl > $(CHECK_DIR)/parasitics/$(1).log 2>&1 \
	  || { tail -5 $(CHECK_DIR)/parasitics/$(1).log; rm -f $$spef; exit 1; }; \
	fi
endef

# the parasitics that a level lacks, estimated; sets status on a failure
check_estimates = $(foreach level,$(CHECK_LEVELS),$(if $(call check_level_routed,$(level)),,( $(call check_estimate,$(level)) ) || status=1;))

check-clocks:
	@mkdir -p $(CHECK_RESULTS) $(CHECK_DIR)/clocks
	@rm -f $(CHECK_DIR)/clocks/*.log
	@status=0; \
	$(check_estimates) \
	for corner in SS FF; do \
	  if [ $$corner = SS ]; then libs="$(LIBS_SS)"; else libs="$(LIBS_FF)"; fi; \
	  for mode in func shift; do \
	    [ $$status -eq 0 ] || break; \
	    echo "clocks: $$mode mode at $$corner"; \
	    CHECK_MODE=$$mode CHECK_CORNER=$$corner CHECK_LIBS="$$libs" \
	      CHECK_NETLISTS="$(call check_flat_netlist,cpnc_bank) $(call check_flat_netlist,cpnc)" \
	      CHECK_SPEFS="$(call check_flat_spef,cpnc,$$corner) $(call check_flat_spef,cpnc_bank,$$corner)" \
	      CHECK_BANK_LIB=$(CHECK_BANK_VIEWS)/cpnc_bank_$${corner,,}.lib CHECK_TREES=$(check_trees) \
	      CHECK_BANK_SDCS="$(CHECK_BANK_SDCS)" CHECK_REPORTS=$(CHECK_DIR)/clocks $(CHECK_TIMER) scripts/checks/clocks.tcl \
	      > $(CHECK_DIR)/clocks/$${mode}_$${corner,,}.log 2>&1 || { status=$$?; tail -5 $(CHECK_DIR)/clocks/$${mode}_$${corner,,}.log; }; \
	  done; \
	done; \
	CHECK_RESULTS=$(CHECK_RESULTS) $(PYTHON) scripts/checks/clocks.py --measures $(CHECK_DIR)/clocks --basis $(check_basis) \
	  --layouts "$(check_layouts)" --trees $(check_trees) --constraints $(CHECK_BANK_SDC) --status $$status; status=$$?; \
	$(check_record) > /dev/null; exit $$status

# The judgement of check-clocks must fail on the core_gclk pair of a copy of the partition's
# constraints whose offset is moved by 30 ps, on the measurements of the last check-clocks.
# The early edges then fall under the window at both corners.
CHECK_GCLK_DEMO = $(CHECK_DIR)/clocks_gclk_demo
CHECK_GCLK_DEMO_SHIFT := 30

.PHONY: check-clocks-gclk-demo
check-clocks-gclk-demo:
	@mkdir -p $(CHECK_GCLK_DEMO)
	@awk '$$1 == "set" && $$2 == "gclk_offset" { $$3 += $(CHECK_GCLK_DEMO_SHIFT) } { print }' $(CHECK_BANK_SDC) \
	  > $(CHECK_GCLK_DEMO)/cpnc_bank.sdc
	@diff $(CHECK_BANK_SDC) $(CHECK_GCLK_DEMO)/cpnc_bank.sdc | grep '^>' | sed 's/^> */check-clocks-gclk-demo: doctored line: /'
	@$(PYTHON) scripts/checks/clocks.py --measures $(CHECK_DIR)/clocks --basis $(check_basis) --layouts "$(check_layouts)" \
	  --trees $(check_trees) --constraints $(CHECK_GCLK_DEMO)/cpnc_bank.sdc > $(CHECK_GCLK_DEMO)/judgement.txt; status=$$?; \
	grep 'core_gclk' $(CHECK_GCLK_DEMO)/judgement.txt; \
	failed=$$(grep -c '^clocks cpnc: core_gclk early edge .*: FAIL$$' $(CHECK_GCLK_DEMO)/judgement.txt); \
	if [ $$status -eq 1 ] && [ $$failed -eq 2 ]; then \
	  echo "check-clocks-gclk-demo: the judgement failed on the moved offset at both corners, as it must"; \
	else \
	  echo "check-clocks-gclk-demo: the judgement did not fail on the moved offset (status $$status)"; exit 1; \
	fi

# idle power against full load: the dark and workload runs of tests/power on the netlists
# that are timed, their activity read with the parasitics at SS and TT
check-power: check-cell-models
	@mkdir -p $(CHECK_RESULTS) $(CHECK_DIR)/power
	@rm -f $(CHECK_DIR)/power/*.rpt
	@status=0; work=$(CHECK_DIR)/power; \
	netlists="$(call check_flat_netlist,cpnc_bank) $(call check_flat_netlist,cpnc)"; \
	$(check_estimates) \
	{ cat $(CHECK_DIR)/cells.f; printf '%s\n' $$netlists $(CHECK_SRAM_MODEL) tests/power/cpnc_power_tb.sv; } > $$work/files.f; \
	for run in dark workload; do \
	  [ $$status -eq 0 ] || break; \
	  echo "power: $$run run"; \
	  rm -f $$work/$$run.vcd; \
	  bash tools/simulate.sh $$work/$$run cpnc_power_tb $$work/files.f +test=$$run +vcd=$$work/$$run.vcd || status=1; \
	done; \
	for corner in SS TT; do \
	  if [ $$corner = SS ]; then libs="$(LIBS_SS)"; else libs="$(LIBS_TT)"; fi; \
	  for run in dark workload; do \
	    [ $$status -eq 0 ] || break; \
	    echo "power: $$run at $$corner"; \
	    CHECK_CORNER=$$corner CHECK_LIBS="$$libs" CHECK_NETLISTS="$$netlists" \
	      CHECK_SPEFS="$(call check_flat_spef,cpnc,$$corner) $(call check_flat_spef,cpnc_bank,$$corner)" \
	      CHECK_BANK_LIB=$(CHECK_BANK_VIEWS)/cpnc_bank_$${corner,,}.lib CHECK_VCD=$$work/$$run.vcd CHECK_TREES=$(check_trees) \
	      CHECK_SCOPE=cpnc_power_tb/dut CHECK_REPORT=$$work/$${run}_$${corner,,}.rpt $(CHECK_TIMER) scripts/checks/power.tcl \
	      > $$work/$${run}_$${corner,,}.log 2>&1 || { status=1; tail -5 $$work/$${run}_$${corner,,}.log; }; \
	  done; \
	done; \
	CHECK_RESULTS=$(CHECK_RESULTS) $(PYTHON) scripts/checks/power.py --reports $$work --basis $(check_basis) \
	  --layouts "$(check_layouts)" --trees $(check_trees) --netlists "$$netlists" --status $$status; status=$$?; \
	$(check_record) > /dev/null; exit $$status

# Power by function and leakage by threshold voltage, on the activity, netlists and
# parasitics of check-power, which must have run on the current layouts. POWER_BEFORE
# names a copy of an earlier breakdown.json to compare with, kept outside the output,
# which each run deletes first.
POWER_ACTIVITY ?= $(CHECK_DIR)/power
POWER_BEFORE ?=

.PHONY: power-breakdown
power-breakdown:
	@mkdir -p $(CHECK_DIR)/power/breakdown
	@status=0; work=$(CHECK_DIR)/power/breakdown; \
	netlists="$(call check_flat_netlist,cpnc_bank) $(call check_flat_netlist,cpnc)"; \
	for run in dark workload; do \
	  vcd=$(POWER_ACTIVITY)/$$run.vcd; \
	  if [ ! -f $$vcd ]; then echo "power breakdown: $$vcd does not exist (make check-power writes it)"; exit 1; fi; \
	  for netlist in $$netlists; do \
	    if [ ! $$vcd -nt $$netlist ]; then echo "power breakdown: $$vcd is older than $$netlist"; exit 1; fi; \
	  done; \
	done; \
	$(check_estimates) \
	rm -f $$work/*.rpt $$work/*.json $$work/connections.tsv $(CHECK_DIR)/power/breakdown.txt $(CHECK_DIR)/power/breakdown.json; \
	for corner in SS TT; do \
	  if [ $$corner = SS ]; then libs="$(LIBS_SS)"; else libs="$(LIBS_TT)"; fi; \
	  for run in dark workload; do \
	    [ $$status -eq 0 ] || break; \
	    echo "power breakdown: $$run at $$corner"; \
	    CHECK_CORNER=$$corner CHECK_LIBS="$$libs" CHECK_NETLISTS="$$netlists" \
	      CHECK_SPEFS="$(call check_flat_spef,cpnc,$$corner) $(call check_flat_spef,cpnc_bank,$$corner)" \
	      CHECK_BANK_LIB=$(CHECK_BANK_VIEWS)/cpnc_bank_$${corner,,}.lib CHECK_VCD=$(POWER_ACTIVITY)/$$run.vcd \
	      CHECK_TREES=$(check_trees) CHECK_SCOPE=cpnc_power_tb/dut CHECK_REPORT=$$work/$${run}_$${corner,,}.rpt \
	      CHECK_CELL_POWER=$$work/$${run}_$${corner,,}.json CHECK_CONNECTIONS=$$work/connections.tsv \
	      $(CHECK_TIMER) scripts/checks/power_breakdown.tcl > $$work/$${run}_$${corner,,}.log 2>&1 \
	      || { status=1; tail -5 $$work/$${run}_$${corner,,}.log; }; \
	  done; \
	done; \
	$(PYTHON) scripts/checks/power_breakdown.py --work $$work --liberty SS "$(LIBS_SS)" --liberty TT "$(LIBS_TT)" \
	  --source "$(check_layouts); activity $(POWER_ACTIVITY)" --output $(CHECK_DIR)/power/breakdown.txt \
	  $(if $(POWER_BEFORE),--before $(POWER_BEFORE)) --status $$status
