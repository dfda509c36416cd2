# The hand-off folders: $(BUILD)/handoff/<level> for release 1.3, which the later releases build on,
# and $(BUILD)/handoff/release_1.3.3/<level> and release_1.3.4/<level> for releases 1.3.3 and 1.3.4.
# Their rules name BUILD, the libraries and the partition's views, so the Makefile includes this file
# after it sets them and after mk/eco3_metal.mk and mk/eco4_run.mk.

HANDOFF := $(BUILD)/handoff
HANDOFF_CORNERS := ss tt ff
HANDOFF_MODES := func shift
HANDOFF_LIBS_ss = $(LIBS_SS)
HANDOFF_LIBS_tt = $(LIBS_TT)
HANDOFF_LIBS_ff = $(LIBS_FF)

# The model check fails where a model reads a boundary path more than this many ps away from flat
# timing of the extracted layout. The top meets setup at SS with about 6 ps to spare, and the partition
# keeps 6 ps of hold in hand for the top, so a larger model error could hide a miss there.
HANDOFF_MODEL_TOLERANCE := 5
# the written constraints must time the netlist as the level's own constraints do
HANDOFF_SDC_TOLERANCE := 0.1

# Each hand-off level has a key: its block, the build folder that it comes from (whose logs also
# take its sessions), its constraints, its folder, and at the top the partition's views.
HANDOFF_LEVELS := cpnc_bank cpnc
HANDOFF_LEVELS_ECO3 := cpnc_bank_eco3 cpnc_eco3
HANDOFF_BLOCK_cpnc_bank := cpnc_bank
HANDOFF_BLOCK_cpnc := cpnc
HANDOFF_BLOCK_cpnc_bank_eco3 := cpnc_bank
HANDOFF_BLOCK_cpnc_eco3 := cpnc
HANDOFF_SDC_cpnc_bank := $(SDC_cpnc_bank)
HANDOFF_SDC_cpnc := $(SDC_cpnc)
HANDOFF_SDC_cpnc_bank_eco3 := $(SDC_cpnc_bank) constraints/cpnc_bank_eco3.sdc
HANDOFF_SDC_cpnc_eco3 := $(SDC_cpnc)
HANDOFF_OUT_cpnc_bank := $(HANDOFF)/cpnc_bank
HANDOFF_OUT_cpnc := $(HANDOFF)/cpnc
HANDOFF_OUT_cpnc_bank_eco3 := $(HANDOFF)/release_1.3.3/cpnc_bank
HANDOFF_OUT_cpnc_eco3 := $(HANDOFF)/release_1.3.3/cpnc
HANDOFF_BANK_cpnc_bank := $(BUILD)/cpnc_bank/views
HANDOFF_BANK_cpnc := $(BUILD)/cpnc_bank/views
HANDOFF_BANK_cpnc_bank_eco3 := $(BUILD)/cpnc_bank_eco3/views
HANDOFF_BANK_cpnc_eco3 := $(BUILD)/cpnc_bank_eco3/views
HANDOFF_BANK_VIEWS_cpnc := $(BANK_VIEWS)
HANDOFF_BANK_VIEWS_cpnc_eco3 := $(BANK3_VIEWS)
HANDOFF_RUN_cpnc_bank := make handoff
HANDOFF_RUN_cpnc := make handoff
HANDOFF_RUN_cpnc_bank_eco3 := make handoff-eco3
HANDOFF_RUN_cpnc_eco3 := make handoff-eco3
$(foreach key,$(HANDOFF_LEVELS) $(HANDOFF_LEVELS_ECO3),$(eval HANDOFF_SRC_$(key) := $(BUILD)/$(key)) \
  $(eval HANDOFF_STAGE_$(key) := $(key)))

