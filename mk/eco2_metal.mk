# Release 1.3.2: the core-reset fixes as a metal-only ECO on release 1.3.1's final top database.
# Release 1.3.1 is rebuilt first and must match its recorded GDS digest.

ECO2_LEVEL := $(BUILD)/cpnc_eco2
ECO2_WORK := $(ECO2_LEVEL)/patch

.PHONY: eco-reset eco2-base-check
eco-reset: $(ECO2_LEVEL)/final.gds

# the start must be the released 1.3.1, itself built on the released 1.3
$(ECO2_LEVEL)/base.check: $(ECO_LEVEL)/base.check $(ECO_LEVEL)/final.gds eco/status_digests.txt
	@mkdir -p $(ECO2_LEVEL)
	sha256sum --check --strict eco/status_digests.txt > $@.tmp || \
	  { cat $@.tmp; echo "the layout of release 1.3.1 differs from its recorded digest; the ECO stops"; rm -f $@.tmp; exit 1; }
	mv $@.tmp $@
eco2-base-check: $(ECO2_LEVEL)/base.check

# synthesis of the twice-patched RTL, with the base's settings
$(ECO2_LEVEL)/synth.inputs: $(ECO2_SRC)/applied FORCE
	@mkdir -p $(ECO2_LEVEL)
	@$(PYTHON) scripts/stamp.py $@ $(ECO2_RTL_FILES) $(SDC_cpnc) tools/synth.tcl tools/tools.mk scripts/cell_report.py $(LIBS_SS) \
	  --value "blackboxes $(BLACKBOXES_cpnc)" --value "dont_use $(DONT_USE) SDF*" --value "threads $(THREADS)"

$(ECO2_LEVEL)/synth.v: $(ECO2_LEVEL)/synth.inputs
	$(call run_stage,cpnc_eco2,synth,SYNTH_TOP=cpnc SYNTH_OUT=$(ECO2_LEVEL) SYNTH_SDC=$(SDC_cpnc) SYNTH_LIBS="$(LIBS_SS)" \
	  SYNTH_FILES="$(ECO2_RTL_FILES)" SYNTH_BLACKBOXES="$(BLACKBOXES_cpnc)" SYNTH_DONT_USE="$(DONT_USE) SDF*" \
	  THREADS=$(THREADS) $(synth_run))
