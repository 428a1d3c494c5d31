# Tool commands

THREADS ?= 4

# Synthesis
SYNTH := gatesyn
# The command as a stage's stamp records it: the thread count leaves the result alone
SYNTH_STAMP = $(SYNTH) tools/synth.tcl
SYNTH_RUN = $(SYNTH_STAMP) -threads $(THREADS)

# Place and route; the flow passes its script and log
PNR := laypnr
PNR_RUN = $(PNR) -no_init -no_splash -exit -threads $(THREADS)

# Simulator
SIM := poppy
SIM_RUN = $(SIM) sim

# Equivalence checking of a netlist against the RTL
EQUIV := eqcheck
EQUIV_STAMP = bash tools/equiv.sh
EQUIV_RUN = $(EQUIV_STAMP) -threads $(THREADS)

# Netlist of a placed design, written from its DEF
DEF_NETLIST_RUN = $(PNR_RUN) tools/def_netlist.tcl

# Version of each tool; fails where one is missing
TOOL_CHECK = bash tools/check.sh
