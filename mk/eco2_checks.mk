# Checks of release 1.3.2 on the twice-patched copy under build/eco2/src, as mk/eco_patch.mk has
# them for release 1.3.1. The Makefile includes this file after mk/eco2_patch.mk.

.PHONY: eco2-bench eco2-bench-demo eco2-model eco2-unit eco2-fourstate eco2-checks \
  reset-word-eco2 reset-word-eco2-demo reset-word-eco2-netlist

# every run of the design description, and the status run at the four further phases with
# the activity monitor; the core reset monitor is bound into every run
ECO2_BENCH_DIR = $(ECO2_DIR)/bench
ECO2_RESET_MONITOR = $(abspath eco/cpnc_reset_monitor.sv)
ECO2_BENCH_FILES = $(abspath $(ECO2_RTL_FILES) $(ECO2_SRC)/rtl/macro/fakeregfile_128x64.sv $(ECO_CELLS) \
  $(ECO2_SRC)/tb/cpnc_tb_pkg.sv $(ECO2_SRC)/tb/cpnc_tb.sv)
eco2_bench_run = $(PYTHON) scripts/eco_bench.py --design $(ECO2_DESIGN) --simulate "$(bench_run)" --jobs $(ECO_BENCH_JOBS)

eco2-bench: $(ECO2_SRC)/applied
	@rm -rf $(ECO2_BENCH_DIR)
	@mkdir -p $(ECO2_BENCH_DIR)
	@printf '%s\n' $(ECO2_BENCH_FILES) $(ECO2_RESET_MONITOR) > $(ECO2_BENCH_DIR)/files.f
	@printf '%s\n' $(ECO2_BENCH_FILES) $(ECO2_RESET_MONITOR) $(ECO_MONITOR) > $(ECO2_BENCH_DIR)/monitor.f
	$(eco2_bench_run) --out $(ECO2_BENCH_DIR) --files $(ECO2_BENCH_DIR)/files.f --monitor-files $(ECO2_BENCH_DIR)/monitor.f \
	  $(addprefix --status-phases ,$(ECO_STATUS_PHASES))

# the status runs with the activity check's hold ten cycles short, which must fail every run
ECO2_DEMO_DIR = $(ECO2_DIR)/bench_demo

eco2-bench-demo: $(ECO2_SRC)/applied
	@rm -rf $(ECO2_DEMO_DIR)
	@mkdir -p $(ECO2_DEMO_DIR)
	@sed 's/localparam int HOLD_CYCLES = 128;/localparam int HOLD_CYCLES = $(ECO_DEMO_HOLD);/' $(ECO2_SRC)/tb/cpnc_tb.sv \
	  > $(ECO2_DEMO_DIR)/cpnc_tb.sv
	@diff $(ECO2_SRC)/tb/cpnc_tb.sv $(ECO2_DEMO_DIR)/cpnc_tb.sv | grep '^>' | sed 's/^> */eco2-bench-demo: doctored line: /'
	@! cmp -s $(ECO2_SRC)/tb/cpnc_tb.sv $(ECO2_DEMO_DIR)/cpnc_tb.sv
	@printf '%s\n' $(filter-out %/cpnc_tb.sv,$(ECO2_BENCH_FILES)) $(abspath $(ECO2_DEMO_DIR)/cpnc_tb.sv) \
	  $(ECO2_RESET_MONITOR) $(ECO_MONITOR) > $(ECO2_DEMO_DIR)/monitor.f
	$(eco2_bench_run) --out $(ECO2_DEMO_DIR) --files $(ECO2_DEMO_DIR)/monitor.f --monitor-files $(ECO2_DEMO_DIR)/monitor.f \
	  --only-status --demo $(addprefix --status-phases ,$(ECO_STATUS_PHASES))

# the model's tests, with the committed cases that it must still generate
eco2-model: $(ECO2_SRC)/applied
	$(PYTHON) -m pytest -q -p no:cacheprovider $(ECO2_SRC)/tests/test_model.py

# the unit testbenches of the changed units, from the copy
ECO2_UNIT_DIR = $(ECO2_DIR)/unit

