# Release 1.3.3: the partition's bank reset fix as a metal-only ECO on release 1.3's final partition
# database. The top of release 1.3.2 stays as it is and takes the changed partition's layout and
# views. Both bases are rebuilt first and must match their recorded GDS digests, each before the
# level that is built on it.

BANK3_LEVEL := $(BUILD)/cpnc_bank_eco3
BANK3_WORK := $(BANK3_LEVEL)/patch
BANK3_LAYERS ?= M2-M5
TOP3_LEVEL := $(BUILD)/cpnc_eco3
BANK3_VIEWS := $(BANK3_LEVEL)/views/cpnc_bank.lef $(BANK3_LEVEL)/views/cpnc_bank_ss.lib
BANK3_CORNER_VIEWS := $(BANK3_LEVEL)/views/cpnc_bank_tt.lib $(BANK3_LEVEL)/views/cpnc_bank_ff.lib
bank3_env = $(call layout_env,cpnc_bank) FLOW_BUILD=$(BANK3_LEVEL)

.PHONY: eco-bank-reset eco3-base-check
eco-bank-reset: $(TOP3_LEVEL)/final.gds $(BANK3_VIEWS) $(BANK3_CORNER_VIEWS)

# the partition's base is release 1.3, as released; release 1.3.4 takes this partition without
# release 1.3.2's top
$(BANK3_LEVEL)/base.check: $(BUILD)/cpnc/final.gds $(BUILD)/cpnc_bank/final.gds eco/base_digests.txt
	@mkdir -p $(BANK3_LEVEL)
	sha256sum --check --strict eco/base_digests.txt > $@.tmp || \
	  { cat $@.tmp; echo "the layouts differ from release 1.3; the ECO stops"; rm -f $@.tmp; exit 1; }
	mv $@.tmp $@

# the top's base is release 1.3.2, as released
$(TOP3_LEVEL)/base.check: $(ECO2_LEVEL)/base.check $(ECO2_LEVEL)/final.gds eco/reset_digests.txt
	@mkdir -p $(TOP3_LEVEL)
	sha256sum --check --strict eco/reset_digests.txt > $@.tmp || \
	  { cat $@.tmp; echo "the layouts differ from release 1.3.2; the ECO stops"; rm -f $@.tmp; exit 1; }
	mv $@.tmp $@
eco3-base-check: $(BANK3_LEVEL)/base.check $(TOP3_LEVEL)/base.check

# synthesis of the patched partition, with the base's settings
$(BANK3_LEVEL)/synth.inputs: $(ECO3_SRC)/applied FORCE
	@mkdir -p $(BANK3_LEVEL)
	@$(PYTHON) scripts/stamp.py $@ $(ECO3_RTL_FILES) $(SDC_cpnc_bank) tools/synth.tcl tools/tools.mk scripts/cell_report.py \
	  $(LIBS_SS) --value "dont_use $(DONT_USE) SDF*" --value "threads $(THREADS)"

$(BANK3_LEVEL)/synth.v: $(BANK3_LEVEL)/synth.inputs
	$(call run_stage,cpnc_bank_eco3,synth,SYNTH_TOP=cpnc_bank SYNTH_OUT=$(BANK3_LEVEL) SYNTH_SDC=$(SDC_cpnc_bank) \
	  SYNTH_LIBS="$(LIBS_SS)" SYNTH_FILES="$(ECO3_RTL_FILES)" SYNTH_BLACKBOXES="" SYNTH_DONT_USE="$(DONT_USE) SDF*" \
	  THREADS=$(THREADS) $(synth_run))

# The patch on the partition's spares is written by hand in eco/capture_edits.json: synthesis
# folds the read side's hold into the pointer logic, which the search for points of difference
# cannot follow. The script only checks it against the patched netlist by simulation and proves
# every register that an edit reaches.
$(BANK3_WORK)/edits.inputs: $(BANK3_LEVEL)/base.check $(BANK3_LEVEL)/synth.v FORCE
	@mkdir -p $(BANK3_WORK)
	@$(PYTHON) scripts/stamp.py $@ $(BANK3_LEVEL)/synth.v $(BUILD)/cpnc_bank/final.v $(BUILD)/cpnc_bank/final.def \
	  eco/capture_edits.json scripts/eco/patch.py scripts/eco/netlist.py tools/tools.mk

$(BANK3_WORK)/edits.tcl: $(BANK3_WORK)/edits.inputs
	$(call run_stage,cpnc_bank_eco3,eco_patch,$(call layout_env,cpnc_bank) $(PYTHON) scripts/eco/patch.py \
	  --liberty $(LIBS_SS_CELLS) --patched $(BANK3_LEVEL)/synth.v --layout $(BUILD)/cpnc_bank/final.v \
	  --layout-def $(BUILD)/cpnc_bank/final.def --given eco/capture_edits.json \
	  --remap "$(eco_remap_run)" --timer "$(pnr_run) flow/eco_metal/slacks.tcl" --out $(BANK3_WORK))

