UNIT_FORMAL_DIR = $(BUILD)/unit_formal
UNIT_FORMAL_DEMO_DIR = $(BUILD)/unit_formal_demo

.PHONY: unit-formal unit-formal-demo

# unit mutants that no vector can reach
unit-formal:
	$(PYTHON) tests/formal/unit_formal.py --out $(UNIT_FORMAL_DIR)

# a reachable bit entered as a proof must fail
unit-formal-demo:
	@$(PYTHON) tests/formal/unit_formal.py --out $(UNIT_FORMAL_DEMO_DIR) --table tests/cases/unit_formal/wrong.toml; \
	status=$$?; \
	if [ $$status -ne 1 ]; then echo "unit-formal-demo: exit $$status where the wrong table must fail with 1"; exit 1; fi; \
	echo "unit-formal-demo: the wrong table failed as it must"
