# Bank reset pulses on the partition alone, with eco/cpnc_bank_pulse_tb.sv run once a bank clock
# phase and judged by scripts/bank_pulse.py. The frozen RTL fails the judgement, which passes
# as OPEN only while signoff/pending lists it under bank_pulse, and release 1.3.3's copy must
# pass it with no row taken. The Makefile includes this file after mk/eco3_patch.mk.

BANK_PULSE_DIR = $(BUILD)/bank_pulse
BANK_PULSE_TB := eco/cpnc_bank_pulse_tb.sv
BANK_PULSE_TOP := cpnc_bank_pulse_tb

# sixteen phases 55.6 ps apart, and 600 ps
BANK_PULSE_PHASES ?= 22 78 133 189 244 300 355 411 466 522 578 600 633 689 744 800 855

# fourstate, or verilator for the two-state mode of the same simulator
BANK_PULSE_MODE ?= fourstate
BANK_PULSE_TIME_LIMIT ?= 300

# Run the bench on the RTL under folder $(1) into folder $(2), at the phases $(3) (every phase of
# BANK_PULSE_PHASES unless given) with the plusargs $(4). The file list is made by the shell,
# because a copy made in the same recipe does not exist yet when make expands it; the cell model
# comes from tools/unit_bench.sh.
define bank_pulse_run
	@rm -rf $(2)
	@mkdir -p $(2)
	@{ echo $(abspath $(1))/rtl/cpnc_pkg.sv; ls $(abspath $(1))/rtl/*.sv | grep -v '/cpnc_pkg\.sv$$'; \
	  echo $(abspath $(1))/rtl/macro/fakeregfile_128x64.sv; echo $(abspath $(BANK_PULSE_TB)); } > $(2)/files.f
	@start=$$(date +%s); \
	if [ "$(BANK_PULSE_MODE)" = verilator ]; then \
	  THREADS=$(THREADS) bash tools/unit_bench.sh build $(2)/verilator $(BANK_PULSE_TOP) $(2)/files.f \
	    > $(2)/build.log 2>&1 || { tail -20 $(2)/build.log; exit 1; }; \
	fi; \
	for phase in $(or $(3),$(BANK_PULSE_PHASES)); do \
	  if [ "$(BANK_PULSE_MODE)" = verilator ]; then \
	    timeout $(BANK_PULSE_TIME_LIMIT) bash tools/unit_bench.sh run $(2)/verilator $(BANK_PULSE_TOP) \
	      +phase_ps=$$phase $(4) > $(2)/$$phase.log 2>&1; \
	  else \
	    THREADS=$(THREADS) timeout $(BANK_PULSE_TIME_LIMIT) bash tools/unit_bench.sh sim $(BANK_PULSE_TOP) \
	      $(2)/files.f +phase_ps=$$phase $(4) > $(2)/$$phase.log 2>&1; \
	  fi; \
	  echo $$? > $(2)/$$phase.status; \
	  grep '^trial ' $(2)/$$phase.log >> $(2)/trials.txt; \
	done; \
	echo "$(BANK_PULSE_MODE) runs of $(words $(or $(3),$(BANK_PULSE_PHASES))) phases: $$(( $$(date +%s) - start )) s"
endef

.PHONY: bank-pulse bank-pulse-eco3 bank-pulse-demo bank-pulse-unit bank-pulse-delays-demo-chain bank-pulse-delays bank-pulse-delays-demo

bank-pulse:
	$(call bank_pulse_run,.,$(BANK_PULSE_DIR)/frozen)
	@$(PYTHON) scripts/bank_pulse.py $(BANK_PULSE_DIR)/frozen --phases "$(BANK_PULSE_PHASES)" --pending signoff/pending

bank-pulse-eco3: $(ECO3_SRC)/applied
	$(call bank_pulse_run,$(ECO3_SRC),$(BANK_PULSE_DIR)/eco3)
	@$(PYTHON) scripts/bank_pulse.py $(BANK_PULSE_DIR)/eco3 --phases "$(BANK_PULSE_PHASES)"

# Release 1.3.3's copy with the core copy released by the pin again, through all three flops, and
# the read pointer following the synchronized write pointer in hold. Both lines are doctored,
# because zero-delay simulation passes every rule at every phase with either change alone: the
# zeroing masks the pin release there, and the chained release masks the missing zeroing.
BANK_PULSE_DEMO_DIR = $(BANK_PULSE_DIR)/demo
BANK_PULSE_DEMO_RELEASE := 's/^    \.release_n   (bank_reset_n),$$/    .release_n   (1'"'"'b1),/'
BANK_PULSE_DEMO_POINTER := 's/^      read_pointer <= bank_core_rst_n ? write_sync_pointer : '"'"'0;$$/      read_pointer <= write_sync_pointer;/'

bank-pulse-demo: $(ECO3_SRC)/applied
	@rm -rf $(BANK_PULSE_DEMO_DIR)
	@mkdir -p $(BANK_PULSE_DEMO_DIR)/src
	@cp -r $(ECO3_SRC)/rtl $(BANK_PULSE_DEMO_DIR)/src
	@sed -i -e $(BANK_PULSE_DEMO_RELEASE) $(BANK_PULSE_DEMO_DIR)/src/rtl/cpnc_bank.sv
	@sed -i -e $(BANK_PULSE_DEMO_POINTER) $(BANK_PULSE_DEMO_DIR)/src/rtl/cpnc_capture.sv
	@for file in cpnc_bank.sv cpnc_capture.sv; do \
	  changed=$$(diff $(ECO3_SRC)/rtl/$$file $(BANK_PULSE_DEMO_DIR)/src/rtl/$$file | grep -c '^>'); \
	  if [ "$$changed" != 1 ]; then echo "bank-pulse-demo: $$changed lines of $$file changed, not 1"; exit 1; fi; \
	  diff $(ECO3_SRC)/rtl/$$file $(BANK_PULSE_DEMO_DIR)/src/rtl/$$file | grep '^>' \
	    | sed "s/^> */bank-pulse-demo: doctored line of $$file: /"; \
	done
	$(call bank_pulse_run,$(BANK_PULSE_DEMO_DIR)/src,$(BANK_PULSE_DEMO_DIR)/runs)
	@$(PYTHON) scripts/bank_pulse.py $(BANK_PULSE_DEMO_DIR)/runs --phases "$(BANK_PULSE_PHASES)" \
	  > $(BANK_PULSE_DEMO_DIR)/judgement.txt; \
	judged=$$?; cat $(BANK_PULSE_DEMO_DIR)/judgement.txt; \
	if [ $$judged -eq 1 ]; then \
	  echo "bank-pulse-demo: the judgement failed with the core copy released by the pin and no zeroing, as it must"; \
	else \
	  echo "bank-pulse-demo: the judgement did not fail on a rule (status $$judged)"; exit 1; \
	fi

# The capture unit's documented runs on release 1.3.3's copy, whose file lists name the copy's
# rtl/, from the copy's root in both modes. Every run must pass and print the same figures in
# both modes.
BANK_PULSE_UNIT_DIR = $(BANK_PULSE_DIR)/unit
BANK_PULSE_UNIT_RUNS := capture:+seed=1 capture:+seed=2,+phase_ps=700,+wander_ps=400 \
  capture:+seed=3,+wander_ps=2500,+slip=1 drift:+phase_ps=355,+late_ps=1111,+early_ps=1111 \
  drift:+phase_ps=800,+late_ps=1111,+early_ps=1111 drift:+phase_ps=800,+late_ps=1778,+slip=1 \
  drift:+phase_ps=355,+late_ps=1778,+slip=1 drift:+phase_ps=355,+early_ps=2844,+slip=1

bank-pulse-unit: $(ECO3_SRC)/applied
	@rm -rf $(BANK_PULSE_UNIT_DIR)
	@mkdir -p $(BANK_PULSE_UNIT_DIR)
	@out=$(abspath $(BANK_PULSE_UNIT_DIR)); cd $(ECO3_SRC) || exit 1; status=0; \
	THREADS=$(THREADS) bash $(CURDIR)/tools/unit_bench.sh build $$out/capture cpnc_capture_tb \
	  tests/unit/capture/files.f > $$out/capture.build.log 2>&1 || status=1; \
	THREADS=$(THREADS) bash $(CURDIR)/tools/unit_bench.sh build $$out/drift cpnc_capture_drift_tb \
	  tests/unit/capture/drift_files.f > $$out/drift.build.log 2>&1 || status=1; \
	count=0; \
	for run in $(BANK_PULSE_UNIT_RUNS); do \
	  count=$$((count + 1)); bench=$${run%%:*}; args=$$(echo $${run#*:} | tr , ' '); \
	  if [ $$bench = capture ]; then top=cpnc_capture_tb; list=tests/unit/capture/files.f; \
	  else top=cpnc_capture_drift_tb; list=tests/unit/capture/drift_files.f; fi; \
	  bash $(CURDIR)/tools/unit_bench.sh run $$out/$$bench $$top $$args > $$out/$$count.verilator.log 2>&1; \
	  THREADS=$(THREADS) bash $(CURDIR)/tools/unit_bench.sh sim $$top $$list $$args > $$out/$$count.fourstate.log 2>&1; \
	  for mode in verilator fourstate; do \
	    grep -v -e '^- ' -e 'warning:' -e '^$$' $$out/$$count.$$mode.log > $$out/$$count.$$mode.txt; \
	  done; \
	  if [ "$$(tail -1 $$out/$$count.verilator.txt)" = "BENCH PASS" ] && cmp -s $$out/$$count.verilator.txt \
	    $$out/$$count.fourstate.txt; then result=pass; else result=FAIL; status=1; fi; \
	  echo "bank-pulse-unit: $$top $$args: $$result"; \
	  sed 's/^/  /' $$out/$$count.verilator.txt; \
	done; \
	exit $$status

# Delay model of release 1.3.3: scripts/bank_pulse_delays.py copies the RTL with two transport
# delays from the bank clock edge, +reset_path_ps on the bank copy of the bank reset into the core
# copy's first flop and +gray_path_ps on all three Gray pointer bits into both synchronizers.
# Nothing else is delayed. Both clocks reach every flop at their pins, and a flop takes its input
# exactly at its edge, with no setup, hold or metastability, so the model shows which core_clk edge
# first sees each path and nothing of a flop that is caught changing.
#
# The layout set takes the paths at SS from the bank clock pin, and runs every phase across the band
# in which a core_clk edge falls between their arrivals. The other two move the reset path 500 ps
# after and before the Gray path.
BANK_PULSE_DELAY_SETS := layout reset_late reset_early
BANK_PULSE_DELAYS_layout := 252.6 240.1
BANK_PULSE_DELAYS_reset_late := 740.1 240.1
BANK_PULSE_DELAYS_reset_early := 252.6 752.6
BANK_PULSE_DELAY_PHASES_layout := 22 300 600 $(shell seq 630 655) 800
BANK_PULSE_DELAY_PHASES_reset_late := 100 300 500 640 700
BANK_PULSE_DELAY_PHASES_reset_early := 100 300 500 640 700

bank_pulse_delay_args = +reset_path_ps=$(word 1,$(BANK_PULSE_DELAYS_$(1))) +gray_path_ps=$(word 2,$(BANK_PULSE_DELAYS_$(1)))

# the judgement of delay set $(2) in folder $(1), with more options $(3)
bank_pulse_delays_judge = $(PYTHON) scripts/bank_pulse.py $(1)/$(2) --phases "$(BANK_PULSE_DELAY_PHASES_$(2))" \
  --delays "$(BANK_PULSE_DELAYS_$(2))" --label "bank pulse delays $(2)" $(3)

BANK_PULSE_DELAYS_DIR = $(BANK_PULSE_DIR)/delays

bank-pulse-delays: $(ECO3_SRC)/applied
	@rm -rf $(BANK_PULSE_DELAYS_DIR)
	@$(PYTHON) scripts/bank_pulse_delays.py $(ECO3_SRC)/rtl $(BANK_PULSE_DELAYS_DIR)/src/rtl
	$(call bank_pulse_run,$(BANK_PULSE_DELAYS_DIR)/src,$(BANK_PULSE_DELAYS_DIR)/layout,$(BANK_PULSE_DELAY_PHASES_layout),$(call bank_pulse_delay_args,layout))
	$(call bank_pulse_run,$(BANK_PULSE_DELAYS_DIR)/src,$(BANK_PULSE_DELAYS_DIR)/reset_late,$(BANK_PULSE_DELAY_PHASES_reset_late),$(call bank_pulse_delay_args,reset_late))
	$(call bank_pulse_run,$(BANK_PULSE_DELAYS_DIR)/src,$(BANK_PULSE_DELAYS_DIR)/reset_early,$(BANK_PULSE_DELAY_PHASES_reset_early),$(call bank_pulse_delay_args,reset_early))
	@status=0; \
	$(call bank_pulse_delays_judge,$(BANK_PULSE_DELAYS_DIR),layout) || status=1; \
	$(call bank_pulse_delays_judge,$(BANK_PULSE_DELAYS_DIR),reset_late) || status=1; \
	$(call bank_pulse_delays_judge,$(BANK_PULSE_DELAYS_DIR),reset_early) || status=1; \
	exit $$status

# The same on the copy whose read pointer follows the synchronized write pointer in hold, as
# before the zeroing. It passes only if the layout set and the late reset set fail on rule first.
# The early reset set, where no word can be skipped, is judged for the record and must not be broken.
BANK_PULSE_DELAYS_DEMO_DIR = $(BANK_PULSE_DIR)/delays_demo

bank-pulse-delays-demo: $(ECO3_SRC)/applied
	@rm -rf $(BANK_PULSE_DELAYS_DEMO_DIR)
	@$(PYTHON) scripts/bank_pulse_delays.py $(ECO3_SRC)/rtl $(BANK_PULSE_DELAYS_DEMO_DIR)/src/rtl --follow-write-pointer
	$(call bank_pulse_run,$(BANK_PULSE_DELAYS_DEMO_DIR)/src,$(BANK_PULSE_DELAYS_DEMO_DIR)/layout,$(BANK_PULSE_DELAY_PHASES_layout),$(call bank_pulse_delay_args,layout))
	$(call bank_pulse_run,$(BANK_PULSE_DELAYS_DEMO_DIR)/src,$(BANK_PULSE_DELAYS_DEMO_DIR)/reset_late,$(BANK_PULSE_DELAY_PHASES_reset_late),$(call bank_pulse_delay_args,reset_late))
	$(call bank_pulse_run,$(BANK_PULSE_DELAYS_DEMO_DIR)/src,$(BANK_PULSE_DELAYS_DEMO_DIR)/reset_early,$(BANK_PULSE_DELAY_PHASES_reset_early),$(call bank_pulse_delay_args,reset_early))
	@status=0; \
	$(call bank_pulse_delays_judge,$(BANK_PULSE_DELAYS_DEMO_DIR),layout,--must-fail first) || status=1; \
	$(call bank_pulse_delays_judge,$(BANK_PULSE_DELAYS_DEMO_DIR),reset_late,--must-fail first) || status=1; \
	$(call bank_pulse_delays_judge,$(BANK_PULSE_DELAYS_DEMO_DIR),reset_early); \
	[ $$? != 2 ] || status=1; \
	if [ $$status = 0 ]; then echo "bank-pulse-delays-demo: rule first failed without the zeroing, as it must"; \
	else echo "bank-pulse-delays-demo: rule first did not fail in both sets that skip a word, or a run is broken"; fi; \
	exit $$status

# Release 1.3.3's other two changes undone one at a time on the delay model, with the zeroing kept:
# the core copy released by the pin through its three flops, and the core copy released from its
# second flop. Zero-delay runs pass with either. Each passes only if some rule fails in some set,
# and no run is broken.
BANK_PULSE_CHAIN_DEMOS := pin-release no-third-stage
BANK_PULSE_CHAIN_DEMO_DIR = $(BANK_PULSE_DIR)/delays_chain_demo

bank-pulse-delays-demo-chain: $(ECO3_SRC)/applied
	@rm -rf $(BANK_PULSE_CHAIN_DEMO_DIR)
	@for demo in $(BANK_PULSE_CHAIN_DEMOS); do \
	  $(PYTHON) scripts/bank_pulse_delays.py $(ECO3_SRC)/rtl $(BANK_PULSE_CHAIN_DEMO_DIR)/$$demo/src/rtl --$$demo \
	    || exit 1; \
	done
	$(call bank_pulse_run,$(BANK_PULSE_CHAIN_DEMO_DIR)/pin-release/src,$(BANK_PULSE_CHAIN_DEMO_DIR)/pin-release/layout,$(BANK_PULSE_DELAY_PHASES_layout),$(call bank_pulse_delay_args,layout))
	$(call bank_pulse_run,$(BANK_PULSE_CHAIN_DEMO_DIR)/pin-release/src,$(BANK_PULSE_CHAIN_DEMO_DIR)/pin-release/reset_late,$(BANK_PULSE_DELAY_PHASES_reset_late),$(call bank_pulse_delay_args,reset_late))
	$(call bank_pulse_run,$(BANK_PULSE_CHAIN_DEMO_DIR)/pin-release/src,$(BANK_PULSE_CHAIN_DEMO_DIR)/pin-release/reset_early,$(BANK_PULSE_DELAY_PHASES_reset_early),$(call bank_pulse_delay_args,reset_early))
	$(call bank_pulse_run,$(BANK_PULSE_CHAIN_DEMO_DIR)/no-third-stage/src,$(BANK_PULSE_CHAIN_DEMO_DIR)/no-third-stage/layout,$(BANK_PULSE_DELAY_PHASES_layout),$(call bank_pulse_delay_args,layout))
	$(call bank_pulse_run,$(BANK_PULSE_CHAIN_DEMO_DIR)/no-third-stage/src,$(BANK_PULSE_CHAIN_DEMO_DIR)/no-third-stage/reset_late,$(BANK_PULSE_DELAY_PHASES_reset_late),$(call bank_pulse_delay_args,reset_late))
	$(call bank_pulse_run,$(BANK_PULSE_CHAIN_DEMO_DIR)/no-third-stage/src,$(BANK_PULSE_CHAIN_DEMO_DIR)/no-third-stage/reset_early,$(BANK_PULSE_DELAY_PHASES_reset_early),$(call bank_pulse_delay_args,reset_early))
	@status=0; \
	for demo in $(BANK_PULSE_CHAIN_DEMOS); do \
	  failed=0; \
	  for set in $(BANK_PULSE_DELAY_SETS); do \
	    case $$set in \
	      layout) phases="$(BANK_PULSE_DELAY_PHASES_layout)"; delays="$(BANK_PULSE_DELAYS_layout)";; \
	      reset_late) phases="$(BANK_PULSE_DELAY_PHASES_reset_late)"; delays="$(BANK_PULSE_DELAYS_reset_late)";; \
	      reset_early) phases="$(BANK_PULSE_DELAY_PHASES_reset_early)"; delays="$(BANK_PULSE_DELAYS_reset_early)";; \
	    esac; \
	    $(PYTHON) scripts/bank_pulse.py $(BANK_PULSE_CHAIN_DEMO_DIR)/$$demo/$$set --phases "$$phases" --delays "$$delays" \
	      --label "bank pulse delays $$demo $$set" > $(BANK_PULSE_CHAIN_DEMO_DIR)/$$demo/$$set.judgement.txt; judged=$$?; \
	    grep -E ': (rule [a-z]+: .*FAIL|PASS|FAIL|BROKEN)' $(BANK_PULSE_CHAIN_DEMO_DIR)/$$demo/$$set.judgement.txt; \
	    if [ $$judged -eq 2 ]; then status=1; elif [ $$judged -eq 1 ]; then failed=1; fi; \
	  done; \
	  if [ $$failed -eq 1 ]; then echo "bank-pulse-delays-demo-chain: $$demo fails the judgement, as it must"; \
	  else echo "bank-pulse-delays-demo-chain: $$demo passes every set"; status=1; fi; \
	done; \
	exit $$status
