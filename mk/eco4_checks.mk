# Checks of release 1.3.4 on the copy under build/eco4/src, as mk/eco3_checks.mk has them for
# release 1.3.3; the realign runs are in mk/realign.mk. The Makefile includes this file after
# mk/eco4_run.mk.

.PHONY: eco4-bench eco4-model eco4-unit eco4-fourstate eco4-checks
ECO4_DESIGN := designs/cpnc_eco4.json

# every run of the design description, and the status runs at four more sets of phases, with
# the core reset and activity monitors bound in
ECO4_BENCH_DIR = $(ECO4_DIR)/bench
ECO4_BENCH_FILES = $(abspath $(ECO4_RTL_FILES) $(ECO4_SRC)/rtl/macro/fakeregfile_128x64.sv $(ECO_CELLS) \
  $(ECO4_SRC)/tb/cpnc_tb_pkg.sv $(ECO4_SRC)/tb/cpnc_tb.sv)

eco4-bench: $(ECO4_SRC)/applied
	@rm -rf $(ECO4_BENCH_DIR)
	@mkdir -p $(ECO4_BENCH_DIR)
	@printf '%s\n' $(ECO4_BENCH_FILES) $(ECO2_RESET_MONITOR) > $(ECO4_BENCH_DIR)/files.f
	@printf '%s\n' $(ECO4_BENCH_FILES) $(ECO2_RESET_MONITOR) $(ECO_MONITOR) > $(ECO4_BENCH_DIR)/monitor.f
	$(PYTHON) scripts/eco_bench.py --design $(ECO4_DESIGN) --simulate "$(bench_run)" --jobs $(ECO_BENCH_JOBS) \
	  --out $(ECO4_BENCH_DIR) --files $(ECO4_BENCH_DIR)/files.f --monitor-files $(ECO4_BENCH_DIR)/monitor.f \
	  $(addprefix --status-phases ,$(ECO_STATUS_PHASES))

eco4-model: $(ECO4_SRC)/applied
	$(PYTHON) -m pytest -q -p no:cacheprovider $(ECO4_SRC)/tests/test_model.py

# the unit testbenches of the copy: the configuration unit, the clock root and the reset synchronizer
ECO4_UNIT_DIR = $(ECO4_DIR)/unit
ECO4_UNITS := $(ECO_UNITS) reset_sync

eco4-unit: $(ECO4_SRC)/applied
	@mkdir -p $(ECO4_UNIT_DIR)
	@status=0; for unit in $(ECO4_UNITS); do \
	  sed -e 's#^rtl/#$(ECO4_SRC)/rtl/#' -e 's#^tests/unit/#$(ECO4_SRC)/tests/unit/#' \
	    $(ECO4_SRC)/tests/unit/$$unit/files.f > $(ECO4_UNIT_DIR)/$$unit.f || status=1; \
	  bash tools/unit_bench.sh sim cpnc_$${unit}_tb $(ECO4_UNIT_DIR)/$$unit.f > $(ECO4_UNIT_DIR)/$$unit.log 2>&1; \
	  if [ $$? -eq 0 ] && [ "$$(tail -1 $(ECO4_UNIT_DIR)/$$unit.log)" = "BENCH PASS" ]; then echo "eco4-unit: $$unit passes"; \
	  else echo "eco4-unit: $$unit fails, see $(ECO4_UNIT_DIR)/$$unit.log"; status=1; fi; \
	done; exit $$status

ECO4_FOURSTATE_DIR = $(ECO4_DIR)/fourstate

eco4-fourstate: $(ECO4_SRC)/applied
	@mkdir -p $(ECO4_FOURSTATE_DIR)/results
	@printf '%s\n' $(ECO4_RTL_FILES) $(CHECK_SRAM_MODEL) $(CHECK_CELL_MODELS)/asap7sc7p5t_SEQ_RVT_TT_220101.v \
	  tests/fourstate/cpnc_fourstate_tb.sv > $(ECO4_FOURSTATE_DIR)/files.f
	@rm -f $(ECO4_FOURSTATE_DIR)/trace.vcd
	@bash tools/simulate.sh $(ECO4_FOURSTATE_DIR) cpnc_fourstate_tb $(ECO4_FOURSTATE_DIR)/files.f \
	  +vcd=$(ECO4_FOURSTATE_DIR)/trace.vcd; status=$$?; \
	CHECK_RESULTS=$(ECO4_FOURSTATE_DIR)/results $(PYTHON) scripts/checks/fourstate.py $(ECO4_FOURSTATE_DIR)/trace.vcd \
	  --level eco4_rtl --status $$status

# The realign run and the runs of release 1.3.2's reset fixes on the new top's netlist beside release
# 1.3.3's partition, and the bank pulse runs on that partition's netlist.
.PHONY: eco4-netlists
eco4-netlists: $(TOP4_LEVEL)/final.odb $(BANK3_LEVEL)/final.odb
	$(MAKE) -k realign-eco4-netlist gate-release-eco2-netlist reset-word-eco2-netlist bank-pulse-eco3-netlist \
	  GATE_RELEASE_NETLIST=$(TOP4_LEVEL)/final.v GATE_RELEASE_BANK_NETLIST=$(BANK3_LEVEL)/final.v \
	  RESET_WORD_ECO2_NETLIST=$(TOP4_LEVEL)/final.v RESET_WORD_ECO2_PARTITION=$(BANK3_LEVEL)/final.v

# Every check of the copy, and the runs of the earlier releases' changes that release 1.3.4
# carries: the reset fixes of release 1.3.2 on its copy and the bank pulse runs of release 1.3.3.
eco4-checks:
	$(MAKE) -k eco4-model eco4-unit eco4-fourstate eco4-bench realign realign-eco4 realign-demo \
	  reset-word-eco2 reset-word-eco2-demo gate-release-eco2 gate-release-demo gate-release-demo-hold \
	  bank-pulse-eco3 bank-pulse-demo bank-pulse-unit bank-pulse-delays bank-pulse-delays-demo \
	  bank-pulse-delays-demo-chain

# The phase sweep and the latency drift runs on the copy, whose deskew changed: latency over each
# bank's phase, the deskew runs at the worst and flip points, and every word's latency in drift.
.PHONY: eco4-sweep
ECO4_SWEEP_FILES = $(abspath $(ECO4_RTL_FILES) $(ECO4_SRC)/rtl/macro/fakeregfile_128x64.sv $(ECO_CELLS) \
  $(ECO4_SRC)/tb/cpnc_tb_pkg.sv $(ECO4_SRC)/tb/cpnc_tb.sv)

eco4-sweep: $(ECO4_SRC)/applied
	$(MAKE) -k phase-sweep latency-drift SWEEP_FILES="$(ECO4_SWEEP_FILES)" SWEEP_DIR=$(ECO4_DIR)/phase_sweep \
	  LATENCY_DIR=$(ECO4_DIR)/latency_drift

# the table of the new top's spare cells, for later metal-only changes of release 1.3.4
doc/spares_cpnc_eco4.rst: $(TOP4_LEVEL)/final.odb scripts/spare_table.py
	$(PYTHON) scripts/spare_table.py --level cpnc --spares $(TOP4_LEVEL)/reports/spares.txt \
	  --def $(TOP4_LEVEL)/final.def --output $@ --make "make $@"
