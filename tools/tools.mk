# Tool commands

THREADS ?= 4

# Synthesis
SYNTH := gatesyn
SYNTH_RUN = $(SYNTH) tools/synth.tcl -threads $(THREADS)
# The command as a stage's stamp records it: the thread count leaves the result alone
SYNTH_STAMP = $(SYNTH) tools/synth.tcl

# Place and route; the flow passes its script and log
PNR := laypnr
PNR_RUN = $(PNR) -no_init -no_splash -exit -threads $(THREADS)

# Simulator
SIM := poppy
SIM_RUN = $(SIM) sim

# Equivalence checking of a netlist against the RTL
EQUIV := eqcheck
EQUIV_RUN = bash tools/equiv.sh -threads $(THREADS)
EQUIV_STAMP = bash tools/equiv.sh

# Netlist of a placed design, written from its DEF
DEF_NETLIST_RUN = $(PNR_RUN) tools/def_netlist.tcl

# Version of each tool; fails where one is missing
TOOL_CHECK = bash tools/check.sh
