# Release 1.3.1: the STATUS fields lit and active as a metal-only ECO on the top's final database.
# The patched RTL comes from eco/ through mk/eco_patch.mk; the base stays as it is.

ECO_LEVEL := $(BUILD)/cpnc_eco
ECO_WORK := $(ECO_LEVEL)/patch
ECO_LAYERS ?= M2-M5
ECO_LEFS := $(CELL_LEFS) $(MACRO_LEFS) $(BUILD)/cpnc_bank/views/cpnc_bank.lef
LIBS_SS_CELLS := $(filter-out %fakeregfile_128x64.lib,$(LIBS_SS))
ECO_RTL_FILES = $(addprefix $(ECO_SRC)/,$(RTL_FILES))

.PHONY: eco-status eco-base-check
eco-status: $(ECO_LEVEL)/final.gds

# the base must be the released one: both levels' GDS digests as recorded for release 1.3
$(ECO_LEVEL)/base.check: $(BUILD)/cpnc/final.gds $(BUILD)/cpnc_bank/final.gds eco/base_digests.txt
	@mkdir -p $(ECO_LEVEL)
	sha256sum --check --strict eco/base_digests.txt > $@.tmp || \
	  { cat $@.tmp; echo "the base layouts differ from release 1.3; the ECO stops"; rm -f $@.tmp; exit 1; }
	mv $@.tmp $@
eco-base-check: $(ECO_LEVEL)/base.check

# synthesis of the patched RTL, with the base's settings
$(ECO_LEVEL)/synth.inputs: $(ECO_SRC)/applied FORCE
	@mkdir -p $(ECO_LEVEL)
	@$(PYTHON) scripts/stamp.py $@ $(ECO_RTL_FILES) $(SDC_cpnc) tools/synth.tcl tools/tools.mk scripts/cell_report.py $(LIBS_SS) \
	  --value "blackboxes $(BLACKBOXES_cpnc)" --value "dont_use $(DONT_USE) SDF*" --value "threads $(THREADS)"

$(ECO_LEVEL)/synth.v: $(ECO_LEVEL)/synth.inputs
	$(call run_stage,cpnc_eco,synth,SYNTH_TOP=cpnc SYNTH_OUT=$(ECO_LEVEL) SYNTH_SDC=$(SDC_cpnc) SYNTH_LIBS="$(LIBS_SS)" \
	  SYNTH_FILES="$(ECO_RTL_FILES)" SYNTH_BLACKBOXES="$(BLACKBOXES_cpnc)" SYNTH_DONT_USE="$(DONT_USE) SDF*" \
	  THREADS=$(THREADS) $(synth_run))

# the patch on the spares: connections checked against the patched netlist by simulation
$(ECO_WORK)/edits.inputs: $(ECO_LEVEL)/base.check $(ECO_LEVEL)/synth.v FORCE
	@mkdir -p $(ECO_WORK)
	@$(PYTHON) scripts/stamp.py $@ $(ECO_LEVEL)/synth.v $(BUILD)/cpnc/final.v $(BUILD)/cpnc/final.def \
	  scripts/eco/patch.py scripts/eco/netlist.py flow/eco_metal/slacks.tcl $(BUILD)/cpnc/final.spef tools/tools.mk

$(ECO_WORK)/edits.tcl: $(ECO_WORK)/edits.inputs
	$(call run_stage,cpnc_eco,eco_patch,$(call layout_env,cpnc) $(PYTHON) scripts/eco/patch.py --liberty $(LIBS_SS_CELLS) \
	  --patched $(ECO_LEVEL)/synth.v --layout $(BUILD)/cpnc/final.v --layout-def $(BUILD)/cpnc/final.def \
	  --remap "$(eco_remap_run)" --timer "$(pnr_run) flow/eco_metal/slacks.tcl" --out $(ECO_WORK))

# connections on the final database, then a route of the changed nets alone, spliced back
$(ECO_WORK)/patched.def: $(ECO_WORK)/edits.tcl flow/eco_metal/apply.tcl
	$(call run_stage,cpnc_eco,eco_apply,ECO_BASE_DB=$(BUILD)/cpnc/final.odb ECO_EDITS=$(ECO_WORK)/edits.tcl \
	  ECO_OUT=$(ECO_WORK) $(pnr_run) flow/eco_metal/apply.tcl)

$(ECO_WORK)/routed_scratch.def: $(ECO_WORK)/patched.def flow/eco_metal/route.tcl
	$(call run_stage,cpnc_eco,eco_route,FLOW_TECH_LEF=$(TECH_LEF) FLOW_LEFS="$(ECO_LEFS)" ECO_OUT=$(ECO_WORK) \
	  ECO_LAYERS=$(ECO_LAYERS) $(pnr_run) flow/eco_metal/route.tcl)

$(ECO_WORK)/eco.def: $(ECO_WORK)/routed_scratch.def scripts/eco/splice.py
	@mkdir -p $(ECO_LEVEL)/reports
	$(call run_stage,cpnc_eco,eco_splice,$(PYTHON) scripts/eco/splice.py --patched $(ECO_WORK)/patched.def \
	  --routed $(ECO_WORK)/routed_scratch.def --base $(BUILD)/cpnc/final.def --changed $(ECO_WORK)/changed_nets.txt \
	  --out $@ --report $(ECO_LEVEL)/reports/eco_layers.rpt)

# the final database, netlist and extracted timing of the changed top; no repair or fill follows
$(ECO_LEVEL)/final.odb: $(ECO_WORK)/eco.def flow/eco_metal/final.tcl $(BANK_VIEWS) $(BANK_CORNER_VIEWS)
	@mkdir -p $(ECO_LEVEL)/reports
	$(call run_stage,cpnc_eco,final,$(call layout_env,cpnc) FLOW_BUILD=$(ECO_LEVEL) FLOW_LIBS_FF="$(LIBS_FF)" \
	  ECO_OUT=$(ECO_WORK) $(pnr_run) flow/eco_metal/final.tcl)

$(ECO_LEVEL)/final.gds: $(ECO_LEVEL)/final.odb flow/gds.py $(BUILD)/cpnc_bank/final.gds
	$(call run_stage,cpnc_eco,gds,$(KLAYOUT) -zz -r flow/gds.py -rd def=$(ECO_LEVEL)/final.def -rd top=cpnc -rd out=$@ \
	  -rd tech=$(PLATFORM_DIR)/KLayout/asap7.lyt -rd lefs="$(TECH_LEF) $(ECO_LEFS)" \
	  -rd gds="$(GDS_FILES) $(BUILD)/cpnc_bank/final.gds" -rd empty="$(GDS_EMPTY)")

# picture of the changed top
doc/images/cpnc_eco_routed.png: $(ECO_LEVEL)/final.odb flow/image.tcl
	@mkdir -p $(dir $@)
	FLOW_DEF=$(ECO_LEVEL)/final.def FLOW_IMAGE=$@ FLOW_IMAGE_WIDTH=1200 FLOW_TECH_LEF=$(TECH_LEF) \
	  FLOW_LEFS="$(ECO_LEFS)" $(viewer_run) flow/image.tcl > $(ECO_LEVEL)/logs/image.log 2>&1

$(ECO_WORK)/registers.txt: $(ECO_WORK)/edits.tcl ;
