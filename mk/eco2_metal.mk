# Release 1.3.2: the core-reset fixes as a metal-only ECO on release 1.3.1's final top database.
# Release 1.3.1 is rebuilt first and must match its recorded GDS digest.

ECO2_LEVEL := $(BUILD)/cpnc_eco2
ECO2_WORK := $(ECO2_LEVEL)/patch
# layers that release 1.3.2 leaves as they are, as signoff/cpnc_eco2.toml names them in [frozen]
ECO2_FROZEN_LAYERS := M6 M7 M8 M9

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

# the patch on the spares that release 1.3.1 left, with its registers named as in its patch
$(ECO2_WORK)/edits.inputs: $(ECO2_LEVEL)/base.check $(ECO2_LEVEL)/synth.v FORCE
	@mkdir -p $(ECO2_WORK)
	@$(PYTHON) scripts/stamp.py $@ $(ECO2_LEVEL)/synth.v $(ECO_LEVEL)/final.v $(ECO_LEVEL)/final.def \
	  $(ECO_WORK)/registers.txt scripts/eco/patch.py scripts/eco/netlist.py flow/eco_metal/slacks.tcl \
	  $(ECO_LEVEL)/final.spef tools/tools.mk --value "frozen $(ECO2_FROZEN_LAYERS)"

$(ECO2_WORK)/edits.tcl: $(ECO2_WORK)/edits.inputs
	$(call run_stage,cpnc_eco2,eco_patch,$(call layout_env,cpnc) FLOW_BUILD=$(ECO_LEVEL) $(PYTHON) scripts/eco/patch.py \
	  --liberty $(LIBS_SS_CELLS) --patched $(ECO2_LEVEL)/synth.v --layout $(ECO_LEVEL)/final.v \
	  --layout-def $(ECO_LEVEL)/final.def --register-map $(ECO_WORK)/registers.txt --net-prefix eco2 \
	  --frozen-layers $(ECO2_FROZEN_LAYERS) --isolate-taps \
	  --remap "$(eco_remap_run)" --timer "$(pnr_run) flow/eco_metal/slacks.tcl" --out $(ECO2_WORK))

# connections on release 1.3.1's final database, then a route of the changed nets alone, spliced back
$(ECO2_WORK)/patched.def: $(ECO2_WORK)/edits.tcl flow/eco_metal/apply.tcl
	$(call run_stage,cpnc_eco2,eco_apply,ECO_BASE_DB=$(ECO_LEVEL)/final.odb ECO_EDITS=$(ECO2_WORK)/edits.tcl \
	  ECO_OUT=$(ECO2_WORK) $(pnr_run) flow/eco_metal/apply.tcl)

$(ECO2_WORK)/routed_scratch.def: $(ECO2_WORK)/patched.def flow/eco_metal/route.tcl
	$(call run_stage,cpnc_eco2,eco_route,FLOW_TECH_LEF=$(TECH_LEF) FLOW_LEFS="$(ECO_LEFS)" ECO_OUT=$(ECO2_WORK) \
	  ECO_LAYERS=$(ECO_LAYERS) $(pnr_run) flow/eco_metal/route.tcl)

$(ECO2_WORK)/eco.def: $(ECO2_WORK)/routed_scratch.def scripts/eco/splice.py
	@mkdir -p $(ECO2_LEVEL)/reports
	$(call run_stage,cpnc_eco2,eco_splice,$(PYTHON) scripts/eco/splice.py --patched $(ECO2_WORK)/patched.def \
	  --routed $(ECO2_WORK)/routed_scratch.def --base $(ECO_LEVEL)/final.def --changed $(ECO2_WORK)/changed_nets.txt \
	  --out $@ --report $(ECO2_LEVEL)/reports/eco_layers.rpt)

# the final database, netlist and extracted timing of the changed top; no repair or fill follows
$(ECO2_LEVEL)/final.odb: $(ECO2_WORK)/eco.def flow/eco_metal/final.tcl $(BANK_VIEWS) $(BANK_CORNER_VIEWS)
	@mkdir -p $(ECO2_LEVEL)/reports
	$(call run_stage,cpnc_eco2,final,$(call layout_env,cpnc) FLOW_BUILD=$(ECO2_LEVEL) FLOW_LIBS_FF="$(LIBS_FF)" \
	  ECO_OUT=$(ECO2_WORK) $(pnr_run) flow/eco_metal/final.tcl)

$(ECO2_LEVEL)/final.gds: $(ECO2_LEVEL)/final.odb flow/gds.py $(BUILD)/cpnc_bank/final.gds
	$(call run_stage,cpnc_eco2,gds,$(KLAYOUT) -zz -r flow/gds.py -rd def=$(ECO2_LEVEL)/final.def -rd top=cpnc -rd out=$@ \
	  -rd tech=$(PLATFORM_DIR)/KLayout/asap7.lyt -rd lefs="$(TECH_LEF) $(ECO_LEFS)" \
	  -rd gds="$(GDS_FILES) $(BUILD)/cpnc_bank/final.gds" -rd empty="$(GDS_EMPTY)")

# picture of the changed top
doc/images/cpnc_eco2_routed.png: $(ECO2_LEVEL)/final.odb flow/image.tcl
	@mkdir -p $(dir $@)
	FLOW_DEF=$(ECO2_LEVEL)/final.def FLOW_IMAGE=$@ FLOW_IMAGE_WIDTH=1200 FLOW_TECH_LEF=$(TECH_LEF) \
	  FLOW_LEFS="$(ECO_LEFS)" $(viewer_run) flow/image.tcl > $(ECO2_LEVEL)/logs/image.log 2>&1