# Release 1.3.4's top comes from its own run of the flow, on release 1.3.3's partition, whose
# hand-off folder is copied unchanged.
HANDOFF_LEVELS_ECO4 := cpnc_eco4
HANDOFF_BLOCK_cpnc_eco4 := cpnc
HANDOFF_SDC_cpnc_eco4 := $(SDC_cpnc)
HANDOFF_OUT_cpnc_eco4 := $(HANDOFF)/release_1.3.4/cpnc
HANDOFF_BANK_cpnc_eco4 := $(BUILD)/cpnc_bank_eco3/views
HANDOFF_BANK_VIEWS_cpnc_eco4 := $(BANK3_VIEWS)
HANDOFF_RUN_cpnc_eco4 := make handoff-eco4
HANDOFF_SRC_cpnc_eco4 := $(TOP4_LEVEL)
HANDOFF_STAGE_cpnc_eco4 := eco4_flow/cpnc

.PHONY: handoff handoff-eco3 handoff-eco4 handoff-check-demo $(addprefix handoff-,$(HANDOFF_LEVELS))

handoff: $(foreach level,$(HANDOFF_LEVELS),$(HANDOFF_OUT_$(level))/manifest.json)

handoff-eco3: $(foreach level,$(HANDOFF_LEVELS_ECO3),$(HANDOFF_OUT_$(level))/manifest.json)

handoff-eco4: $(HANDOFF_OUT_cpnc_eco4)/manifest.json $(HANDOFF)/release_1.3.4/cpnc_bank/manifest.json

$(HANDOFF)/release_1.3.4/cpnc_bank/manifest.json: $(HANDOFF_OUT_cpnc_bank_eco3)/manifest.json
	@rm -rf $(@D)
	@mkdir -p $(dir $(@D))
	cp -r $(HANDOFF_OUT_cpnc_bank_eco3) $(@D)
	diff -r $(HANDOFF_OUT_cpnc_bank_eco3) $(@D)

$(addprefix handoff-,$(HANDOFF_LEVELS)): handoff-%: $(HANDOFF)/%/manifest.json

# the top's abstract and timing models, one corner a session on the partition's model of that corner
TOP_VIEWS := $(BUILD)/cpnc/views/cpnc.lef $(foreach corner,$(HANDOFF_CORNERS),$(BUILD)/cpnc/views/cpnc_$(corner).lib)
bank_views_at = $(BUILD)/cpnc_bank/views/cpnc_bank.lef $(BUILD)/cpnc_bank/views/cpnc_bank_$(1).lib

$(BUILD)/cpnc/views.inputs: $(BUILD)/cpnc/final.odb $(BANK_VIEWS) $(BANK_CORNER_VIEWS) FORCE
	@$(PYTHON) scripts/stamp.py $@ $(BUILD)/cpnc/final.odb $(SDC_cpnc) $(FLOW_COMMON) flow/cpnc/setup.tcl flow/views.tcl \
	  $(BANK_VIEWS) $(BANK_CORNER_VIEWS)

$(TOP_VIEWS) &: $(BUILD)/cpnc/views.inputs
	$(call run_stage,cpnc,views,$(call layout_env,cpnc) FLOW_BANK_VIEWS="$(call bank_views_at,ss)" FLOW_CORNER=ss \
	  $(pnr_run) flow/views.tcl)
	$(call run_stage,cpnc,views_tt,$(call layout_env,cpnc) FLOW_BANK_VIEWS="$(call bank_views_at,tt)" \
	  FLOW_LIBS="$(LIBS_TT)" FLOW_CORNER=tt $(pnr_run) flow/views.tcl)
	$(call run_stage,cpnc,views_ff,$(call layout_env,cpnc) FLOW_BANK_VIEWS="$(call bank_views_at,ff)" \
	  FLOW_LIBS="$(LIBS_FF)" FLOW_CORNER=ff $(pnr_run) flow/views.tcl)

