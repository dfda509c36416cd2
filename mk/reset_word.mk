# Configuration words offered in the cycles around a core reset, on the RTL of the top. The
# judgement passes a failing rule only while signoff/pending lists it under reset_word. The demo
# runs the testbench with a port model that keeps the words of the reset's first cycles, which
# the RTL drops, so the response rule must fail.

RESET_WORD_DIR = $(BUILD)/reset_word
RESET_WORD_DEMO_DIR = $(BUILD)/reset_word_demo
RESET_WORD_FILES = $(abspath $(RTL_FILES) rtl/macro/fakeregfile_128x64.sv \
  $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v tb/cpnc_tb_pkg.sv \
  tb/cpnc_reset_word_tb.sv)

.PHONY: reset-word reset-word-demo

reset-word:
	@rm -rf $(RESET_WORD_DIR)
	@mkdir -p $(RESET_WORD_DIR)
	@printf '%s\n' $(RESET_WORD_FILES) > $(RESET_WORD_DIR)/files.f
	@bash tools/simulate.sh $(RESET_WORD_DIR) cpnc_reset_word_tb $(RESET_WORD_DIR)/files.f > /dev/null; status=$$?; \
	grep '^trial ' $(RESET_WORD_DIR)/sim.log > $(RESET_WORD_DIR)/trials.txt; \
	$(PYTHON) scripts/reset_word.py $(RESET_WORD_DIR)/sim.log --status $$status

reset-word-demo:
	@rm -rf $(RESET_WORD_DEMO_DIR)
	@mkdir -p $(RESET_WORD_DEMO_DIR)
	@printf '%s\n' $(RESET_WORD_FILES) > $(RESET_WORD_DEMO_DIR)/files.f
	@bash tools/simulate.sh $(RESET_WORD_DEMO_DIR) cpnc_reset_word_tb $(RESET_WORD_DEMO_DIR)/files.f +model_kept \
	  > /dev/null; status=$$?; \
	$(PYTHON) scripts/reset_word.py $(RESET_WORD_DEMO_DIR)/sim.log --status $$status > $(RESET_WORD_DEMO_DIR)/judgement.txt; \
	judged=$$?; cat $(RESET_WORD_DEMO_DIR)/judgement.txt; \
	grep -m 3 'response:' $(RESET_WORD_DEMO_DIR)/sim.log | sed 's/^/reset-word-demo: /'; \
	if [ $$judged -eq 1 ] && grep -q '^reset word: rule response: [1-9][0-9]* failures .*: FAIL$$' $(RESET_WORD_DEMO_DIR)/judgement.txt; then \
	  echo "reset-word-demo: the judgement failed on the response rule with the doctored model, as it must"; \
	else \
	  echo "reset-word-demo: the judgement did not fail on the response rule (status $$judged)"; exit 1; \
	fi
