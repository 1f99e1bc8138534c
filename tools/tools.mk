# ----------------------------------------------------------------------
# tools.mk   tools that run each step of the flow
# ----------------------------------------------------------------------

THREADS    ?= 8

SYNTH      := gatesyn
PNR        := laypnr
SIM        := poppy
EQUIV      := eqcheck

# Commands as the Makefile calls them
SYNTH_RUN  := $(SYNTH) tools/synth.tcl
PNR_RUN    := $(PNR) -no_init -exit -threads $(THREADS)
VIEW_RUN   := QT_QPA_PLATFORM=offscreen openroad -no_init -exit

# Hooks that hold the router's own commands
FLOW_HOOKS := tools/hooks
