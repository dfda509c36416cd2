# tool names and command lines, kept apart so the flow can move to other tools

SYNTH ?= gatesyn
PNR ?= laypnr
VIEWER ?= openroad
SIMULATOR ?= poppy
EQUIV ?= eqcheck

# synthesis: run the script with SYNTH_* settings in the environment
synth_run = $(SYNTH) tools/synth.tcl
synth_version = $(SYNTH) --version

# place and route: one Tcl script a stage, without the start-up file, with the router's own options
pnr_run = FLOW_TOOL_OPTIONS=tools/pnr_options.tcl $(PNR) -no_init -no_splash -threads $(PNR_THREADS) -exit
pnr_version = $(PNR) -version

# pictures come from the open tool, which the router cannot draw
viewer_run = QT_QPA_PLATFORM=offscreen $(VIEWER) -no_init -no_splash -exit
viewer_gui_run = QT_QPA_PLATFORM=offscreen timeout 600 $(VIEWER) -no_init -no_splash -gui

# equivalence of a layout netlist with the RTL
equiv_run = bash tools/equiv.sh

# one testbench run on one thread, for the phase sweep
bench_run = SIMULATOR=$(SIMULATOR) bash tools/bench_run.sh

# the changed logic of a metal-only ECO, mapped by synthesis onto the spare cells' types alone
eco_remap_run = $(SYNTH) --goal area --effort 4
