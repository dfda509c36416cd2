# The root gates across a core reset on a running channel, with eco/cpnc_gate_release_tb.sv
# beside the copied files of a release. On release 1.3.1's RTL the judgement passes a failing
# rule only while signoff/pending lists it under gate_release; on release 1.3.2's RTL and
# netlist it allows nothing. The demos put the resets of the clock root's hold back as they
# were in copies of release 1.3.2's RTL, so the edge rule must fail. The Makefile includes this
# file after mk/eco_patch.mk and mk/eco2_patch.mk.

GATE_RELEASE_DIR = $(BUILD)/gate_release
GATE_RELEASE_TB := eco/cpnc_gate_release_tb.sv
GATE_RELEASE_TB_NAME := cpnc_gate_release_tb

# the netlist run: the changed top of release 1.3.2 with the partition, each path a variable, and
# every trial of the bench (about 15 s on release 1.3.1's netlists)
GATE_RELEASE_NETLIST ?= $(BUILD)/cpnc_eco2/final.v
GATE_RELEASE_BANK_NETLIST ?= $(BUILD)/cpnc_bank/final.v
GATE_RELEASE_NETLIST_TRIALS ?= 28

# the RTL, SRAM model, clock gate cell and bench files of a copy ($(1))
gate_release_files = $(abspath $(addprefix $(1)/,$(RTL_FILES) rtl/macro/fakeregfile_128x64.sv) $(ECO_CELLS) \
  $(1)/tb/cpnc_tb_pkg.sv $(1)/tb/cpnc_gate_release_tb.sv)

# run the bench in folder $(1) on file list $(1)/files.f with plusargs $(2), then judge it
# with the options $(3)
define gate_release_run
	@bash tools/simulate.sh $(1) $(GATE_RELEASE_TB_NAME) $(1)/files.f $(2) > /dev/null; status=$$?; \
	grep '^trial ' $(1)/sim.log > $(1)/trials.txt; \
	$(PYTHON) scripts/gate_release.py $(1)/sim.log --status $$status $(3)
endef

.PHONY: gate-release gate-release-eco2 gate-release-demo gate-release-demo-hold gate-release-eco2-netlist

$(ECO_SRC)/tb/cpnc_gate_release_tb.sv: $(GATE_RELEASE_TB) $(ECO_SRC)/applied
	@cp $< $@

$(ECO2_SRC)/tb/cpnc_gate_release_tb.sv: $(GATE_RELEASE_TB) $(ECO2_SRC)/applied
	@cp $< $@

gate-release: $(ECO_SRC)/applied $(ECO_SRC)/tb/cpnc_gate_release_tb.sv
	@rm -rf $(GATE_RELEASE_DIR)/eco
	@mkdir -p $(GATE_RELEASE_DIR)/eco
	@printf '%s\n' $(call gate_release_files,$(ECO_SRC)) > $(GATE_RELEASE_DIR)/eco/files.f
	$(call gate_release_run,$(GATE_RELEASE_DIR)/eco,,)

gate-release-eco2: $(ECO2_SRC)/applied $(ECO2_SRC)/tb/cpnc_gate_release_tb.sv
	@rm -rf $(GATE_RELEASE_DIR)/eco2
	@mkdir -p $(GATE_RELEASE_DIR)/eco2
	@printf '%s\n' $(call gate_release_files,$(ECO2_SRC)) > $(GATE_RELEASE_DIR)/eco2/files.f
	$(call gate_release_run,$(GATE_RELEASE_DIR)/eco2,,--no-allowance)

# release 1.3.2's RTL with act_seen and hold_count cleared by rst_n again, as in release
# 1.3.1; act_seen's reset alone is covered by the hold, which now starts in reset
GATE_RELEASE_DEMO_DIR = $(GATE_RELEASE_DIR)/demo
GATE_RELEASE_HOLD_RESET := "/^    if (!rst_n) begin$$/{n;s/^      hold_count <= HOLD_BITS'(HOLD_CYCLES);$$/      hold_count <= '0;/}"

