# The testbench on the RTL with the latency monitor bound into the top: the latency of every word
# while the bank clocks drift. Outside CI; the demo target shows that it fails without the monitor
# and that the monitor's out_valid rule fails on a partition that drops a word.

LATENCY_DIR ?= $(BUILD)/latency_drift
LATENCY_DEMO_DIR = $(BUILD)/latency_drift_demo
LATENCY_JOBS ?= 8
# a subset of the runs, for example LATENCY_ARGS="--tests workload --groups bound"
LATENCY_ARGS ?=
LATENCY_MONITOR = $(abspath tests/latency/cpnc_latency_monitor.sv)
LATENCY_VALID_FAULT = $(abspath tests/latency/cpnc_valid_fault.sv)

.PHONY: latency-drift latency-drift-demo

latency-drift:
	@rm -rf $(LATENCY_DIR)
	@mkdir -p $(LATENCY_DIR)
	@printf '%s\n' $(SWEEP_FILES) $(LATENCY_MONITOR) > $(LATENCY_DIR)/files.f
	$(PYTHON) scripts/latency_drift.py --out $(LATENCY_DIR) --files $(LATENCY_DIR)/files.f --simulate "$(bench_run)" \
	  --jobs $(LATENCY_JOBS) $(LATENCY_ARGS)

# the same runs with the monitor left out of the file list: every run must fail on its missing figures
latency-drift-demo:
	@rm -rf $(LATENCY_DEMO_DIR)
	@mkdir -p $(LATENCY_DEMO_DIR)
	@printf '%s\n' $(SWEEP_FILES) > $(LATENCY_DEMO_DIR)/files.f
	@if $(PYTHON) scripts/latency_drift.py --out $(LATENCY_DEMO_DIR) --files $(LATENCY_DEMO_DIR)/files.f \
	  --simulate "$(bench_run)" --jobs $(LATENCY_JOBS) --tests workload --groups bound --targets 2 887; then \
	  echo "latency-drift-demo: the runs passed without the monitor"; exit 1; \
	fi; \
	passed=$$(grep -c ',pass,' $(LATENCY_DEMO_DIR)/table.csv); \
	if [ "$$passed" != 0 ]; then echo "latency-drift-demo: $$passed runs passed without the monitor"; exit 1; fi; \
	echo "latency-drift-demo: the runs fail without the monitor, as they must"; \
	printf '%s\n' $(SWEEP_FILES) $(LATENCY_MONITOR) $(LATENCY_VALID_FAULT) > $(LATENCY_DEMO_DIR)/fault.f; \
	if $(bench_run) $(LATENCY_DEMO_DIR)/fault.log $(LATENCY_DEMO_DIR)/fault.f +test=workload; then \
	  echo "latency-drift-demo: the run with a dropped out_valid passed"; exit 1; \
	fi; \
	if ! grep -q 'out_valid of the four partitions differ' $(LATENCY_DEMO_DIR)/fault.log; then \
	  echo "latency-drift-demo: the run with a dropped out_valid failed on another rule"; exit 1; \
	fi; \
	echo "latency-drift-demo: the out_valid rule fails on a dropped word, as it must"