# the same for release 1.3.3's top, which is release 1.3.2's layout on the changed partition's views
TOP3_VIEWS := $(TOP3_LEVEL)/views/cpnc.lef $(foreach corner,$(HANDOFF_CORNERS),$(TOP3_LEVEL)/views/cpnc_$(corner).lib)
bank3_views_at = $(BANK3_LEVEL)/views/cpnc_bank.lef $(BANK3_LEVEL)/views/cpnc_bank_$(1).lib
top3_env = $(call layout_env,cpnc) FLOW_BUILD=$(TOP3_LEVEL)

$(TOP3_VIEWS) &: $(TOP3_LEVEL)/final.odb $(BANK3_VIEWS) $(BANK3_CORNER_VIEWS) flow/views.tcl
	$(call run_stage,cpnc_eco3,views,$(top3_env) FLOW_BANK_VIEWS="$(call bank3_views_at,ss)" FLOW_CORNER=ss \
	  $(pnr_run) flow/views.tcl)
	$(call run_stage,cpnc_eco3,views_tt,$(top3_env) FLOW_BANK_VIEWS="$(call bank3_views_at,tt)" \
	  FLOW_LIBS="$(LIBS_TT)" FLOW_CORNER=tt $(pnr_run) flow/views.tcl)
	$(call run_stage,cpnc_eco3,views_ff,$(top3_env) FLOW_BANK_VIEWS="$(call bank3_views_at,ff)" \
	  FLOW_LIBS="$(LIBS_FF)" FLOW_CORNER=ff $(pnr_run) flow/views.tcl)

# the same for release 1.3.4's top, from its own run, in the outer make alone
TOP4_VIEWS = $(TOP4_LEVEL)/views/cpnc.lef $(foreach corner,$(HANDOFF_CORNERS),$(TOP4_LEVEL)/views/cpnc_$(corner).lib)
top4_env = $(call layout_env,cpnc) FLOW_BUILD=$(TOP4_LEVEL)

ifndef TOP4_INNER
$(TOP4_VIEWS) &: $(TOP4_LEVEL)/final.odb $(BANK3_VIEWS) $(BANK3_CORNER_VIEWS) flow/views.tcl
	$(call run_stage,eco4_flow/cpnc,views,$(top4_env) FLOW_BANK_VIEWS="$(call bank3_views_at,ss)" FLOW_CORNER=ss \
	  $(pnr_run) flow/views.tcl)
	$(call run_stage,eco4_flow/cpnc,views_tt,$(top4_env) FLOW_BANK_VIEWS="$(call bank3_views_at,tt)" \
	  FLOW_LIBS="$(LIBS_TT)" FLOW_CORNER=tt $(pnr_run) flow/views.tcl)
	$(call run_stage,eco4_flow/cpnc,views_ff,$(top4_env) FLOW_BANK_VIEWS="$(call bank3_views_at,ff)" \
	  FLOW_LIBS="$(LIBS_FF)" FLOW_CORNER=ff $(pnr_run) flow/views.tcl)
endif

# The partition's views are the ones that the top was built and timed on, copied in unchanged.
# Each corner's SPEF comes from the session that wrote that corner's model.
$(foreach corner,$(HANDOFF_CORNERS),\
  $(eval HANDOFF_VIEW_cpnc_bank_$(corner) := $(BUILD)/cpnc_bank/views/cpnc_bank_$(corner).lib) \
  $(eval HANDOFF_VIEW_cpnc_$(corner) := $(BUILD)/cpnc/views/cpnc_$(corner).lib) \
  $(eval HANDOFF_VIEW_cpnc_bank_eco3_$(corner) := $(BANK3_LEVEL)/views/cpnc_bank_$(corner).lib) \
  $(eval HANDOFF_VIEW_cpnc_eco3_$(corner) := $(TOP3_LEVEL)/views/cpnc_$(corner).lib) \
  $(eval HANDOFF_VIEW_cpnc_eco4_$(corner) := $(TOP4_LEVEL)/views/cpnc_$(corner).lib))