gate-release-demo: $(ECO2_SRC)/applied $(ECO2_SRC)/tb/cpnc_gate_release_tb.sv gate-release-demo-hold
	@rm -rf $(GATE_RELEASE_DEMO_DIR)
	@mkdir -p $(GATE_RELEASE_DEMO_DIR)/src
	@cp -r $(ECO2_SRC)/rtl $(ECO2_SRC)/tb $(GATE_RELEASE_DEMO_DIR)/src
	@sed -i -e $(GATE_RELEASE_HOLD_RESET) -e 's/^    if (!bank_rst_n) begin$$/    if (!rst_n) begin/' \
	  $(GATE_RELEASE_DEMO_DIR)/src/rtl/cpnc_clock_root.sv
	@changed=$$(diff $(ECO2_SRC)/rtl/cpnc_clock_root.sv $(GATE_RELEASE_DEMO_DIR)/src/rtl/cpnc_clock_root.sv | grep -c '^>'); \
	if [ "$$changed" != 2 ]; then echo "gate-release-demo: $$changed lines of the clock root changed, not 2"; exit 1; fi
	@diff $(ECO2_SRC)/rtl/cpnc_clock_root.sv $(GATE_RELEASE_DEMO_DIR)/src/rtl/cpnc_clock_root.sv | grep '^>' \
	  | sed 's/^> */gate-release-demo: doctored line: /'
	@printf '%s\n' $(call gate_release_files,$(GATE_RELEASE_DEMO_DIR)/src) > $(GATE_RELEASE_DEMO_DIR)/files.f
	@bash tools/simulate.sh $(GATE_RELEASE_DEMO_DIR) $(GATE_RELEASE_TB_NAME) $(GATE_RELEASE_DEMO_DIR)/files.f \
	  > /dev/null; status=$$?; \
	grep '^trial ' $(GATE_RELEASE_DEMO_DIR)/sim.log > $(GATE_RELEASE_DEMO_DIR)/trials.txt; \
	$(PYTHON) scripts/gate_release.py $(GATE_RELEASE_DEMO_DIR)/sim.log --status $$status --no-allowance \
	  > $(GATE_RELEASE_DEMO_DIR)/judgement.txt; \
	judged=$$?; cat $(GATE_RELEASE_DEMO_DIR)/judgement.txt; \
	if [ $$judged -eq 1 ] && grep -q '^gate release: rule edge: [1-9][0-9]* failures .*: FAIL$$' \
	  $(GATE_RELEASE_DEMO_DIR)/judgement.txt; then \
	  echo "gate-release-demo: the judgement failed on the edge rule with act_seen and hold_count reset by rst_n, as it must"; \
	else \
	  echo "gate-release-demo: the judgement did not fail on the edge rule (status $$judged)"; exit 1; \
	fi

# release 1.3.2's RTL with hold_count cleared by rst_n again, as after its first patch; the
# gates then close for r4 in exactly the trials that hold every activity report low in r3
GATE_RELEASE_HOLD_DIR = $(GATE_RELEASE_DIR)/demo_hold

