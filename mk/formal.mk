# Sign-off's surviving mutants that no output can tell from the RTL, each proved equivalent to its
# unit from reset on. The demo target gives the script mutants that do change an output, and
# must end with the script's failure and a counterexample for each.

MUTANT_PROOF_DIR = $(BUILD)/mutant_proofs
MUTANT_PROOF_DEMO_DIR = $(BUILD)/mutant_proofs_demo
MUTANT_PROOF_JOBS ?= 1

.PHONY: mutant-proofs mutant-proofs-demo

mutant-proofs:
	$(PYTHON) tests/formal/mutant_proof.py --table tests/cases/unit_mutants/equivalent.toml \
	  --out $(MUTANT_PROOF_DIR) --jobs $(MUTANT_PROOF_JOBS)

# pdr takes about ten minutes to find the configuration unit's counterexample through the CRC word
mutant-proofs-demo:
	@mkdir -p $(MUTANT_PROOF_DEMO_DIR)
	@$(PYTHON) tests/formal/mutant_proof.py --table tests/cases/unit_mutants/not_equivalent.toml \
	  --out $(MUTANT_PROOF_DEMO_DIR) --jobs $(MUTANT_PROOF_JOBS) --seconds 1200 | tee $(MUTANT_PROOF_DEMO_DIR)/report.txt; \
	status=$${PIPESTATUS[0]}; \
	if [ $$status -ne 1 ] || ! grep -q '^0 passed, ' $(MUTANT_PROOF_DEMO_DIR)/report.txt; then \
	  echo "mutant-proofs-demo: a mutant passed or a proof broke (exit $$status)"; exit 1; \
	fi