eco2-unit: $(ECO2_SRC)/applied
	@mkdir -p $(ECO2_UNIT_DIR)
	@status=0; for unit in $(ECO_UNITS); do \
	  sed -e 's#^rtl/#$(ECO2_SRC)/rtl/#' -e 's#^tests/unit/#$(ECO2_SRC)/tests/unit/#' \
	    $(ECO2_SRC)/tests/unit/$$unit/files.f > $(ECO2_UNIT_DIR)/$$unit.f || status=1; \
	  bash tools/unit_bench.sh sim cpnc_$${unit}_tb $(ECO2_UNIT_DIR)/$$unit.f > $(ECO2_UNIT_DIR)/$$unit.log 2>&1; \
	  if [ $$? -eq 0 ] && [ "$$(tail -1 $(ECO2_UNIT_DIR)/$$unit.log)" = "BENCH PASS" ]; then echo "eco2-unit: $$unit passes"; \
	  else echo "eco2-unit: $$unit fails, see $(ECO2_UNIT_DIR)/$$unit.log"; status=1; fi; \
	done; exit $$status

# the four-state run of the project checks; its figures stay in build/eco2
ECO2_FOURSTATE_DIR = $(ECO2_DIR)/fourstate

eco2-fourstate: $(ECO2_SRC)/applied
	@mkdir -p $(ECO2_FOURSTATE_DIR)/results
	@printf '%s\n' $(ECO2_RTL_FILES) $(CHECK_SRAM_MODEL) $(CHECK_CELL_MODELS)/asap7sc7p5t_SEQ_RVT_TT_220101.v \
	  tests/fourstate/cpnc_fourstate_tb.sv > $(ECO2_FOURSTATE_DIR)/files.f
	@rm -f $(ECO2_FOURSTATE_DIR)/trace.vcd
	@bash tools/simulate.sh $(ECO2_FOURSTATE_DIR) cpnc_fourstate_tb $(ECO2_FOURSTATE_DIR)/files.f \
	  +vcd=$(ECO2_FOURSTATE_DIR)/trace.vcd; status=$$?; \
	CHECK_RESULTS=$(ECO2_FOURSTATE_DIR)/results $(PYTHON) scripts/checks/fourstate.py $(ECO2_FOURSTATE_DIR)/trace.vcd \
	  --level eco2_rtl --status $$status

# The reset-word testbench of the copy on the twice-patched RTL. Release 1.3.2 fixes the rule
# that signoff/pending lists for the frozen RTL, so no row of it is taken here.
RESET_WORD_ECO2_DIR = $(ECO2_DIR)/reset_word
RESET_WORD_ECO2_TB = $(ECO2_SRC)/tb/cpnc_tb_pkg.sv $(ECO2_SRC)/tb/cpnc_reset_word_tb.sv
RESET_WORD_ECO2_FILES = $(abspath $(ECO2_RTL_FILES) $(ECO2_SRC)/rtl/macro/fakeregfile_128x64.sv $(ECO_CELLS) \
  $(RESET_WORD_ECO2_TB))

reset-word-eco2: $(ECO2_SRC)/applied
	@rm -rf $(RESET_WORD_ECO2_DIR)
	@mkdir -p $(RESET_WORD_ECO2_DIR)
	@printf '%s\n' $(RESET_WORD_ECO2_FILES) > $(RESET_WORD_ECO2_DIR)/files.f
	@bash tools/simulate.sh $(RESET_WORD_ECO2_DIR) cpnc_reset_word_tb $(RESET_WORD_ECO2_DIR)/files.f > /dev/null; \
	status=$$?; grep '^trial ' $(RESET_WORD_ECO2_DIR)/sim.log > $(RESET_WORD_ECO2_DIR)/trials.txt; \
	$(PYTHON) scripts/reset_word.py $(RESET_WORD_ECO2_DIR)/sim.log --status $$status --no-pending

# The same run with the frozen parser's ready line put back into a copy of the patched parser,
# so that cfg_in_ready falls a cycle late: the judgement must fail on ready_in_reset.
RESET_WORD_ECO2_DEMO_DIR = $(ECO2_DIR)/reset_word_demo
ECO2_PARSER = $(ECO2_SRC)/rtl/cpnc_config_parser.sv