# connections on the partition's final database, then a route of the changed nets alone, spliced back
$(BANK3_WORK)/patched.def: $(BANK3_WORK)/edits.tcl flow/eco_metal/apply.tcl
	$(call run_stage,cpnc_bank_eco3,eco_apply,ECO_BASE_DB=$(BUILD)/cpnc_bank/final.odb ECO_EDITS=$(BANK3_WORK)/edits.tcl \
	  ECO_OUT=$(BANK3_WORK) $(pnr_run) flow/eco_metal/apply.tcl)

$(BANK3_WORK)/routed_scratch.def: $(BANK3_WORK)/patched.def flow/eco_metal/route.tcl
	$(call run_stage,cpnc_bank_eco3,eco_route,FLOW_TECH_LEF=$(TECH_LEF) FLOW_LEFS="$(CELL_LEFS)" ECO_OUT=$(BANK3_WORK) \
	  ECO_LAYERS=$(BANK3_LAYERS) $(pnr_run) flow/eco_metal/route.tcl)

$(BANK3_WORK)/eco.def: $(BANK3_WORK)/routed_scratch.def scripts/eco/splice.py
	@mkdir -p $(BANK3_LEVEL)/reports
	$(call run_stage,cpnc_bank_eco3,eco_splice,$(PYTHON) scripts/eco/splice.py --patched $(BANK3_WORK)/patched.def \
	  --routed $(BANK3_WORK)/routed_scratch.def --base $(BUILD)/cpnc_bank/final.def \
	  --changed $(BANK3_WORK)/changed_nets.txt --out $@ --report $(BANK3_LEVEL)/reports/eco_layers.rpt)

# the final database, netlist and extracted timing of the changed partition; no repair or fill follows
$(BANK3_LEVEL)/final.odb: $(BANK3_WORK)/eco.def flow/eco_metal/final.tcl
	@mkdir -p $(BANK3_LEVEL)/reports
	$(call run_stage,cpnc_bank_eco3,final,$(bank3_env) FLOW_LIBS_FF="$(LIBS_FF)" ECO_OUT=$(BANK3_WORK) \
	  $(pnr_run) flow/eco_metal/final.tcl)

$(BANK3_LEVEL)/final.gds: $(BANK3_LEVEL)/final.odb flow/gds.py
	$(call run_stage,cpnc_bank_eco3,gds,$(KLAYOUT) -zz -r flow/gds.py -rd def=$(BANK3_LEVEL)/final.def -rd top=cpnc_bank \
	  -rd out=$@ -rd tech=$(PLATFORM_DIR)/KLayout/asap7.lyt -rd lefs="$(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS)" \
	  -rd gds="$(GDS_FILES)" -rd empty="$(GDS_EMPTY)")

# the changed partition as a block of the top, one corner a session as for the base
$(BANK3_VIEWS) &: $(BANK3_LEVEL)/final.odb flow/views.tcl
	$(call run_stage,cpnc_bank_eco3,views,$(bank3_env) FLOW_CORNER=ss $(pnr_run) flow/views.tcl)

$(BANK3_LEVEL)/views/cpnc_bank_tt.lib: $(BANK3_LEVEL)/final.odb flow/views.tcl
	$(call run_stage,cpnc_bank_eco3,views_tt,$(bank3_env) FLOW_LIBS="$(LIBS_TT)" FLOW_CORNER=tt $(pnr_run) flow/views.tcl)

$(BANK3_LEVEL)/views/cpnc_bank_ff.lib: $(BANK3_LEVEL)/final.odb flow/views.tcl
	$(call run_stage,cpnc_bank_eco3,views_ff,$(bank3_env) FLOW_LIBS="$(LIBS_FF)" FLOW_CORNER=ff $(pnr_run) flow/views.tcl)

# The top is release 1.3.2's, cell for cell and wire for wire: its DEF, netlist and SPEF are
# copied, and its GDS takes the changed partition's layout.
$(TOP3_LEVEL)/final.def: $(TOP3_LEVEL)/base.check $(ECO2_LEVEL)/final.odb
	@mkdir -p $(TOP3_LEVEL)
	cp $(ECO2_LEVEL)/final.def $(ECO2_LEVEL)/final.v $(ECO2_LEVEL)/final.spef $(ECO2_LEVEL)/synth.v $(TOP3_LEVEL)/
	for file in final.def final.v final.spef synth.v; do cmp $(ECO2_LEVEL)/$$file $(TOP3_LEVEL)/$$file || exit 1; done

# the database too, which the top's views are written from
$(TOP3_LEVEL)/final.odb: $(TOP3_LEVEL)/final.def $(ECO2_LEVEL)/final.odb
	cp $(ECO2_LEVEL)/final.odb $@
	cmp $(ECO2_LEVEL)/final.odb $@

$(TOP3_LEVEL)/final.gds: $(TOP3_LEVEL)/final.def $(BANK3_LEVEL)/final.gds $(BANK3_VIEWS) flow/gds.py
	$(call run_stage,cpnc_eco3,gds,$(KLAYOUT) -zz -r flow/gds.py -rd def=$(TOP3_LEVEL)/final.def -rd top=cpnc -rd out=$@ \
	  -rd tech=$(PLATFORM_DIR)/KLayout/asap7.lyt -rd lefs="$(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS) $(BANK3_LEVEL)/views/cpnc_bank.lef" \
	  -rd gds="$(GDS_FILES) $(BANK3_LEVEL)/final.gds" -rd empty="$(GDS_EMPTY)")