# libraries of a corner for the sessions of a level: the cells, and at the top the partition's model
handoff_env = $(call layout_env,$(HANDOFF_BLOCK_$(1))) FLOW_BUILD=$(HANDOFF_SRC_$(1)) FLOW_LIBS="$(HANDOFF_LIBS_$(2))" \
  FLOW_BANK_VIEWS="$(HANDOFF_BANK_$(1))/cpnc_bank.lef $(HANDOFF_BANK_$(1))/cpnc_bank_$(2).lib"

handoff_files = $(1).gds $(1).v $(1).lef $(foreach corner,$(HANDOFF_CORNERS),$(1)_$(corner).lib $(1)_$(corner).spef) \
  $(foreach mode,$(HANDOFF_MODES),$(1)_$(mode).sdc reports/sdc_$(mode).rpt) \
  $(foreach corner,$(HANDOFF_CORNERS),reports/model_$(corner).rpt)

define handoff_level
$(HANDOFF_OUT_$(1))/$(HANDOFF_BLOCK_$(1)).gds: $(HANDOFF_SRC_$(1))/final.gds
	@mkdir -p $$(@D)
	cp $$< $$@

$(HANDOFF_OUT_$(1))/$(HANDOFF_BLOCK_$(1)).v: $(HANDOFF_SRC_$(1))/final.odb
	@mkdir -p $$(@D)
	cp $(HANDOFF_SRC_$(1))/final.v $$@

$(HANDOFF_OUT_$(1))/$(HANDOFF_BLOCK_$(1)).lef: $(HANDOFF_VIEW_$(1)_ss)
	@mkdir -p $$(@D)
	cp $(HANDOFF_SRC_$(1))/views/$(HANDOFF_BLOCK_$(1)).lef $$@

$(HANDOFF_OUT_$(1))/$(HANDOFF_BLOCK_$(1))_%.lib: $$$$(HANDOFF_VIEW_$(1)_$$$$*)
	@mkdir -p $$(@D)
	cp $$< $$@

$(HANDOFF_OUT_$(1))/$(HANDOFF_BLOCK_$(1))_%.spef: $$$$(HANDOFF_VIEW_$(1)_$$$$*)
	@mkdir -p $$(@D)
	cp $(HANDOFF_SRC_$(1))/views/$(HANDOFF_BLOCK_$(1))_$$*.spef $$@

# constraints of one mode, resolved to plain SDC from the netlist and the SS libraries
$(HANDOFF_OUT_$(1))/$(HANDOFF_BLOCK_$(1))_%.sdc: $(HANDOFF_OUT_$(1))/$(HANDOFF_BLOCK_$(1)).v $(HANDOFF_SDC_$(1)) flow/handoff_sdc.tcl $(HANDOFF_BANK_VIEWS_$(1))
	@mkdir -p $(HANDOFF_SRC_$(1))/handoff
	$$(call run_stage,$(HANDOFF_STAGE_$(1)),handoff_sdc_$$*,$$(call handoff_env,$(1),ss) HANDOFF_NETLIST=$$< HANDOFF_MODE=$$* \
	  HANDOFF_SDC_IN="$(HANDOFF_SDC_$(1))" HANDOFF_SDC_OUT=$$@ HANDOFF_SLACKS=$(HANDOFF_SRC_$(1))/handoff/sdc_$$*_original.txt \
	  $$(pnr_run) flow/handoff_sdc.tcl)

# lint, and a fresh session on the written file alone
$(HANDOFF_OUT_$(1))/reports/sdc_%.rpt: $(HANDOFF_OUT_$(1))/$(HANDOFF_BLOCK_$(1))_%.sdc scripts/handoff_sdc.py
	@mkdir -p $$(@D)
	$$(call run_stage,$(HANDOFF_STAGE_$(1)),handoff_readback_$$*,$$(call handoff_env,$(1),ss) HANDOFF_NETLIST=$(HANDOFF_OUT_$(1))/$(HANDOFF_BLOCK_$(1)).v \
	  HANDOFF_SDC_IN=$$< HANDOFF_SLACKS=$(HANDOFF_SRC_$(1))/handoff/sdc_$$*_written.txt $$(pnr_run) flow/handoff_sdc.tcl)
	$(PYTHON) scripts/handoff_sdc.py readback $$< --original $(HANDOFF_SRC_$(1))/handoff/sdc_$$*_original.txt \
	  --written $(HANDOFF_SRC_$(1))/handoff/sdc_$$*_written.txt --tolerance $(HANDOFF_SDC_TOLERANCE) -o $$@

