# Hand-off views of the final database

# The database's path without its suffix, whose .odb, .def and .gds must exist. The target never builds them: run
# the flow first, or name a copy (make handoff HANDOFF_SOURCE=build/copy/6_final).
HANDOFF_SOURCE  ?= $(ECO_RESULTS)/6_final
HANDOFF_DIR     ?= $(BUILD)/handoff
HANDOFF_LOGS    := $(HANDOFF_DIR)/logs
HANDOFF_THREADS ?= 4

HANDOFF_CORNERS := slow fast
HANDOFF_LIBS_slow := $(SYNTH_LIB_FILES)
HANDOFF_LIBS_fast := $(subst _SS_,_FF_,$(SYNTH_LIB_FILES))
HANDOFF_LEFS := $(SYNTH_LEF_FILES) $(foreach name,$(SRAM_NAMES),$(PLATFORM_DIR)/lef/$(name).lef)
HANDOFF_CLOCKS := clk_core clk_fab clk_smp clk_ring
HANDOFF_RCX_RULES := $(PLATFORM_DIR)/rcx_patterns.rules

HANDOFF_ENV = MOONBOW_ROOT=$(ROOT) HANDOFF_DIR=$(HANDOFF_DIR) HANDOFF_LOGS=$(HANDOFF_LOGS) HANDOFF_DESIGN=$(DESIGN) \
  HANDOFF_ODB=$(HANDOFF_SOURCE).odb HANDOFF_DEF=$(HANDOFF_SOURCE).def HANDOFF_CORNERS="$(HANDOFF_CORNERS)" \
  HANDOFF_CLOCKS="$(HANDOFF_CLOCKS)"
HANDOFF_LAYOUT_RUN = $(PNR_EXE) -exit -no_init -threads $(HANDOFF_THREADS)
HANDOFF_VIEW_RUN = $(VIEW_EXE) -exit -no_init -threads $(HANDOFF_THREADS)
HANDOFF_MAKE := $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST))

# $(call handoff_session,log,command): a session's log, with its tail shown when it fails
handoff_session = $(2) > $(1) 2>&1 || { tail -20 $(1); echo "FAIL hand-off step (log $(1))"; exit 1; }

# The steps run one after another, each session on at most HANDOFF_THREADS threads, also under make -j.
.PHONY: handoff handoff-inputs handoff-layout handoff-corner-slow handoff-corner-fast handoff-files handoff-hold \
  handoff-check

handoff: handoff-check
	@echo "Hand-off views of $(HANDOFF_SOURCE) in $(HANDOFF_DIR):"
	@cd $(HANDOFF_DIR) && ls -l $(DESIGN)* | awk '{ printf "  %-34s %12d bytes\n", $$NF, $$5 }'

# Inputs, and no view left from an earlier run
handoff-inputs:
	@for file in $(HANDOFF_SOURCE).odb $(HANDOFF_SOURCE).def $(HANDOFF_SOURCE).gds $(FUNC_SDC) $(SHIFT_SDC) \
	  $(HANDOFF_RCX_RULES) $(HANDOFF_LEFS) $(HANDOFF_LIBS_slow) $(HANDOFF_LIBS_fast); do \
	  test -s $$file || { echo "FAIL missing input: $$file"; exit 1; }; done
	@mkdir -p $(HANDOFF_DIR)
	@rm -rf $(HANDOFF_DIR)/$(DESIGN)* $(HANDOFF_DIR)/MANIFEST.txt $(HANDOFF_LOGS)
	@mkdir -p $(HANDOFF_LOGS)

# Abstract LEF, netlist and scan chain order
handoff-layout: handoff-inputs
	@$(call handoff_session,$(HANDOFF_LOGS)/layout.log,$(HANDOFF_ENV) $(HANDOFF_LAYOUT_RUN) $(ROOT)/flow/handoff_layout.tcl)
	@grep -E "^(Scan chains|Layout views)" $(HANDOFF_LOGS)/layout.log