gate-release-demo-hold: $(ECO2_SRC)/applied $(ECO2_SRC)/tb/cpnc_gate_release_tb.sv
	@rm -rf $(GATE_RELEASE_HOLD_DIR)
	@mkdir -p $(GATE_RELEASE_HOLD_DIR)/src
	@cp -r $(ECO2_SRC)/rtl $(ECO2_SRC)/tb $(GATE_RELEASE_HOLD_DIR)/src
	@sed -i -e $(GATE_RELEASE_HOLD_RESET) $(GATE_RELEASE_HOLD_DIR)/src/rtl/cpnc_clock_root.sv
	@changed=$$(diff $(ECO2_SRC)/rtl/cpnc_clock_root.sv $(GATE_RELEASE_HOLD_DIR)/src/rtl/cpnc_clock_root.sv | grep -c '^>'); \
	if [ "$$changed" != 1 ]; then echo "gate-release-demo-hold: $$changed lines of the clock root changed, not 1"; exit 1; fi
	@diff $(ECO2_SRC)/rtl/cpnc_clock_root.sv $(GATE_RELEASE_HOLD_DIR)/src/rtl/cpnc_clock_root.sv | grep '^>' \
	  | sed 's/^> */gate-release-demo-hold: doctored line: /'
	@printf '%s\n' $(call gate_release_files,$(GATE_RELEASE_HOLD_DIR)/src) > $(GATE_RELEASE_HOLD_DIR)/files.f
	@bash tools/simulate.sh $(GATE_RELEASE_HOLD_DIR) $(GATE_RELEASE_TB_NAME) $(GATE_RELEASE_HOLD_DIR)/files.f \
	  > /dev/null; status=$$?; \
	grep '^trial ' $(GATE_RELEASE_HOLD_DIR)/sim.log > $(GATE_RELEASE_HOLD_DIR)/trials.txt; \
	$(PYTHON) scripts/gate_release.py $(GATE_RELEASE_HOLD_DIR)/sim.log --status $$status --no-allowance \
	  > $(GATE_RELEASE_HOLD_DIR)/judgement.txt; \
	judged=$$?; cat $(GATE_RELEASE_HOLD_DIR)/judgement.txt; \
	if [ $$judged -ne 1 ] || ! grep -q '^gate release: rule edge: [1-9][0-9]* failures .*: FAIL$$' \
	  $(GATE_RELEASE_HOLD_DIR)/judgement.txt; then \
	  echo "gate-release-demo-hold: the judgement did not fail on the edge rule (status $$judged)"; exit 1; \
	fi; \
	unexpected=$$(awk '{ low = /every act low in:[^;]* r3[ ;]/; failed = /failures: [^;]*edge/; \
	  if (low != failed) print $$2 }' $(GATE_RELEASE_HOLD_DIR)/trials.txt | tr -d ':' | tr '\n' ' '); \
	if [ -n "$$unexpected" ]; then \
	  echo "gate-release-demo-hold: trials $$unexpected fail the edge rule where every report is not low in r3, or pass where it is"; \
	  exit 1; \
	fi; \
	echo "gate-release-demo-hold: the edge rule failed in exactly the trials with every report low in r3, as it must"

# the netlists start from unknown states and reach the gate cells under escaped names, which
# the bench takes when GATE_NETLIST is defined ahead of it
GATE_RELEASE_NETLIST_DIR = $(GATE_RELEASE_DIR)/eco2_netlist

gate-release-eco2-netlist: $(ECO2_SRC)/applied $(ECO2_SRC)/tb/cpnc_gate_release_tb.sv check-cell-models
	@for netlist in $(GATE_RELEASE_NETLIST) $(GATE_RELEASE_BANK_NETLIST); do \
	  if [ ! -f $$netlist ]; then echo "gate-release-eco2-netlist: no netlist at $$netlist"; exit 1; fi; \
	done
	@rm -rf $(GATE_RELEASE_NETLIST_DIR)
	@mkdir -p $(GATE_RELEASE_NETLIST_DIR)
	@echo '`define GATE_NETLIST' > $(GATE_RELEASE_NETLIST_DIR)/netlist.svh
	@{ cat $(CHECK_DIR)/cells.f; printf '%s\n' $(abspath $(GATE_RELEASE_NETLIST) $(GATE_RELEASE_BANK_NETLIST) \
	  rtl/macro/fakeregfile_128x64.sv $(ECO2_SRC)/rtl/cpnc_pkg.sv $(ECO2_SRC)/tb/cpnc_tb_pkg.sv \
	  $(GATE_RELEASE_NETLIST_DIR)/netlist.svh \
	  $(ECO2_SRC)/tb/cpnc_gate_release_tb.sv); } > $(GATE_RELEASE_NETLIST_DIR)/files.f
	@echo "gate-release-eco2-netlist: $(GATE_RELEASE_NETLIST) with $(GATE_RELEASE_BANK_NETLIST), $(GATE_RELEASE_NETLIST_TRIALS) trials"
	@start=$$(date +%s); \
	bash tools/simulate.sh $(GATE_RELEASE_NETLIST_DIR) $(GATE_RELEASE_TB_NAME) $(GATE_RELEASE_NETLIST_DIR)/files.f \
	  +trials=$(GATE_RELEASE_NETLIST_TRIALS) > /dev/null; status=$$?; \
	echo "gate-release-eco2-netlist: $$(( $$(date +%s) - start )) s"; \
	grep '^trial ' $(GATE_RELEASE_NETLIST_DIR)/sim.log > $(GATE_RELEASE_NETLIST_DIR)/trials.txt; \
	$(PYTHON) scripts/gate_release.py $(GATE_RELEASE_NETLIST_DIR)/sim.log --status $$status --no-allowance