# the port constraints of the functional mode, which the layout and the model are both timed with
$(HANDOFF_SRC_$(1))/handoff/ports.sdc: $(HANDOFF_OUT_$(1))/$(HANDOFF_BLOCK_$(1))_func.sdc scripts/handoff_sdc.py
	@mkdir -p $$(@D)
	$(PYTHON) scripts/handoff_sdc.py ports $$< -o $$@

$(HANDOFF_SRC_$(1))/handoff/wrapper.v: $(HANDOFF_OUT_$(1))/$(HANDOFF_BLOCK_$(1)).v scripts/handoff_model.py
	@mkdir -p $$(@D)
	$(PYTHON) scripts/handoff_model.py wrapper --netlist $$< --top $(HANDOFF_BLOCK_$(1)) -o $$@

$(HANDOFF_SRC_$(1))/handoff/layout_%.txt: $(HANDOFF_OUT_$(1))/$(HANDOFF_BLOCK_$(1))_%.spef $(HANDOFF_SRC_$(1))/handoff/ports.sdc flow/handoff_ports.tcl
	$$(call run_stage,$(HANDOFF_STAGE_$(1)),handoff_layout_$$*,$$(call handoff_env,$(1),$$*) HANDOFF_SIDE=layout \
	  HANDOFF_SPEF=$$< HANDOFF_PORT_SDC=$(HANDOFF_SRC_$(1))/handoff/ports.sdc HANDOFF_SLACKS=$$@ $$(pnr_run) flow/handoff_ports.tcl)

$(HANDOFF_SRC_$(1))/handoff/model_%.txt: $(HANDOFF_OUT_$(1))/$(HANDOFF_BLOCK_$(1))_%.lib $(HANDOFF_SRC_$(1))/handoff/wrapper.v $(HANDOFF_SRC_$(1))/handoff/ports.sdc \
  flow/handoff_ports.tcl
	$$(call run_stage,$(HANDOFF_STAGE_$(1)),handoff_model_$$*,$$(call handoff_env,$(1),$$*) HANDOFF_SIDE=model HANDOFF_MODEL=$$< \
	  HANDOFF_WRAPPER=$(HANDOFF_SRC_$(1))/handoff/wrapper.v HANDOFF_PORT_SDC=$(HANDOFF_SRC_$(1))/handoff/ports.sdc \
	  HANDOFF_SLACKS=$$@ $$(pnr_run) flow/handoff_ports.tcl)

$(HANDOFF_OUT_$(1))/reports/model_%.rpt: $(HANDOFF_SRC_$(1))/handoff/layout_%.txt $(HANDOFF_SRC_$(1))/handoff/model_%.txt scripts/handoff_model.py
	@mkdir -p $$(@D)
	$(PYTHON) scripts/handoff_model.py compare --layout $$< --model $(HANDOFF_SRC_$(1))/handoff/model_$$*.txt \
	  --constraints $(HANDOFF_SRC_$(1))/handoff/ports.sdc --tolerance $(HANDOFF_MODEL_TOLERANCE) \
	  --title "$(HANDOFF_BLOCK_$(1)) at $$*, functional mode" --report $$@ \
	  --layout-name "$(HANDOFF_SRC_$(1))/final.odb with $(HANDOFF_OUT_$(1))/$(HANDOFF_BLOCK_$(1))_$$*.spef" --model-name $(HANDOFF_OUT_$(1))/$(HANDOFF_BLOCK_$(1))_$$*.lib

