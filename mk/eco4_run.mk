# Release 1.3.4: the top laid out again from release 1.3.3's RTL with the deskew fix, over release
# 1.3.3's partition. Clearing the training flags on a bank reset changes the next-state logic of all
# 512 flag flops, which the top's spares cannot carry, so this is a new run of the top's flow with the
# frozen scripts and settings, in a build folder of its own. The partition's layout, views and chain
# list are release 1.3.3's and stay as they are.

TOP4_BUILD = $(BUILD)/eco4_flow
TOP4_LEVEL = $(TOP4_BUILD)/cpnc
# The pins are placed again as release 1.3's top has them, which releases 1.3.1 to 1.3.3 kept, since
# the pin placer's choice on the west edge follows the netlist, and the chip and the partitions must
# see the same pins. Release 1.3.4 needs neither the metal-only changes of the top nor their layouts.
TOP4_PINS_FROM = $(BUILD)/cpnc/final.def
top4_make = FLOW_KEEP_PINS=$(abspath $(TOP4_PINS_FROM)) $(MAKE) --no-print-directory BUILD=$(TOP4_BUILD) \
  BANK_BUILD=$(BANK3_LEVEL) BANK_CHAINS=$(BUILD)/cpnc_bank/scan_chains.txt RTL_FILES="$(ECO4_RTL_FILES)" \
  FLOORPLAN_SCRIPT=flow/keep_pins.tcl FLOORPLAN_INPUTS=$(TOP4_PINS_FROM) TOP4_INNER=1

# the rules below belong to the outer make alone
ifndef TOP4_INNER

.PHONY: eco-deskew eco4-top eco4-top-%
ECO4_TOP_NEEDS = $(ECO4_SRC)/applied $(BUILD)/cpnc/final.odb $(BANK3_VIEWS) $(BANK3_CORNER_VIEWS) $(BANK3_LEVEL)/final.gds $(BUILD)/cpnc_bank/3_stitch.odb

# every stage of the top up to its GDS; the partition of release 1.3.3 is built first
eco-deskew: eco4-top

eco4-top: $(ECO4_TOP_NEEDS)
	+$(top4_make) $(TOP4_LEVEL)/final.gds

# one stage of that run, for work on it: eco4-top-place, eco4-top-global_route and so on
eco4-top-%: $(ECO4_TOP_NEEDS)
	+$(top4_make) $*-cpnc

# The run's results as files of this make, so that rules here can wait for them. The inner make
# decides by content what to redo, so its call is cheap when nothing changed.
$(TOP4_LEVEL)/final.gds $(TOP4_LEVEL)/final.odb &: $(ECO4_TOP_NEEDS)
	+$(top4_make) $(TOP4_LEVEL)/final.gds

# picture of the new top
doc/images/cpnc_eco4_routed.png: $(TOP4_LEVEL)/final.odb flow/image.tcl
	@mkdir -p $(dir $@)
	FLOW_DEF=$(TOP4_LEVEL)/final.def FLOW_IMAGE=$@ FLOW_IMAGE_WIDTH=1200 FLOW_TECH_LEF=$(TECH_LEF) \
	  FLOW_LEFS="$(CELL_LEFS) $(MACRO_LEFS) $(BANK3_LEVEL)/views/cpnc_bank.lef" $(viewer_run) flow/image.tcl \
	  > $(TOP4_LEVEL)/logs/image.log 2>&1

endif
