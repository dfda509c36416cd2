# The ECO stage between detailed routing and the final stage. Its rules name BUILD, the
# constraints and the partition's views, so the Makefile includes this file after it sets them.

eco-%: $(BUILD)/%/8_eco.odb ;

# repair of setup, hold, limits and router markers on the routed database
$(BUILD)/%/8_eco.inputs: $(BUILD)/%/7_route.odb FORCE
	@$(PYTHON) scripts/stamp.py $@ $< $(BUILD)/$*/7_route.def $(SDC_$*) $(FLOW_COMMON) flow/$*/setup.tcl \
	  flow/eco.tcl flow/$*/eco.tcl $(BUILD)/$*/reports/route_drc.rpt $(if $(filter cpnc,$*),$(BANK_VIEWS) $(BANK_CORNER_VIEWS))

$(BUILD)/cpnc/8_eco.inputs: $(BANK_VIEWS) $(BANK_CORNER_VIEWS)

$(BUILD)/%/8_eco.odb: $(BUILD)/%/8_eco.inputs
	$(call run_stage,$*,eco,$(call layout_env,$*) FLOW_LIBS_FF="$(LIBS_FF)" $(pnr_run) flow/eco.tcl)
