# The functional change of release 1.3.1 as patches in eco/, applied to a copy of the frozen
# RTL, testbench, model and interface document under build/eco/src, so that the frozen design
# still builds and tests from its own files. The Makefile includes this file after it sets
# BUILD and RTL_FILES.

ECO_DIR = $(BUILD)/eco
ECO_SRC = $(ECO_DIR)/src
ECO_PATCHES := eco/status_rtl.patch eco/status_model.patch eco/status_tb.patch eco/status_doc.patch
ECO_BASE = $(sort $(wildcard rtl/*.sv rtl/macro/*.sv tb/* model/*.py tests/unit/config/*)) doc/interface.rst \
  tests/test_model.py
ECO_CASES = $(sort $(shell find tests/cases -type f))
ECO_DESIGN := designs/cpnc_eco.json
ECO_CELLS = $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v

.PHONY: eco-patch eco-bench eco-bench-demo eco-model eco-unit eco-fourstate eco-checks

eco-patch: $(ECO_SRC)/applied

# the copy is made again whenever a patch or a base file changes; a patch that does not
# apply exactly, without fuzz, stops the build and leaves no copy
$(ECO_DIR)/src.inputs: FORCE
	@$(PYTHON) scripts/stamp.py $@ $(ECO_PATCHES) $(ECO_BASE) $(ECO_CASES)

$(ECO_SRC)/applied: $(ECO_DIR)/src.inputs
	@rm -rf $(ECO_SRC)
	@mkdir -p $(ECO_SRC)
	@tar -cf - $(ECO_BASE) tests/cases | tar -xf - -C $(ECO_SRC)
	@for patch in $(ECO_PATCHES); do \
	  if ! patch -p1 --batch --forward --fuzz=0 --no-backup-if-mismatch --reject-file=- -d $(ECO_SRC) \
	    -i $(abspath $$patch) > $(ECO_DIR)/patch.log 2>&1; then \
	    cat $(ECO_DIR)/patch.log; rm -rf $(ECO_SRC); \
	    echo "eco-patch: $$patch does not apply to the base files"; exit 1; \
	  fi; \
	  echo "eco-patch: applied $$patch"; \
	done
	@touch $@

# the patched testbench: every run of the design description on the patched RTL, and the
# status run at further phases with the activity monitor, one thread a run
ECO_BENCH_DIR = $(ECO_DIR)/bench
ECO_BENCH_JOBS ?= 4
ECO_BENCH_FILES = $(abspath $(addprefix $(ECO_SRC)/,$(RTL_FILES) rtl/macro/fakeregfile_128x64.sv) $(ECO_CELLS) \
  $(ECO_SRC)/tb/cpnc_tb_pkg.sv $(ECO_SRC)/tb/cpnc_tb.sv)
ECO_MONITOR = $(abspath eco/cpnc_status_monitor.sv)
ECO_STATUS_PHASES := 0,310,555,777 111,444,666,888 222,600,50,700 400,150,820,30
eco_bench_run = $(PYTHON) scripts/eco_bench.py --design $(ECO_DESIGN) --simulate "$(bench_run)" --jobs $(ECO_BENCH_JOBS)

eco-bench: $(ECO_SRC)/applied
	@rm -rf $(ECO_BENCH_DIR)
	@mkdir -p $(ECO_BENCH_DIR)
	@printf '%s\n' $(ECO_BENCH_FILES) > $(ECO_BENCH_DIR)/files.f
	@printf '%s\n' $(ECO_BENCH_FILES) $(ECO_MONITOR) > $(ECO_BENCH_DIR)/monitor.f
	$(eco_bench_run) --out $(ECO_BENCH_DIR) --files $(ECO_BENCH_DIR)/files.f --monitor-files $(ECO_BENCH_DIR)/monitor.f \
	  $(addprefix --status-phases ,$(ECO_STATUS_PHASES))

# The patched testbench with the hold of its activity check ten cycles short, so that the
# range in which lit falls moves ten cycles early: every status run must fail on it.
ECO_DEMO_DIR = $(ECO_DIR)/bench_demo
ECO_DEMO_HOLD := 118

eco-bench-demo: $(ECO_SRC)/applied
	@rm -rf $(ECO_DEMO_DIR)
	@mkdir -p $(ECO_DEMO_DIR)
	@sed 's/localparam int HOLD_CYCLES = 128;/localparam int HOLD_CYCLES = $(ECO_DEMO_HOLD);/' $(ECO_SRC)/tb/cpnc_tb.sv \
	  > $(ECO_DEMO_DIR)/cpnc_tb.sv
	@diff $(ECO_SRC)/tb/cpnc_tb.sv $(ECO_DEMO_DIR)/cpnc_tb.sv | grep '^>' | sed 's/^> */eco-bench-demo: doctored line: /'
	@! cmp -s $(ECO_SRC)/tb/cpnc_tb.sv $(ECO_DEMO_DIR)/cpnc_tb.sv
	@printf '%s\n' $(filter-out %/cpnc_tb.sv,$(ECO_BENCH_FILES)) $(abspath $(ECO_DEMO_DIR)/cpnc_tb.sv) $(ECO_MONITOR) \
	  > $(ECO_DEMO_DIR)/monitor.f
	$(eco_bench_run) --out $(ECO_DEMO_DIR) --files $(ECO_DEMO_DIR)/monitor.f --monitor-files $(ECO_DEMO_DIR)/monitor.f \
	  --only-status --demo $(addprefix --status-phases ,$(ECO_STATUS_PHASES))

# the patched model's tests, with the committed cases that it must still generate
eco-model: $(ECO_SRC)/applied
	$(PYTHON) -m pytest -q -p no:cacheprovider $(ECO_SRC)/tests/test_model.py

# unit testbenches whose units the patch touches, in the four-state simulator
ECO_UNIT_DIR = $(ECO_DIR)/unit
ECO_UNITS := config clock_root

eco-unit: $(ECO_SRC)/applied
	@mkdir -p $(ECO_UNIT_DIR)
	@status=0; for unit in $(ECO_UNITS); do \
	  if [ -f $(ECO_SRC)/tests/unit/$$unit/files.f ]; then list=$(ECO_SRC)/tests/unit/$$unit/files.f; \
	  else list=tests/unit/$$unit/files.f; fi; \
	  sed -e 's#^rtl/#$(ECO_SRC)/rtl/#' -e 's#^tests/unit/config/#$(ECO_SRC)/tests/unit/config/#' $$list \
	    > $(ECO_UNIT_DIR)/$$unit.f; \
	  bash tools/unit_bench.sh sim cpnc_$${unit}_tb $(ECO_UNIT_DIR)/$$unit.f > $(ECO_UNIT_DIR)/$$unit.log 2>&1; \
	  if [ $$? -eq 0 ] && [ "$$(tail -1 $(ECO_UNIT_DIR)/$$unit.log)" = "BENCH PASS" ]; then echo "eco-unit: $$unit passes"; \
	  else echo "eco-unit: $$unit fails, see $(ECO_UNIT_DIR)/$$unit.log"; status=1; fi; \
	done; exit $$status

# the four-state run of the project checks on the patched RTL; its figures stay in build/eco
ECO_FOURSTATE_DIR = $(ECO_DIR)/fourstate

eco-fourstate: $(ECO_SRC)/applied
	@mkdir -p $(ECO_FOURSTATE_DIR)/results
	@printf '%s\n' $(addprefix $(ECO_SRC)/,$(RTL_FILES)) $(CHECK_SRAM_MODEL) $(CHECK_CELL_MODELS)/asap7sc7p5t_SEQ_RVT_TT_220101.v \
	  tests/fourstate/cpnc_fourstate_tb.sv > $(ECO_FOURSTATE_DIR)/files.f
	@rm -f $(ECO_FOURSTATE_DIR)/trace.vcd
	@bash tools/simulate.sh $(ECO_FOURSTATE_DIR) cpnc_fourstate_tb $(ECO_FOURSTATE_DIR)/files.f \
	  +vcd=$(ECO_FOURSTATE_DIR)/trace.vcd; status=$$?; \
	CHECK_RESULTS=$(ECO_FOURSTATE_DIR)/results $(PYTHON) scripts/checks/fourstate.py $(ECO_FOURSTATE_DIR)/trace.vcd \
	  --level eco_rtl --status $$status

eco-checks:
	$(MAKE) -k eco-model eco-unit eco-fourstate eco-bench eco-bench-demo
