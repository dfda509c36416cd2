include tools/tools.mk
include mk/ci.mk
-include mk/checks.mk

SHELL := /bin/bash
.DELETE_ON_ERROR:
.SUFFIXES:
.SECONDARY:
.SECONDEXPANSION:

BUILD ?= build
THREADS ?= 4
PNR_THREADS ?= 8
KLAYOUT ?= klayout
PYTHON ?= python3

# platform
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
LIB_DIR := $(PLATFORM_DIR)/lib/NLDM
LEF_DIR := $(PLATFORM_DIR)/lef
VTS := RVT LVT SLVT
LIB_GROUPS := AO_%_SS_nldm_211120.lib.gz INVBUF_%_SS_nldm_220122.lib.gz OA_%_SS_nldm_211120.lib.gz \
  SIMPLE_%_SS_nldm_211120.lib.gz SEQ_%_SS_nldm_220123.lib
LIBS_SS := $(foreach vt,$(VTS),$(foreach group,$(LIB_GROUPS),$(LIB_DIR)/asap7sc7p5t_$(subst %,$(vt),$(group))))
LIBS_SS += $(LIB_DIR)/fakeregfile_128x64.lib
# typical and fast corners, for the partition's other timing views; the SRAM has a typical view alone
LIBS_TT := $(subst _SS_,_TT_,$(LIBS_SS))
LIBS_FF := $(subst _SS_,_FF_,$(LIBS_SS))
TECH_LEF := $(LEF_DIR)/asap7_tech_1x_201209.lef
CELL_LEFS := $(foreach vt,R L SL,$(LEF_DIR)/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
MACRO_LEFS := $(LEF_DIR)/fakeregfile_128x64.lef
DONT_USE := DFFHQx4_* *x1p*_ASAP7* *xp*_ASAP7*
export FLOW_HOME

# design
BLOCKS := cpnc_bank cpnc
RTL_FILES ?= rtl/cpnc_pkg.sv $(filter-out rtl/cpnc_pkg.sv,$(sort $(wildcard rtl/*.sv)))
SDC_cpnc_bank ?= constraints/cpnc_bank.sdc
SDC_cpnc ?= constraints/cpnc.sdc
BLACKBOXES_cpnc_bank :=
BLACKBOXES_cpnc := cpnc_bank
# the partition under the top: its layout, views and chain list; a later release's top run may
# take another partition's
BANK_BUILD ?= $(BUILD)/cpnc_bank
BANK_CHAINS ?= $(BUILD)/cpnc_bank/scan_chains.txt
BANK_VIEWS := $(BANK_BUILD)/views/cpnc_bank.lef $(BANK_BUILD)/views/cpnc_bank_ss.lib
BANK_CORNER_VIEWS := $(BANK_BUILD)/views/cpnc_bank_tt.lib $(BANK_BUILD)/views/cpnc_bank_ff.lib

FLOW_COMMON := flow/setup.tcl flow/checks.tcl tools/pnr_options.tcl
FLOW_BLOCK_FILES = flow/$*/setup.tcl flow/$*/floorplan.tcl flow/$*/pdn.tcl

.PHONY: all synth place views image flow-ci clean-flow FORCE
all: place

synth: $(foreach block,$(BLOCKS),$(BUILD)/$(block)/synth.v)
place: $(foreach block,$(BLOCKS),$(BUILD)/$(block)/4_place.odb)
views: $(BANK_VIEWS) $(BANK_CORNER_VIEWS)
image: doc/images/cpnc_placed.png doc/images/cpnc_bank_routed.png doc/images/cpnc_routed.png doc/images/cpnc_congestion.png

# per level: synth-cpnc_bank, floorplan-cpnc, place-cpnc_bank and so on
synth-%: $(BUILD)/%/synth.v ;
floorplan-%: $(BUILD)/%/1_floorplan.odb ;
scan-%: $(BUILD)/%/2_scan.odb ;
global_place-%: $(BUILD)/%/3_global_place.odb ;
spares-%: $(BUILD)/%/3_spares.odb ;
stitch-%: $(BUILD)/%/3_stitch.odb ;
place-%: $(BUILD)/%/4_place.odb ;
cts-%: $(BUILD)/%/5_cts.odb ;
global_route-%: $(BUILD)/%/6_global_route.odb ;
route-%: $(BUILD)/%/7_route.odb ;
final-%: $(BUILD)/%/final.odb ;
gds-%: $(BUILD)/%/final.gds ;

# the flow that every landing runs
flow-ci: $(BUILD)/cpnc_bank/3_global_place.odb

# equivalence of the global placement's netlist with the RTL, scan held off
EQUIV_CLOCKS_cpnc_bank := bank_clk core_clk core_gclk
EQUIV_CLOCKS_cpnc := core_clk bank_clk0 bank_clk1 bank_clk2 bank_clk3
EQUIV_BOXES_cpnc_bank :=
EQUIV_BOXES_cpnc := cpnc_bank fakeregfile_128x64

equiv-%: $(BUILD)/%/3_global_place.odb
	$(call run_stage,$*,equiv,$(equiv_run) $* $(BUILD)/$*/3_global_place.v $(BUILD)/$*/stages $(BUILD)/$*/equiv \
	  "$(EQUIV_CLOCKS_$*)" "$(EQUIV_BOXES_$*)" "$(LIBS_SS)" $(RTL_FILES))

# run one stage of a level ($(1)) with its log and run time
define run_stage
	@mkdir -p $(BUILD)/$(1)/logs
	@echo "$(2) $(1)"
	@start=$$(date +%s); \
	$(3) > $(BUILD)/$(1)/logs/$(2).log 2>&1; status=$$?; \
	echo "$(2) $$(( $$(date +%s) - start )) s status $$status" >> $(BUILD)/$(1)/logs/runtimes.txt; \
	if [ $$status -ne 0 ]; then tail -20 $(BUILD)/$(1)/logs/$(2).log; exit $$status; fi
endef

layout_env = FLOW_BLOCK=$(1) FLOW_BUILD=$(BUILD)/$(1) FLOW_SDC=$(SDC_$(1)) FLOW_LIBS="$(LIBS_SS)" \
  FLOW_TECH_LEF=$(TECH_LEF) FLOW_LEFS="$(CELL_LEFS) $(MACRO_LEFS)" FLOW_DONT_USE="$(DONT_USE)" \
  FLOW_BANK_VIEWS="$(BANK_VIEWS) $(BANK_BUILD)/views/cpnc_bank_ff.lib" FLOW_BANK_CHAINS=$(BANK_CHAINS)

# synthesis
$(BUILD)/%/synth.inputs: FORCE
	@$(PYTHON) scripts/stamp.py $@ $(RTL_FILES) $(SDC_$*) tools/synth.tcl tools/tools.mk scripts/cell_report.py $(LIBS_SS) \
	  --value "blackboxes $(BLACKBOXES_$*)" --value "dont_use $(DONT_USE) SDF*" --value "threads $(THREADS)"

$(BUILD)/%/synth.v: $(BUILD)/%/synth.inputs
	@mkdir -p $(BUILD)/$*
	$(call run_stage,$*,synth,SYNTH_TOP=$* SYNTH_OUT=$(BUILD)/$* SYNTH_SDC=$(SDC_$*) SYNTH_LIBS="$(LIBS_SS)" \
	  SYNTH_FILES="$(RTL_FILES)" SYNTH_BLACKBOXES="$(BLACKBOXES_$*)" SYNTH_DONT_USE="$(DONT_USE) SDF*" \
	  THREADS=$(THREADS) $(synth_run))
	$(PYTHON) scripts/cell_report.py --netlist $@ $(addprefix --lef ,$(CELL_LEFS) $(MACRO_LEFS)) \
	  $(addprefix --blackbox ,$(BLACKBOXES_$*)) --output $(BUILD)/$*/synth_cells.rpt > /dev/null

# floorplan, pins, taps and power grid
# A later run of the top may keep the pins of the top it replaces: FLOORPLAN_SCRIPT is then
# flow/keep_pins.tcl, and FLOORPLAN_INPUTS names what it reads besides.
FLOORPLAN_SCRIPT ?= flow/floorplan.tcl
FLOORPLAN_INPUTS ?=

$(BUILD)/%/1_floorplan.inputs: $(BUILD)/%/synth.v FORCE
	@$(PYTHON) scripts/stamp.py $@ $< $(SDC_$*) $(FLOW_COMMON) $(FLOORPLAN_SCRIPT) $(FLOW_BLOCK_FILES) $(FLOORPLAN_INPUTS) \
	  $(if $(filter cpnc,$*),$(BANK_VIEWS) flow/sram_access.tcl) --value "$(DONT_USE)"

$(BUILD)/cpnc/1_floorplan.inputs: $(BANK_VIEWS)

$(BUILD)/%/1_floorplan.odb: $(BUILD)/%/1_floorplan.inputs
	$(call run_stage,$*,floorplan,$(call layout_env,$*) $(pnr_run) $(FLOORPLAN_SCRIPT))

# scan flops in place of plain ones
$(BUILD)/%/2_scan.inputs: $(BUILD)/%/1_floorplan.odb FORCE
	@$(PYTHON) scripts/stamp.py $@ $< flow/setup.tcl flow/chains.tcl flow/scan.tcl

$(BUILD)/%/2_scan.odb: $(BUILD)/%/2_scan.inputs
	$(call run_stage,$*,scan,$(call layout_env,$*) $(pnr_run) flow/scan.tcl)

# timing-driven global placement, with the checks that stop the flow
$(BUILD)/%/3_global_place.inputs: $(BUILD)/%/2_scan.odb FORCE
	@$(PYTHON) scripts/stamp.py $@ $< $(SDC_$*) $(FLOW_COMMON) flow/$*/setup.tcl flow/global_place.tcl \
	  $(if $(filter cpnc,$*),$(BANK_VIEWS))

$(BUILD)/%/3_global_place.odb: $(BUILD)/%/3_global_place.inputs
	$(call run_stage,$*,global_place,$(call layout_env,$*) $(pnr_run) flow/global_place.tcl)

# spare cells in clusters over the standard-cell area
$(BUILD)/%/3_spares.inputs: $(BUILD)/%/3_global_place.odb FORCE
	@$(PYTHON) scripts/stamp.py $@ $< flow/setup.tcl flow/$*/setup.tcl flow/spares.tcl flow/$*/spares.tcl

$(BUILD)/%/3_spares.odb: $(BUILD)/%/3_spares.inputs
	$(call run_stage,$*,spares,$(call layout_env,$*) $(pnr_run) flow/spares.tcl)

# scan chains stitched by location
$(BUILD)/%/3_stitch.inputs: $(BUILD)/%/3_spares.odb FORCE
	@$(PYTHON) scripts/stamp.py $@ $< flow/setup.tcl flow/$*/setup.tcl flow/chains.tcl flow/stitch.tcl \
	  $(if $(filter cpnc,$*),$(BANK_CHAINS))

$(BUILD)/%/3_stitch.odb: $(BUILD)/%/3_stitch.inputs
	$(call run_stage,$*,stitch,$(call layout_env,$*) $(pnr_run) flow/stitch.tcl)

# repair, detailed placement and the placed timing
$(BUILD)/%/4_place.inputs: $(BUILD)/%/3_stitch.odb FORCE
	@$(PYTHON) scripts/stamp.py $@ $< $(SDC_$*) $(FLOW_COMMON) flow/$*/setup.tcl flow/place.tcl $(wildcard flow/$*/place.tcl) \
	  $(if $(filter cpnc,$*),$(BANK_VIEWS))

$(BUILD)/%/4_place.odb: $(BUILD)/%/4_place.inputs
	$(call run_stage,$*,place,$(call layout_env,$*) $(pnr_run) flow/place.tcl)

# clock trees, then setup and hold repair at the slow and fast corners
$(BUILD)/%/5_cts.inputs: $(BUILD)/%/4_place.odb FORCE
	@$(PYTHON) scripts/stamp.py $@ $< $(SDC_$*) $(FLOW_COMMON) flow/$*/setup.tcl flow/cts.tcl flow/$*/cts.tcl \
	  $(if $(filter cpnc,$*),$(BANK_VIEWS) $(BANK_CORNER_VIEWS))

$(BUILD)/cpnc/5_cts.inputs: $(BANK_VIEWS) $(BANK_CORNER_VIEWS)

$(BUILD)/%/5_cts.odb: $(BUILD)/%/5_cts.inputs
	$(call run_stage,$*,cts,$(call layout_env,$*) FLOW_LIBS_FF="$(LIBS_FF)" $(pnr_run) flow/cts.tcl)

# global routing with repair on its wires; the route stops on overflow
$(BUILD)/%/6_global_route.inputs: $(BUILD)/%/5_cts.odb FORCE
	@$(PYTHON) scripts/stamp.py $@ $< $(SDC_$*) $(FLOW_COMMON) flow/$*/setup.tcl flow/global_route.tcl \
	  $(if $(filter cpnc,$*),$(BANK_VIEWS) $(BANK_CORNER_VIEWS))

$(BUILD)/cpnc/6_global_route.inputs: $(BANK_VIEWS) $(BANK_CORNER_VIEWS)

$(BUILD)/%/6_global_route.odb: $(BUILD)/%/6_global_route.inputs
	$(call run_stage,$*,global_route,$(call layout_env,$*) FLOW_LIBS_FF="$(LIBS_FF)" $(pnr_run) flow/global_route.tcl)

# detailed routing, on more threads than the other stages
$(BUILD)/%/7_route.inputs: $(BUILD)/%/6_global_route.odb FORCE
	@$(PYTHON) scripts/stamp.py $@ $< $(SDC_$*) $(FLOW_COMMON) flow/$*/setup.tcl flow/route.tcl \
	  $(if $(filter cpnc,$*),flow/sram_access.tcl)

$(BUILD)/%/7_route.odb: $(BUILD)/%/7_route.inputs
	$(call run_stage,$*,route,$(call layout_env,$*) FLOW_LIBS_FF="$(LIBS_FF)" $(pnr_run) flow/route.tcl)

include mk/eco.mk
include mk/eco_patch.mk
include mk/eco2_patch.mk
include mk/eco3_patch.mk
include mk/eco4_patch.mk
include mk/realign.mk
include mk/bank_pulse.mk
include mk/eco3_checks.mk
include mk/eco2_checks.mk
include mk/eco_metal.mk
include mk/eco2_metal.mk
include mk/eco3_metal.mk
include mk/eco4_run.mk
include mk/eco4_checks.mk
include mk/leakage.mk
include mk/spares.mk
include mk/probe.mk
include mk/handoff.mk
include mk/sweep.mk
include mk/latency.mk
include mk/reset_word.mk
include mk/gate_release.mk
include mk/path_classes.mk
include mk/unit_formal.mk
include mk/formal.mk

# fill, the final database, DEF and netlist, and the extracted timing
$(BUILD)/%/final.inputs: $(BUILD)/%/9_leakage.odb FORCE
	@$(PYTHON) scripts/stamp.py $@ $< $(SDC_$*) $(FLOW_COMMON) flow/$*/setup.tcl flow/final.tcl

$(BUILD)/%/final.odb: $(BUILD)/%/final.inputs
	$(call run_stage,$*,final,$(call layout_env,$*) FLOW_LIBS_FF="$(LIBS_FF)" $(pnr_run) flow/final.tcl)

# GDS: the final DEF with the cells' layouts merged in; the SRAM has no layout and stays empty
GDS_FILES := $(foreach vt,R L SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
GDS_EMPTY := fakeregfile_.*
GDS_BLOCKS_cpnc_bank :=
GDS_BLOCKS_cpnc := $(BANK_BUILD)/final.gds
GDS_LEFS_cpnc := $(BANK_BUILD)/views/cpnc_bank.lef

# named as a target, so that the top's GDS can wait for the partition's through the same rule
$(BUILD)/cpnc/final.gds: $(GDS_BLOCKS_cpnc)

$(BUILD)/%/final.gds: $(BUILD)/%/final.odb flow/gds.py $$(GDS_BLOCKS_$$*)
	$(call run_stage,$*,gds,$(KLAYOUT) -zz -r flow/gds.py -rd def=$(BUILD)/$*/final.def -rd top=$* -rd out=$@ \
	  -rd tech=$(PLATFORM_DIR)/KLayout/asap7.lyt -rd lefs="$(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS) $(GDS_LEFS_$*)" \
	  -rd gds="$(GDS_FILES) $(GDS_BLOCKS_$*)" -rd empty="$(GDS_EMPTY)")

# the partition as a block of the top: abstract and timing models
$(BUILD)/cpnc_bank/views.inputs: $(BUILD)/cpnc_bank/final.odb FORCE
	@$(PYTHON) scripts/stamp.py $@ $< $(SDC_cpnc_bank) $(FLOW_COMMON) flow/views.tcl

# one corner a session, or the model of one corner takes the slow corner's clock to output
$(BUILD)/cpnc_bank/views/cpnc_bank.lef $(BUILD)/cpnc_bank/views/cpnc_bank_ss.lib &: $(BUILD)/cpnc_bank/views.inputs
	$(call run_stage,cpnc_bank,views,$(call layout_env,cpnc_bank) FLOW_CORNER=ss $(pnr_run) flow/views.tcl)

$(BUILD)/cpnc_bank/views/cpnc_bank_tt.lib: $(BUILD)/cpnc_bank/views.inputs
	$(call run_stage,cpnc_bank,views_tt,$(call layout_env,cpnc_bank) FLOW_LIBS="$(LIBS_TT)" FLOW_CORNER=tt \
	  $(pnr_run) flow/views.tcl)

$(BUILD)/cpnc_bank/views/cpnc_bank_ff.lib: $(BUILD)/cpnc_bank/views.inputs
	$(call run_stage,cpnc_bank,views_ff,$(call layout_env,cpnc_bank) FLOW_LIBS="$(LIBS_FF)" FLOW_CORNER=ff \
	  $(pnr_run) flow/views.tcl)

# picture of the placed top
doc/images/cpnc_placed.png: $(BUILD)/cpnc/4_place.odb flow/image.tcl
	@mkdir -p $(dir $@)
	FLOW_DEF=$(BUILD)/cpnc/4_place.def FLOW_IMAGE=$@ FLOW_TECH_LEF=$(TECH_LEF) \
	  FLOW_LEFS="$(CELL_LEFS) $(MACRO_LEFS) $(BUILD)/cpnc_bank/views/cpnc_bank.lef" \
	  $(viewer_run) flow/image.tcl > $(BUILD)/cpnc/logs/image.log 2>&1

# Routing congestion of the top's strip from its global route: the viewer routes the placed DEF
# again with the flow's layers and reserve, writes each layer's usage and draws the strip.
CONGESTION_AREA := 0 104 269.568 138.024
doc/images/cpnc_congestion.png: $(BUILD)/cpnc/6_global_route.odb flow/congestion.tcl scripts/congestion.py
	@mkdir -p $(dir $@) $(BUILD)/cpnc/congestion
	FLOW_DEF=$(BUILD)/cpnc/6_global_route.def FLOW_IMAGE=$@ FLOW_IMAGE_WIDTH=1600 FLOW_IMAGE_AREA="$(CONGESTION_AREA)" \
	  FLOW_TECH_LEF=$(TECH_LEF) FLOW_LEFS="$(CELL_LEFS) $(MACRO_LEFS) $(BUILD)/cpnc_bank/views/cpnc_bank.lef" \
	  FLOW_SIGNAL_LAYERS=M2-M7 FLOW_CLOCK_LAYERS=M4-M7 FLOW_ROUTING_ADJUSTMENT=0.1 \
	  FLOW_CONGESTION_DIR=$(BUILD)/cpnc/congestion $(viewer_gui_run) flow/congestion.tcl \
	  > $(BUILD)/cpnc/logs/congestion.log 2>&1
	$(PYTHON) scripts/congestion.py $(BUILD)/cpnc/congestion > $(BUILD)/cpnc/reports/congestion_strip.txt

# pictures of the routed levels
IMAGE_LEFS_cpnc := $(BUILD)/cpnc_bank/views/cpnc_bank.lef
# the routed partition's wires are dense, so its picture is drawn smaller to keep the file small
IMAGE_WIDTH_cpnc_bank := 400
IMAGE_WIDTH_cpnc := 1200

doc/images/%_routed.png: $(BUILD)/%/final.odb flow/image.tcl
	@mkdir -p $(dir $@)
	FLOW_DEF=$(BUILD)/$*/final.def FLOW_IMAGE=$@ FLOW_IMAGE_WIDTH=$(IMAGE_WIDTH_$*) FLOW_TECH_LEF=$(TECH_LEF) \
	  FLOW_LEFS="$(CELL_LEFS) $(MACRO_LEFS) $(IMAGE_LEFS_$*)" \
	  $(viewer_run) flow/image.tcl > $(BUILD)/$*/logs/image.log 2>&1

clean-flow:
	rm -rf $(addprefix $(BUILD)/,$(BLOCKS))

FORCE:
