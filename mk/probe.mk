# the SRAM probe: one fakeregfile_128x64 in a window of the top's die, laid out by the top's rules,
# which counts the router's violations at its pin row. PROBE_ACCESS names the arrangements of
# flow/sram_access.tcl to apply (none for the bare macro).

PROBE_BUILD ?= $(BUILD)/probe
PROBE_ACCESS ?= none
PROBE_THREADS := 3
probe_space := $(probe_empty) $(probe_empty)
PROBE_NAME = $(subst $(probe_space),+,$(strip $(PROBE_ACCESS)))
PROBE_DIR = $(PROBE_BUILD)/$(PROBE_NAME)
PROBE_LEF = $(LEF_DIR)/fakeregfile_128x64.lef

.PHONY: probe-sram

probe-sram: $(PROBE_BUILD)/$(PROBE_NAME)/markers.txt
	@cat $<

# the router's thread count changes its result, so the probe keeps its own
$(PROBE_BUILD)/%: PNR_THREADS = $(PROBE_THREADS)

probe_env = FLOW_BLOCK=sram_probe FLOW_BUILD=$(PROBE_BUILD)/$(1) FLOW_SDC=flow/sram_probe/sram_probe.sdc \
  FLOW_LIBS="$(LIBS_SS)" FLOW_TECH_LEF=$(TECH_LEF) FLOW_LEFS="$(CELL_LEFS) $(MACRO_LEFS)" \
  FLOW_DONT_USE="$(DONT_USE)" FLOW_SRAM_ACCESS="$(filter-out none,$(subst +, ,$(1)))"

define probe_stage
	@mkdir -p $(PROBE_BUILD)/$(1)/logs
	@echo "probe $(1) $(2)"
	@$(3) > $(PROBE_BUILD)/$(1)/logs/$(2).log 2>&1 || { tail -20 $(PROBE_BUILD)/$(1)/logs/$(2).log; exit 1; }
endef

$(PROBE_BUILD)/%/synth.v: flow/sram_probe/netlist.py
	@mkdir -p $(@D)
	$(PYTHON) flow/sram_probe/netlist.py --lef $(PROBE_LEF) --output $@

$(PROBE_BUILD)/%/1_floorplan.inputs: $(PROBE_BUILD)/%/synth.v FORCE
	@$(PYTHON) scripts/stamp.py $@ $< flow/sram_probe/sram_probe.sdc flow/setup.tcl flow/checks.tcl flow/floorplan.tcl \
	  flow/cpnc/setup.tcl flow/sram_probe/setup.tcl flow/sram_probe/floorplan.tcl flow/sram_probe/pdn.tcl flow/sram_access.tcl

$(PROBE_BUILD)/%/1_floorplan.odb: $(PROBE_BUILD)/%/1_floorplan.inputs
	$(call probe_stage,$*,floorplan,$(call probe_env,$*) $(pnr_run) flow/floorplan.tcl)

$(PROBE_BUILD)/%/5_cts.inputs: $(PROBE_BUILD)/%/1_floorplan.odb FORCE
	@$(PYTHON) scripts/stamp.py $@ $< flow/sram_probe/place.tcl flow/sram_access.tcl

$(PROBE_BUILD)/%/5_cts.odb: $(PROBE_BUILD)/%/5_cts.inputs
	$(call probe_stage,$*,place,$(call probe_env,$*) $(pnr_run) flow/sram_probe/place.tcl)

# global and detailed routing by the top's own scripts
$(PROBE_BUILD)/%/6_global_route.inputs: $(PROBE_BUILD)/%/5_cts.odb FORCE
	@$(PYTHON) scripts/stamp.py $@ $< flow/global_route.tcl

$(PROBE_BUILD)/%/6_global_route.odb: $(PROBE_BUILD)/%/6_global_route.inputs
	$(call probe_stage,$*,global_route,$(call probe_env,$*) FLOW_LIBS_FF="$(LIBS_FF)" $(pnr_run) flow/global_route.tcl)

$(PROBE_BUILD)/%/7_route.inputs: $(PROBE_BUILD)/%/6_global_route.odb FORCE
	@$(PYTHON) scripts/stamp.py $@ $< flow/route.tcl

$(PROBE_BUILD)/%/7_route.odb: $(PROBE_BUILD)/%/7_route.inputs
	$(call probe_stage,$*,route,$(call probe_env,$*) FLOW_LIBS_FF="$(LIBS_FF)" $(pnr_run) flow/route.tcl)

$(PROBE_BUILD)/%/markers.txt: $(PROBE_BUILD)/%/7_route.odb flow/sram_probe/markers.py
	$(PYTHON) flow/sram_probe/markers.py --def $(PROBE_BUILD)/$*/7_route.def --lef $(PROBE_LEF) \
	  --report $(PROBE_BUILD)/$*/reports/route_drc.rpt --log $(PROBE_BUILD)/$*/logs/route.log --output $@ > /dev/null
