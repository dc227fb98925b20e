# Tools behind the flow's steps

SYNTH_TOOL := gatesyn
SYNTH_SCRIPT := tools/synth.tcl
SYNTH_EFFORT ?= medium
PNR_EXE := /usr/local/bin/laypnr

# synthesis of one level: $(call synthesize,TOP,SOURCES,SDC,NETLIST,REPORTS,KEEP,BLACKBOXES,DONT_USE,CLOCK_GATE)
synthesize = SYNTH_TOP='$(1)' SYNTH_SOURCES='$(2)' SYNTH_SDC='$(3)' SYNTH_NETLIST='$(4)' SYNTH_REPORTS='$(5)' \
	SYNTH_KEEP='$(6)' SYNTH_BLACKBOXES='$(7)' SYNTH_DONT_USE='$(8)' SYNTH_CLOCK_GATE='$(9)' SYNTH_LIBS='$(SYNTH_LIBS)' \
	SYNTH_THREADS=$(NUM_CORES) SYNTH_EFFORT=$(SYNTH_EFFORT) $(SYNTH_TOOL) $(SYNTH_SCRIPT)

# the estimate at the end of a synthesis log: $(call synth_summary,LOG)
synth_summary = sed -n 's/^Note: \[FLOW-04[0-2]\] //p' $(1)

# a layout script in batch mode: $(call layout,SCRIPT)
layout = $(PNR_EXE) -exit -no_init -threads $(NUM_CORES) $(1)

# the stock flow on the router
ORFS_TOOL_VARS := OPENROAD_EXE=$(PNR_EXE) PNR_TOOL=laypnr

tool-versions:
	@$(SYNTH_TOOL) --version
	@$(PNR_EXE) -version
	@poppy --version
	@eqcheck --version
.PHONY: tool-versions

# Equivalence checks
include tools/equiv.mk

# Scan shift and reset simulations
include tools/verify.mk
