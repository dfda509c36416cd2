# The threshold-voltage recovery stage between the ECO stage and the final stage. Its rules name
# BUILD, the constraints and the partition's views, so the Makefile includes this file after it sets them.

leakage-%: $(BUILD)/%/9_leakage.odb ;

# cells swapped to a higher threshold voltage where setup and hold allow, on the ECO stage's database
$(BUILD)/%/9_leakage.inputs: $(BUILD)/%/8_eco.odb FORCE
	@$(PYTHON) scripts/stamp.py $@ $< $(SDC_$*) $(FLOW_COMMON) flow/$*/setup.tcl flow/$*/eco.tcl \
	  flow/leakage.tcl flow/$*/leakage.tcl $(if $(filter cpnc,$*),$(BANK_VIEWS) $(BANK_CORNER_VIEWS))

$(BUILD)/cpnc/9_leakage.inputs: $(BANK_VIEWS) $(BANK_CORNER_VIEWS)

$(BUILD)/%/9_leakage.odb: $(BUILD)/%/9_leakage.inputs
	$(call run_stage,$*,leakage,$(call layout_env,$*) FLOW_LIBS_FF="$(LIBS_FF)" $(pnr_run) flow/leakage.tcl)
