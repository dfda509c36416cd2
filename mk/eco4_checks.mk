# Checks of release 1.3.4 on the copy under build/eco4/src, as mk/eco3_checks.mk has them for
# release 1.3.3; the realign runs are in mk/realign.mk. The partition is release 1.3.3's, whose
# bank pulse runs stand. The Makefile includes this file after mk/eco4_patch.mk.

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

ECO4_UNIT_DIR = $(ECO4_DIR)/unit

eco4-unit: $(ECO4_SRC)/applied
	@mkdir -p $(ECO4_UNIT_DIR)
	@sed -e 's#^rtl/#$(ECO4_SRC)/rtl/#' -e 's#^tests/unit/#$(ECO4_SRC)/tests/unit/#' \
	  $(ECO4_SRC)/tests/unit/reset_sync/files.f > $(ECO4_UNIT_DIR)/reset_sync.f
	@bash tools/unit_bench.sh sim cpnc_reset_sync_tb $(ECO4_UNIT_DIR)/reset_sync.f > $(ECO4_UNIT_DIR)/reset_sync.log 2>&1; \
	if [ $$? -eq 0 ] && [ "$$(tail -1 $(ECO4_UNIT_DIR)/reset_sync.log)" = "BENCH PASS" ]; then \
	  echo "eco4-unit: reset_sync passes"; else echo "eco4-unit: reset_sync fails, see $(ECO4_UNIT_DIR)/reset_sync.log"; exit 1; fi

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

# every check of the copy
eco4-checks:
	$(MAKE) -k eco4-model eco4-unit eco4-fourstate eco4-bench realign realign-eco4 realign-demo
