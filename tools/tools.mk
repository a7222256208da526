# Tool bindings for the flow targets of the Makefile (tools/README.rst lists versions and steps)

# Synthesis: gatesyn runs tools/synth.tcl
SYNTH_TOOL := gatesyn
SYNTH_SCRIPT := $(ROOT)/tools/synth.tcl

# Layout: the flow scripts run in laypnr, which takes OpenROAD's command line and Tcl
PNR_EXE := /usr/local/bin/laypnr
ORFS_TOOL_VARS := OPENROAD_EXE=$(PNR_EXE)

# Pictures and DEF reading stay with openroad, which cannot read laypnr's databases
VIEW_EXE := openroad

# $(call run_synthesis,out_dir,log)
define run_synthesis
	mkdir -p $(1)
	$(SYNTH_TOOL) $(SYNTH_SCRIPT) > $(2) 2>&1 || (tail -30 $(2); exit 1)
	grep -E "FLOW-04[0-9]|ERROR" $(2) || true
endef
