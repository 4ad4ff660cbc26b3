# Tool bindings for the flow. Everything that names a tool lives here.

# Synthesis: $(call synthesize,TOP,SOURCES,SDC,MACRO_LIBS,MACRO_LEFS,BLACKBOXES,OUT_DIR)
SYNTH_EXE ?= gatesyn
define synthesize
	env SYNTH_TOP='$(1)' SYNTH_SOURCES='$(2)' SYNTH_SDC='$(3)' SYNTH_MACRO_LIBS='$(4)' \
	    SYNTH_CELL_LEFS='$(SYNTH_CELL_LEFS) $(5)' SYNTH_BLACKBOXES='$(6)' SYNTH_OUT_DIR='$(7)' \
	    $(SYNTH_EXE) $(PROJECT_ROOT)/tools/synth.tcl > $(7)/synth.log 2>&1 \
	    || { tail -20 $(7)/synth.log; exit 1; }
endef

# Layout: the router takes OpenROAD's command line and Tcl
LAYOUT_EXE ?= /usr/local/bin/laypnr
# The router's own bound on clock skew; its tree builder otherwise spends skew
# on data paths. Read by CTS_ARGS in flow/lane/config.mk.
CTS_TOOL_ARGS ?= -max_skew 30

# Simulation and equivalence
SIM_EXE ?= poppy
EQUIV_EXE ?= eqcheck

# Equivalence, reset and scan checks
include $(dir $(lastword $(MAKEFILE_LIST)))equiv.mk
include $(dir $(lastword $(MAKEFILE_LIST)))sim.mk