reset-word-eco2-demo: $(ECO2_SRC)/applied
	@rm -rf $(RESET_WORD_ECO2_DEMO_DIR)
	@mkdir -p $(RESET_WORD_ECO2_DEMO_DIR)
	@sed 's/in_ready <= early_rst_n && (\(.*\));$$/in_ready <= \1;/' $(ECO2_PARSER) \
	  > $(RESET_WORD_ECO2_DEMO_DIR)/cpnc_config_parser.sv
	@diff $(ECO2_PARSER) $(RESET_WORD_ECO2_DEMO_DIR)/cpnc_config_parser.sv | grep '^>' \
	  | sed 's/^> */reset-word-eco2-demo: doctored line: /'
	@! cmp -s $(ECO2_PARSER) $(RESET_WORD_ECO2_DEMO_DIR)/cpnc_config_parser.sv
	@printf '%s\n' $(patsubst $(abspath $(ECO2_PARSER)),$(abspath $(RESET_WORD_ECO2_DEMO_DIR)/cpnc_config_parser.sv),\
	  $(RESET_WORD_ECO2_FILES)) > $(RESET_WORD_ECO2_DEMO_DIR)/files.f
	@bash tools/simulate.sh $(RESET_WORD_ECO2_DEMO_DIR) cpnc_reset_word_tb $(RESET_WORD_ECO2_DEMO_DIR)/files.f \
	  > /dev/null; status=$$?; \
	$(PYTHON) scripts/reset_word.py $(RESET_WORD_ECO2_DEMO_DIR)/sim.log --status $$status --no-pending \
	  > $(RESET_WORD_ECO2_DEMO_DIR)/judgement.txt; judged=$$?; cat $(RESET_WORD_ECO2_DEMO_DIR)/judgement.txt; \
	grep -m 3 'ready_in_reset:' $(RESET_WORD_ECO2_DEMO_DIR)/sim.log | sed 's/^/reset-word-eco2-demo: /'; \
	if [ $$judged -eq 1 ] && grep -q '^reset word: rule ready_in_reset: [1-9][0-9]* failures .*: FAIL$$' \
	  $(RESET_WORD_ECO2_DEMO_DIR)/judgement.txt; then \
	  echo "reset-word-eco2-demo: the judgement failed on ready_in_reset with the frozen ready line, as it must"; \
	else \
	  echo "reset-word-eco2-demo: the judgement did not fail on ready_in_reset (status $$judged)"; exit 1; \
	fi

# The reset-word testbench on the changed top's netlist beside the partition's, with the cell
# models and the SRAM model, from X. The testbench then reads the unit's reset from the
# netlist's register, which a define selects.
RESET_WORD_ECO2_NETLIST ?= $(BUILD)/cpnc_eco2/final.v
RESET_WORD_ECO2_PARTITION ?= $(BUILD)/cpnc_bank/final.v
RESET_WORD_ECO2_NETLIST_DIR = $(ECO2_DIR)/reset_word_netlist

reset-word-eco2-netlist: $(ECO2_SRC)/applied
	@for netlist in $(RESET_WORD_ECO2_NETLIST) $(RESET_WORD_ECO2_PARTITION); do \
	  if [ ! -f $$netlist ]; then echo "reset-word-eco2-netlist: no netlist at $$netlist"; exit 1; fi; \
	done
	@rm -rf $(RESET_WORD_ECO2_NETLIST_DIR)
	@mkdir -p $(RESET_WORD_ECO2_NETLIST_DIR)
	@$(PYTHON) scripts/checks/cell_models.py --output $(RESET_WORD_ECO2_NETLIST_DIR)/cells \
	  --list $(RESET_WORD_ECO2_NETLIST_DIR)/cells.f > /dev/null
	@echo '`define RESET_WORD_NETLIST' > $(RESET_WORD_ECO2_NETLIST_DIR)/netlist.svh
	@{ echo $(abspath $(RESET_WORD_ECO2_NETLIST_DIR)/netlist.svh); cat $(RESET_WORD_ECO2_NETLIST_DIR)/cells.f; \
	  printf '%s\n' $(abspath $(RESET_WORD_ECO2_NETLIST) $(RESET_WORD_ECO2_PARTITION) $(CHECK_SRAM_MODEL) \
	  $(RESET_WORD_ECO2_TB)); } > $(RESET_WORD_ECO2_NETLIST_DIR)/files.f
	@echo "reset-word-eco2-netlist: $(RESET_WORD_ECO2_NETLIST) with $(RESET_WORD_ECO2_PARTITION)"
	@start=$$(date +%s); \
	bash tools/simulate.sh $(RESET_WORD_ECO2_NETLIST_DIR) cpnc_reset_word_tb $(RESET_WORD_ECO2_NETLIST_DIR)/files.f \
	  > /dev/null; status=$$?; \
	echo "reset-word-eco2-netlist: the run took $$(( $$(date +%s) - start )) s"; \
	grep '^trial ' $(RESET_WORD_ECO2_NETLIST_DIR)/sim.log > $(RESET_WORD_ECO2_NETLIST_DIR)/trials.txt; \
	$(PYTHON) scripts/reset_word.py $(RESET_WORD_ECO2_NETLIST_DIR)/sim.log --status $$status --no-pending

# every check above but the netlist run, whose netlist the metal-only change writes
eco2-checks:
	$(MAKE) -k eco2-model eco2-unit eco2-fourstate eco2-bench eco2-bench-demo reset-word-eco2 reset-word-eco2-demo
