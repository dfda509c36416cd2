# The realign run of the top testbench (eco/deskew_tb.patch), judged by scripts/realign.py. On a copy
# of release 1.3.3 with the testbench patch the run fails, which passes as OPEN only while
# signoff/pending has a realign row naming every failing rule; release 1.3.4's copy must pass it, and
# the demo copies must fail it on the rules of their own case. The Makefile includes this file after
# mk/eco4_patch.mk.

REALIGN_DIR = $(BUILD)/realign
REALIGN_PATCH := eco/deskew_tb.patch
REALIGN_ECO3 = $(REALIGN_DIR)/eco3
REALIGN_TIME_LIMIT ?= 40

# every bank clock at this phase in ps, with no drift
REALIGN_PHASE ?= 300
REALIGN_ARGS = +test=realign +period_ns=0.8889 +phase0=$(REALIGN_PHASE)

# Run the bench on the copy in folder $(1) into folder $(2) and keep the exit status, with the
# simulator on one thread. The file list is made by the shell, because a copy made in the same
# recipe does not exist yet when make expands it.
define realign_run
	@rm -rf $(2)
	@mkdir -p $(2)
	@{ echo $(abspath $(1))/rtl/cpnc_pkg.sv; ls $(abspath $(1))/rtl/*.sv | grep -v '/cpnc_pkg\.sv$$'; \
	  echo $(abspath $(1))/rtl/macro/fakeregfile_128x64.sv; echo $(ECO_CELLS); \
	  echo $(abspath $(1))/tb/cpnc_tb_pkg.sv; echo $(abspath $(1))/tb/cpnc_tb.sv; } > $(2)/files.f
	@start=$$(date +%s); \
	timeout $(REALIGN_TIME_LIMIT) env $(bench_run) $(2)/realign.log $(2)/files.f $(REALIGN_ARGS); \
	echo $$? > $(2)/status; \
	echo "realign: $(1) run in $$(( $$(date +%s) - start )) s, exit status $$(cat $(2)/status)"; \
	grep '^trial ' $(2)/realign.log > $(2)/trials.txt || true
endef

realign_judge = $(PYTHON) scripts/realign.py $(1)/realign.log --status $$(cat $(1)/status)

.PHONY: realign realign-eco4 realign-demo

# release 1.3.3's copy with the testbench patch alone
$(REALIGN_ECO3)/applied: $(ECO3_SRC)/applied $(REALIGN_PATCH)
	@rm -rf $(REALIGN_ECO3)
	@mkdir -p $(REALIGN_ECO3)
	@cp -r $(ECO3_SRC)/rtl $(ECO3_SRC)/tb $(REALIGN_ECO3)
	@if ! patch -p1 --batch --forward --fuzz=0 --no-backup-if-mismatch --reject-file=- -d $(REALIGN_ECO3) \
	  -i $(abspath $(REALIGN_PATCH)) > $(REALIGN_DIR)/patch.log 2>&1; then \
	  cat $(REALIGN_DIR)/patch.log; rm -rf $(REALIGN_ECO3); \
	  echo "realign: $(REALIGN_PATCH) does not apply to release 1.3.3's testbench"; exit 1; \
	fi
	@touch $@

realign: $(REALIGN_ECO3)/applied
	$(call realign_run,$(REALIGN_ECO3),$(REALIGN_DIR)/eco3_run)
	@$(call realign_judge,$(REALIGN_DIR)/eco3_run) --pending signoff/pending

realign-eco4: $(ECO4_SRC)/applied
	$(call realign_run,$(ECO4_SRC),$(REALIGN_DIR)/eco4_run)
	@$(call realign_judge,$(REALIGN_DIR)/eco4_run)

# Release 1.3.4 with one change of its fix in each copy, which must fail the rules of its own case
# and pass every other rule:
#   settling  the flags read in the cycle after a DELAY change may set the aligned state again
#   reset     a bank reset leaves its bank's training flags
#   lead      the flags read in the reset's first cycle in the top count
#   early     the mask falls on the cycle of delay_changed instead of the cycle after it
#   twice     the mask falls on both cycles
#   delay0    the mask follows a change of DELAY0 alone, found from bank 0's lead address
#   every     a reset of any bank clears every bank's training flags
REALIGN_DEMO_DIR = $(REALIGN_DIR)/demo
REALIGN_DEMOS := settling reset lead early twice delay0 every
REALIGN_DEMO_SETTLING := 's/^  assign in_aligned = ((&lead_train) & !delay_settling) | (aligned & !(|lead_train));$$/  assign in_aligned = (\&lead_train) | (aligned \& !(|lead_train));/'
REALIGN_DEMO_RESET := "s/^          entry_train\[b\] <= '0;$$/          entry_train[b][write_pointer] <= raw_train[b];/"
REALIGN_DEMO_LEAD := 's/^    assign lead_train_next\[b\] = entry_train\[b\]\[lead_address\[b\]\] & !bank_reset\[b\];$$/    assign lead_train_next[b] = entry_train[b][lead_address[b]];/'
REALIGN_DEMO_EARLY := 's/^  assign in_aligned = ((&lead_train) & !delay_settling) | (aligned & !(|lead_train));$$/  assign in_aligned = ((\&lead_train) \& !delay_changed) | (aligned \& !(|lead_train));/'
REALIGN_DEMO_TWICE := 's/^  assign in_aligned = ((&lead_train) & !delay_settling) | (aligned & !(|lead_train));$$/  assign in_aligned = ((\&lead_train) \& !(delay_settling | delay_changed)) | (aligned \& !(|lead_train));/'
REALIGN_DEMO_DELAY0 := "s/^      delay_settling <= delay_changed;$$/      delay_settling <= delay_changed \& (lead_address[0] != write_pointer - SRAM_ADDR_BITS'(delay[0 +: DELAY_BITS]) - SRAM_ADDR_BITS'(LEAD));/"
REALIGN_DEMO_EVERY := 's/^        if (bank_reset\[b\]) begin$$/        if (|bank_reset) begin/'

realign_demo_judge = $(call realign_judge,$(REALIGN_DEMO_DIR)/$(1)_run) --label "realign demo $(1)" --others-pass

realign-demo: $(ECO4_SRC)/applied
	@rm -rf $(REALIGN_DEMO_DIR)
	@for demo in $(REALIGN_DEMOS); do \
	  mkdir -p $(REALIGN_DEMO_DIR)/$$demo; cp -r $(ECO4_SRC)/rtl $(ECO4_SRC)/tb $(REALIGN_DEMO_DIR)/$$demo; \
	done
	@sed -i -e $(REALIGN_DEMO_SETTLING) $(REALIGN_DEMO_DIR)/settling/rtl/cpnc_deskew.sv
	@sed -i -e $(REALIGN_DEMO_RESET) $(REALIGN_DEMO_DIR)/reset/rtl/cpnc_deskew.sv
	@sed -i -e $(REALIGN_DEMO_LEAD) $(REALIGN_DEMO_DIR)/lead/rtl/cpnc_deskew.sv
	@sed -i -e $(REALIGN_DEMO_EARLY) $(REALIGN_DEMO_DIR)/early/rtl/cpnc_deskew.sv
	@sed -i -e $(REALIGN_DEMO_TWICE) $(REALIGN_DEMO_DIR)/twice/rtl/cpnc_deskew.sv
	@sed -i -e $(REALIGN_DEMO_DELAY0) $(REALIGN_DEMO_DIR)/delay0/rtl/cpnc_deskew.sv
	@sed -i -e $(REALIGN_DEMO_EVERY) $(REALIGN_DEMO_DIR)/every/rtl/cpnc_deskew.sv
	@for demo in $(REALIGN_DEMOS); do \
	  changed=$$(diff $(ECO4_SRC)/rtl/cpnc_deskew.sv $(REALIGN_DEMO_DIR)/$$demo/rtl/cpnc_deskew.sv | grep -c '^>'); \
	  if [ "$$changed" != 1 ]; then echo "realign-demo: $$changed lines of the $$demo copy changed, not 1"; exit 1; fi; \
	  diff $(ECO4_SRC)/rtl/cpnc_deskew.sv $(REALIGN_DEMO_DIR)/$$demo/rtl/cpnc_deskew.sv | grep '^>' \
	    | sed "s/^> */realign-demo: doctored line of the $$demo copy: /"; \
	done
	$(call realign_run,$(REALIGN_DEMO_DIR)/settling,$(REALIGN_DEMO_DIR)/settling_run)
	$(call realign_run,$(REALIGN_DEMO_DIR)/reset,$(REALIGN_DEMO_DIR)/reset_run)
	$(call realign_run,$(REALIGN_DEMO_DIR)/lead,$(REALIGN_DEMO_DIR)/lead_run)
	$(call realign_run,$(REALIGN_DEMO_DIR)/early,$(REALIGN_DEMO_DIR)/early_run)
	$(call realign_run,$(REALIGN_DEMO_DIR)/twice,$(REALIGN_DEMO_DIR)/twice_run)
	$(call realign_run,$(REALIGN_DEMO_DIR)/delay0,$(REALIGN_DEMO_DIR)/delay0_run)
	$(call realign_run,$(REALIGN_DEMO_DIR)/every,$(REALIGN_DEMO_DIR)/every_run)
	@status=0; \
	$(call realign_demo_judge,settling) --must-fail write_invalid --must-fail write_status || status=1; \
	$(call realign_demo_judge,reset) --must-fail reset_invalid --must-fail reset_status || status=1; \
	$(call realign_demo_judge,lead) --must-fail reset_invalid || status=1; \
	$(call realign_demo_judge,early) --must-fail write_before --must-fail write_invalid --must-fail write_status || status=1; \
	$(call realign_demo_judge,twice) --must-fail write_before || status=1; \
	$(call realign_demo_judge,delay0) --must-fail write_invalid --must-fail write_status || status=1; \
	$(call realign_demo_judge,every) --must-fail fresh || status=1; \
	if [ $$status = 0 ]; then echo "realign-demo: each copy fails the rules of its own case, as it must"; \
	else echo "realign-demo: a copy does not fail as it must, or its run is broken"; fi; \
	exit $$status

# The run on release 1.3.4's top netlist beside its partition's, with the kit's cell models and the
# SRAM model, from X and with no delays. The design's package stays for the testbench's use of TAPS.
REALIGN_NETLIST ?= $(TOP4_LEVEL)/final.v
REALIGN_PARTITION ?= $(BANK3_LEVEL)/final.v
REALIGN_NETLIST_DIR = $(REALIGN_DIR)/eco4_netlist

.PHONY: realign-eco4-netlist
realign-eco4-netlist: $(ECO4_SRC)/applied
	@for netlist in $(REALIGN_NETLIST) $(REALIGN_PARTITION); do \
	  if [ ! -f $$netlist ]; then echo "realign-eco4-netlist: no netlist at $$netlist"; exit 1; fi; \
	done
	@rm -rf $(REALIGN_NETLIST_DIR)
	@mkdir -p $(REALIGN_NETLIST_DIR)
	@$(PYTHON) scripts/checks/cell_models.py --output $(REALIGN_NETLIST_DIR)/cells \
	  --list $(REALIGN_NETLIST_DIR)/cells.f > /dev/null
	@{ cat $(REALIGN_NETLIST_DIR)/cells.f; printf '%s\n' $(abspath $(ECO4_SRC)/rtl/cpnc_pkg.sv $(REALIGN_NETLIST) \
	  $(REALIGN_PARTITION) $(CHECK_SRAM_MODEL) $(ECO4_SRC)/tb/cpnc_tb_pkg.sv $(ECO4_SRC)/tb/cpnc_tb.sv); } \
	  > $(REALIGN_NETLIST_DIR)/files.f
	@echo "realign-eco4-netlist: $(REALIGN_NETLIST) with $(REALIGN_PARTITION)"
	@start=$$(date +%s); \
	timeout $$(( 10 * $(REALIGN_TIME_LIMIT) )) env $(bench_run) $(REALIGN_NETLIST_DIR)/realign.log $(REALIGN_NETLIST_DIR)/files.f \
	  $(REALIGN_ARGS); echo $$? > $(REALIGN_NETLIST_DIR)/status; \
	echo "realign-eco4-netlist: run in $$(( $$(date +%s) - start )) s, exit status $$(cat $(REALIGN_NETLIST_DIR)/status)"
	@$(call realign_judge,$(REALIGN_NETLIST_DIR))
