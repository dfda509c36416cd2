# Checks of release 1.3.3 on the copy under build/eco3/src, as mk/eco2_checks.mk has them for
# release 1.3.2; the bank pulse runs are in mk/bank_pulse.mk. The Makefile includes this file
# after mk/eco3_patch.mk.

.PHONY: eco3-bench eco3-model eco3-unit eco3-fourstate eco3-checks bank-pulse-eco3-netlist
ECO3_DESIGN := designs/cpnc_eco3.json

# every run of the design description, and the status runs at four more sets of phases, with
# the core reset and activity monitors bound in
ECO3_BENCH_DIR = $(ECO3_DIR)/bench
ECO3_BENCH_FILES = $(abspath $(ECO3_RTL_FILES) $(ECO3_SRC)/rtl/macro/fakeregfile_128x64.sv $(ECO_CELLS) \
  $(ECO3_SRC)/tb/cpnc_tb_pkg.sv $(ECO3_SRC)/tb/cpnc_tb.sv)

eco3-bench: $(ECO3_SRC)/applied
	@rm -rf $(ECO3_BENCH_DIR)
	@mkdir -p $(ECO3_BENCH_DIR)
	@printf '%s\n' $(ECO3_BENCH_FILES) $(ECO2_RESET_MONITOR) > $(ECO3_BENCH_DIR)/files.f
	@printf '%s\n' $(ECO3_BENCH_FILES) $(ECO2_RESET_MONITOR) $(ECO_MONITOR) > $(ECO3_BENCH_DIR)/monitor.f
	$(PYTHON) scripts/eco_bench.py --design $(ECO3_DESIGN) --simulate "$(bench_run)" --jobs $(ECO_BENCH_JOBS) \
	  --out $(ECO3_BENCH_DIR) --files $(ECO3_BENCH_DIR)/files.f --monitor-files $(ECO3_BENCH_DIR)/monitor.f \
	  $(addprefix --status-phases ,$(ECO_STATUS_PHASES))

eco3-model: $(ECO3_SRC)/applied
	$(PYTHON) -m pytest -q -p no:cacheprovider $(ECO3_SRC)/tests/test_model.py

# the reset synchronizer's unit testbench on the copy; the capture unit's runs are bank-pulse-unit
ECO3_UNIT_DIR = $(ECO3_DIR)/unit

eco3-unit: $(ECO3_SRC)/applied
	@mkdir -p $(ECO3_UNIT_DIR)
	@sed -e 's#^rtl/#$(ECO3_SRC)/rtl/#' -e 's#^tests/unit/#$(ECO3_SRC)/tests/unit/#' \
	  $(ECO3_SRC)/tests/unit/reset_sync/files.f > $(ECO3_UNIT_DIR)/reset_sync.f
	@bash tools/unit_bench.sh sim cpnc_reset_sync_tb $(ECO3_UNIT_DIR)/reset_sync.f > $(ECO3_UNIT_DIR)/reset_sync.log 2>&1; \
	if [ $$? -eq 0 ] && [ "$$(tail -1 $(ECO3_UNIT_DIR)/reset_sync.log)" = "BENCH PASS" ]; then \
	  echo "eco3-unit: reset_sync passes"; else echo "eco3-unit: reset_sync fails, see $(ECO3_UNIT_DIR)/reset_sync.log"; exit 1; fi

ECO3_FOURSTATE_DIR = $(ECO3_DIR)/fourstate

eco3-fourstate: $(ECO3_SRC)/applied
	@mkdir -p $(ECO3_FOURSTATE_DIR)/results
	@printf '%s\n' $(ECO3_RTL_FILES) $(CHECK_SRAM_MODEL) $(CHECK_CELL_MODELS)/asap7sc7p5t_SEQ_RVT_TT_220101.v \
	  tests/fourstate/cpnc_fourstate_tb.sv > $(ECO3_FOURSTATE_DIR)/files.f
	@rm -f $(ECO3_FOURSTATE_DIR)/trace.vcd
	@bash tools/simulate.sh $(ECO3_FOURSTATE_DIR) cpnc_fourstate_tb $(ECO3_FOURSTATE_DIR)/files.f \
	  +vcd=$(ECO3_FOURSTATE_DIR)/trace.vcd; status=$$?; \
	CHECK_RESULTS=$(ECO3_FOURSTATE_DIR)/results $(PYTHON) scripts/checks/fourstate.py $(ECO3_FOURSTATE_DIR)/trace.vcd \
	  --level eco3_rtl --status $$status

# The bank pulse testbench on the changed partition's routed netlist, with the cell models and
# no delays, from X.
BANK_PULSE_NETLIST ?= $(BANK3_LEVEL)/final.v
BANK_PULSE_NETLIST_DIR = $(BANK_PULSE_DIR)/netlist

bank-pulse-eco3-netlist: $(ECO3_SRC)/applied
	@if [ ! -f $(BANK_PULSE_NETLIST) ]; then echo "bank-pulse-eco3-netlist: no netlist at $(BANK_PULSE_NETLIST)"; exit 1; fi
	@rm -rf $(BANK_PULSE_NETLIST_DIR)
	@mkdir -p $(BANK_PULSE_NETLIST_DIR)/runs
	@$(PYTHON) scripts/checks/cell_models.py --output $(BANK_PULSE_NETLIST_DIR)/cells \
	  --list $(BANK_PULSE_NETLIST_DIR)/cells.f > /dev/null
	@{ cat $(BANK_PULSE_NETLIST_DIR)/cells.f; \
	  printf '%s\n' $(abspath $(ECO3_SRC)/rtl/cpnc_pkg.sv $(BANK_PULSE_NETLIST) $(BANK_PULSE_TB)); } \
	  > $(BANK_PULSE_NETLIST_DIR)/runs/files.f
	@echo "bank-pulse-eco3-netlist: $(BANK_PULSE_NETLIST)"
	@start=$$(date +%s); status=0; \
	for phase in $(BANK_PULSE_PHASES); do \
	  timeout $(BANK_PULSE_TIME_LIMIT) bash tools/simulate.sh $(BANK_PULSE_NETLIST_DIR)/work_$$phase $(BANK_PULSE_TOP) \
	    $(BANK_PULSE_NETLIST_DIR)/runs/files.f +phase_ps=$$phase > /dev/null; \
	  echo $$? > $(BANK_PULSE_NETLIST_DIR)/runs/$$phase.status; \
	  cp $(BANK_PULSE_NETLIST_DIR)/work_$$phase/sim.log $(BANK_PULSE_NETLIST_DIR)/runs/$$phase.log; \
	  grep '^trial ' $(BANK_PULSE_NETLIST_DIR)/runs/$$phase.log >> $(BANK_PULSE_NETLIST_DIR)/runs/trials.txt; \
	done; \
	echo "bank-pulse-eco3-netlist: $(words $(BANK_PULSE_PHASES)) phases in $$(( $$(date +%s) - start )) s"
	@$(PYTHON) scripts/bank_pulse.py $(BANK_PULSE_NETLIST_DIR)/runs --phases "$(BANK_PULSE_PHASES)"

# every check of the copy; the netlist run needs the metal-only change's netlist
eco3-checks:
	$(MAKE) -k eco3-model eco3-unit eco3-fourstate eco3-bench bank-pulse-eco3 bank-pulse-demo bank-pulse-unit \
	  bank-pulse-delays bank-pulse-delays-demo bank-pulse-delays-demo-chain
