# The testbench on the RTL across the bank clocks' phases: latency over each bank's phase and deskew
# runs at the worst and flip points. Outside CI; the doctored-case target shows that it fails.

SWEEP_DIR = $(BUILD)/phase_sweep
SWEEP_DEMO_DIR = $(BUILD)/phase_sweep_demo
SWEEP_JOBS ?= 8
SWEEP_FILES = $(abspath $(RTL_FILES) rtl/macro/fakeregfile_128x64.sv \
  $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v tb/cpnc_tb_pkg.sv tb/cpnc_tb.sv)

.PHONY: phase-sweep phase-sweep-demo

phase-sweep:
	@rm -rf $(SWEEP_DIR)
	@mkdir -p $(SWEEP_DIR)
	@printf '%s\n' $(SWEEP_FILES) > $(SWEEP_DIR)/files.f
	$(PYTHON) scripts/phase_sweep.py --out $(SWEEP_DIR) --files $(SWEEP_DIR)/files.f --simulate "$(bench_run)" \
	  --jobs $(SWEEP_JOBS)

# the workload case with one hex digit of one expected word changed: every run must fail
phase-sweep-demo:
	@rm -rf $(SWEEP_DEMO_DIR)
	@mkdir -p $(SWEEP_DEMO_DIR)/root/tests/cases
	@printf '%s\n' $(SWEEP_FILES) > $(SWEEP_DEMO_DIR)/files.f
	@cp -r tests/cases/workload $(SWEEP_DEMO_DIR)/root/tests/cases/
	@awk 'NR == 100 { last = substr($$0, length($$0)); $$0 = substr($$0, 1, length($$0) - 1) (last == "0" ? "1" : "0") } 1' \
	  tests/cases/workload/expect.hex > $(SWEEP_DEMO_DIR)/root/tests/cases/workload/expect.hex
	@! cmp -s tests/cases/workload/expect.hex $(SWEEP_DEMO_DIR)/root/tests/cases/workload/expect.hex
	@if $(PYTHON) scripts/phase_sweep.py --out $(SWEEP_DEMO_DIR) --files $(SWEEP_DEMO_DIR)/files.f \
	  --simulate "$(bench_run)" --jobs $(SWEEP_JOBS) --root $(SWEEP_DEMO_DIR)/root --banks 2 --random-seeds \
	  --only latency; then \
	  echo "phase-sweep-demo: the sweep passed a doctored case"; exit 1; \
	fi; \
	passed=$$(grep -c ',pass,' $(SWEEP_DEMO_DIR)/table.csv); \
	if [ "$$passed" != 0 ]; then echo "phase-sweep-demo: $$passed runs passed on the doctored case"; exit 1; fi; \
	echo "phase-sweep-demo: the sweep fails the doctored case, as it must"