# SPEF and Liberty, one session a corner
handoff-corner-slow: handoff-layout
handoff-corner-fast: handoff-corner-slow
handoff-corner-slow handoff-corner-fast: handoff-corner-%:
	@$(call handoff_session,$(HANDOFF_LOGS)/corner_$*.log,$(HANDOFF_ENV) HANDOFF_CORNER=$* \
	  HANDOFF_LIB_FILES="$(HANDOFF_LIBS_$*)" HANDOFF_RCX_RULES=$(HANDOFF_RCX_RULES) HANDOFF_SDC=$(FUNC_SDC) \
	  $(HANDOFF_LAYOUT_RUN) $(ROOT)/flow/handoff_corner.tcl)
	@grep -E "^(Model constraints|worst slack|Corner views)" $(HANDOFF_LOGS)/corner_$*.log | sed 's/^/  $*: /'

# GDS and constraints as they are, and the pin order from the DEF
handoff-files: handoff-corner-fast
	cp $(HANDOFF_SOURCE).gds $(HANDOFF_DIR)/$(DESIGN).gds
	cp $(FUNC_SDC) $(SHIFT_SDC) $(HANDOFF_DIR)/
	@python3 $(ROOT)/scripts/pin_order.py --def $(HANDOFF_SOURCE).def --out $(HANDOFF_DIR)/$(DESIGN).pin_order.txt

# Hold buffers per clock at the fast corner, by the own check on this layout and its fast-corner SPEF
handoff-hold: handoff-files
	@$(HANDOFF_MAKE) hold-buffers DEF=$(HANDOFF_SOURCE).def NETLIST=$(HANDOFF_DIR)/$(DESIGN).v \
	  SPEF=$(HANDOFF_DIR)/$(DESIGN)_fast.spef OWN_DIR=$(HANDOFF_LOGS)/hold
	cp $(HANDOFF_LOGS)/hold/hold_buffers.log $(HANDOFF_DIR)/$(DESIGN).hold_buffers.rpt

# Views read back: chains in the netlist, the GDS, the LEF and models against the DEF, and the models in use
handoff-check: handoff-hold
	@$(call handoff_session,$(HANDOFF_LOGS)/scan_chains.log,python3 $(ROOT)/scripts/scan_chains.py \
	  --netlist $(HANDOFF_DIR)/$(DESIGN).v --chains $(HANDOFF_DIR)/$(DESIGN).scan_chains.txt)
	@grep -E "^(PASS|FAIL)" $(HANDOFF_LOGS)/scan_chains.log
	@$(call handoff_session,$(HANDOFF_LOGS)/gds.log,python3 $(ROOT)/scripts/gds_check.py --gds $(HANDOFF_DIR)/$(DESIGN).gds \
	  --def $(HANDOFF_SOURCE).def --allow-empty $(SRAM_NAMES))
	@cat $(HANDOFF_LOGS)/gds.log
	@$(call handoff_session,$(HANDOFF_LOGS)/views.log,$(HANDOFF_ENV) HANDOFF_LEF_FILES="$(HANDOFF_LEFS)" \
	  HANDOFF_BLOCK_LEF=$(HANDOFF_DIR)/$(DESIGN).lef $(HANDOFF_VIEW_RUN) $(ROOT)/flow/handoff_check.tcl)
	@grep -E "^(DEF |PASS|FAIL)" $(HANDOFF_LOGS)/views.log
	@$(call handoff_session,$(HANDOFF_LOGS)/timing.log,$(HANDOFF_ENV) HANDOFF_LEF_FILES="$(HANDOFF_LEFS)" \
	  HANDOFF_BLOCK_LEF=$(HANDOFF_DIR)/$(DESIGN).lef $(HANDOFF_VIEW_RUN) $(ROOT)/flow/handoff_check_timing.tcl)
	@grep -E "^(PASS|FAIL)" $(HANDOFF_LOGS)/timing.log
	@{ echo "# $(DESIGN) hand-off views of $(abspath $(HANDOFF_SOURCE)), repository at $$(git -C $(ROOT) rev-parse --short HEAD)"; \
	  cd $(HANDOFF_DIR) && sha256sum $(DESIGN)*; } > $(HANDOFF_DIR)/MANIFEST.txt
