# Tables of each level's spare cells in doc/, written from the spares stage's list and the final
# layout by a script that also checks the spares there. The Makefile includes this file after it
# sets BUILD and BLOCKS.

SPARE_TABLES := $(foreach block,$(BLOCKS),doc/spares_$(block).rst)

.PHONY: spare-tables spare-tables-demo
spare-tables: $(SPARE_TABLES)

doc/spares_%.rst: $(BUILD)/%/final.odb scripts/spare_table.py
	$(PYTHON) scripts/spare_table.py --level $* --spares $(BUILD)/$*/reports/spares.txt \
	  --def $(BUILD)/$*/final.def --output $@

# The check must fail on a copy of the partition's final DEF (four faults, the moved spare both too far and
# outside its part) in which one spare has another
# master, one has moved 20 um east and one is gone.
SPARE_DEMO = $(BUILD)/spares_demo

spare-tables-demo: $(BUILD)/cpnc_bank/final.odb
	@mkdir -p $(SPARE_DEMO)
	@rm -f $(SPARE_DEMO)/spares_cpnc_bank.rst
	@awk '$$1 == "COMPONENTS" { $$2 = $$2 - 1 } \
	  $$1 == "-" && $$2 == "spare_0_nand2xp5_1" { $$3 = "NAND2xp33_ASAP7_75t_R" } \
	  $$1 == "-" && $$2 == "spare_0_nor2xp33_1" { for (i = 1; i < NF; i++) if ($$i == "(") { $$(i + 1) += 20000; break } } \
	  $$1 == "-" && $$2 == "spare_0_xor2xp5_1" { next } { print }' $(BUILD)/cpnc_bank/final.def > $(SPARE_DEMO)/final.def
	@diff $(BUILD)/cpnc_bank/final.def $(SPARE_DEMO)/final.def | grep '^[<>] *- spare' | sed 's/^/spare-tables-demo: /'
	@$(PYTHON) scripts/spare_table.py --level cpnc_bank --spares $(BUILD)/cpnc_bank/reports/spares.txt \
	  --def $(SPARE_DEMO)/final.def --output $(SPARE_DEMO)/spares_cpnc_bank.rst > $(SPARE_DEMO)/check.txt; status=$$?; \
	cat $(SPARE_DEMO)/check.txt; \
	faults=$$(grep -c '^spare table: spare_' $(SPARE_DEMO)/check.txt); \
	if [ $$status -eq 1 ] && [ $$faults -eq 4 ] && [ ! -f $(SPARE_DEMO)/spares_cpnc_bank.rst ]; then \
	  echo "spare-tables-demo: the check failed on the three doctored spares, as it must"; \
	else \
	  echo "spare-tables-demo: the check did not fail as it must (status $$status, $$faults faults)"; exit 1; \
	fi
