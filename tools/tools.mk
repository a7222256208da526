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

# Equivalence: eqcheck proves a netlist against gatesyn's reference of the RTL, in the real folder (not through a
# link), with its inputs one folder below: in/ref.v, in/placed.v and the synthesis stages in in/stages.
EQCHECK := eqcheck
EQCHECK_WALL_S ?= 1800
comma := ,
space := $(subst ,, )

# $(call write_reference,folder): the RTL as reference, without the scan outputs that the RTL ties low
define write_reference
	$(SYNTH_TOOL) ref --top $(DESIGN) -G LANES=$(LANES) $(foreach lib,$(SYNTH_LIB_FILES),--lib $(lib)) $(addprefix -I,$(RTL_INCLUDES)) \
	  --remove-port scan_out --threads $(NUM_CORES) -o $(1)/in/ref.v $(RTL_FILES) > $(1)/reference.log 2>&1 \
	  || (tail -20 $(1)/reference.log; exit 1)
endef

# $(call run_equivalence,folder): scan_en held at 0; several clocks, so the glitch rule is off
define run_equivalence
	sed -e "s|@TOP@|$(DESIGN)|g" -e "s|@THREADS@|$(NUM_CORES)|" -e "s|@WALL@|$(EQCHECK_WALL_S)|" \
	  -e "s|@LIBS@|$(subst $(space),$(comma) ,$(strip $(foreach lib,$(SYNTH_LIB_FILES),'$(lib)')))|" \
	  $(ROOT)/tools/eqcheck.job.in > $(1)/job.yaml
	cd $(1) && $(EQCHECK) --config job.yaml > run.log 2>&1; status=$$?; grep -i "verdict" run.log | tail -1; exit $$status
endef

# Small edits on a routed database (the functional ECO): the layout tool's own incremental placement and routing
ECO_EDITS_TCL := $(ROOT)/tools/eco_edits.tcl