$(HANDOFF_OUT_$(1))/manifest.json: $(addprefix $(HANDOFF_OUT_$(1))/,$(call handoff_files,$(HANDOFF_BLOCK_$(1)))) scripts/handoff_manifest.py
	$(PYTHON) scripts/handoff_manifest.py --folder $(HANDOFF_OUT_$(1)) --level $(HANDOFF_BLOCK_$(1)) --run "$(HANDOFF_RUN_$(1))" \
	  --tools "$$$$($(pnr_version))" --output $$@ $(call handoff_files,$(HANDOFF_BLOCK_$(1)))
endef

$(foreach level,$(HANDOFF_LEVELS) $(HANDOFF_LEVELS_ECO3) $(HANDOFF_LEVELS_ECO4),$(eval $(call handoff_level,$(level))))

# The model check must fail on a model that is wrong at one arc: the partition's SS model with the
# late clock-to-output of act moved by 50 ps.
HANDOFF_DEMO := $(BUILD)/cpnc_bank/handoff/demo
HANDOFF_DEMO_PIN := act
HANDOFF_DEMO_CLOCK := core_clk
HANDOFF_DEMO_DELTA := 50

handoff-check-demo: $(HANDOFF)/cpnc_bank/cpnc_bank_ss.lib $(BUILD)/cpnc_bank/handoff/layout_ss.txt \
  $(BUILD)/cpnc_bank/handoff/wrapper.v $(BUILD)/cpnc_bank/handoff/ports.sdc
	@mkdir -p $(HANDOFF_DEMO)
	$(PYTHON) scripts/handoff_model.py shift-arc --pin $(HANDOFF_DEMO_PIN) --related $(HANDOFF_DEMO_CLOCK) \
	  --delta $(HANDOFF_DEMO_DELTA) $< -o $(HANDOFF_DEMO)/cpnc_bank_ss.lib
	$(call run_stage,cpnc_bank,handoff_demo,$(call handoff_env,cpnc_bank,ss) HANDOFF_SIDE=model \
	  HANDOFF_MODEL=$(HANDOFF_DEMO)/cpnc_bank_ss.lib HANDOFF_WRAPPER=$(BUILD)/cpnc_bank/handoff/wrapper.v \
	  HANDOFF_PORT_SDC=$(BUILD)/cpnc_bank/handoff/ports.sdc HANDOFF_SLACKS=$(HANDOFF_DEMO)/model_ss.txt \
	  $(pnr_run) flow/handoff_ports.tcl)
	@$(PYTHON) scripts/handoff_model.py compare --layout $(BUILD)/cpnc_bank/handoff/layout_ss.txt \
	  --model $(HANDOFF_DEMO)/model_ss.txt --constraints $(BUILD)/cpnc_bank/handoff/ports.sdc \
	  --tolerance $(HANDOFF_MODEL_TOLERANCE) --title "cpnc_bank at ss, $(HANDOFF_DEMO_PIN) moved by $(HANDOFF_DEMO_DELTA) ps" \
	  --report $(HANDOFF_DEMO)/model_ss.rpt --layout-name "$(BUILD)/cpnc_bank/final.odb with $(HANDOFF)/cpnc_bank/cpnc_bank_ss.spef" \
	  --model-name $(HANDOFF_DEMO)/cpnc_bank_ss.lib; status=$$?; \
	if [ $$status -eq 1 ] && grep -q '^largest difference: .*($(HANDOFF_DEMO_PIN) setup).*: FAIL$$' $(HANDOFF_DEMO)/model_ss.rpt; then \
	  echo "handoff-check-demo: the check failed on the doctored model at $(HANDOFF_DEMO_PIN), as it must"; \
	else \
	  echo "handoff-check-demo: the check did not fail on $(HANDOFF_DEMO_PIN) (status $$status)"; exit 1; \
	fi
