THREADS ?= 4

# synthesis: settings come from the environment, see tools/synth.tcl
SYNTHESIZE = gatesyn tools/synth.tcl

# place-and-route shell, which takes OpenROAD's Tcl: $(PNR_SHELL) LOG SCRIPT
PNR_SHELL = laypnr -exit -no_splash -threads $(THREADS) -log

# simulation: $(SIMULATE) -f FILES.f --top TB
SIMULATE = poppy sim --threads $(THREADS)

# equivalence of a netlist with the RTL, see tools/equiv.sh
EQUIVALENCE = tools/equiv.sh

# the router's own settings, sourced by the stage of the same name
TOOL_HOOKS = tools/hooks
