# Hand-off views of the final database, each read back by a tool other than the one that wrote it

# The database's path without its suffix, whose .odb, .def and .gds must exist. The target never builds them: run
# the flow first, or name a copy (make handoff HANDOFF_SOURCE=build/copy/6_final). By default it is release 1.1's
# layout, with the ECO's chain file beside it. The flow's scan chain file lies beside a copy, and in the base run's
# results for the 1.0 flow's own ECO result.
HANDOFF_SOURCE  ?= $(FINAL_LAYOUT)
HANDOFF_SOURCE_DIR = $(patsubst %/,%,$(dir $(HANDOFF_SOURCE)))
HANDOFF_CHAINS  ?= $(if $(filter $(ECO_RESULTS)/6_final,$(HANDOFF_SOURCE)),$(ORFS_RESULTS),$(HANDOFF_SOURCE_DIR))/$(DESIGN).scan_chains.txt
HANDOFF_DIR     ?= $(OUTLINE_BUILD)/handoff
HANDOFF_LOGS    := $(HANDOFF_DIR)/logs
HANDOFF_THREADS ?= 4

# Sign-off's report.json of the same layout: the netlist's read-back must give its worst setup and hold within
# HANDOFF_SIGNOFF_TOLERANCE ps. By default the reports of the outline's two configurations, where they exist
# (make signoff or make signoff-corner writes them); where none exists, that comparison stands in the summary as
# unchecked. The modes at the requirements' clocks compare with sign-off at those clocks, under the name of the
# sign-off mode that each stands for.
HANDOFF_SIGNOFF_DEFAULT_strip     := build/signoff/$(DESIGN)/report.json
HANDOFF_SIGNOFF_1G_DEFAULT_strip  := build/signoff_1g/report.json
HANDOFF_SIGNOFF_DEFAULT_corner    := build/signoff_corner/report.json
HANDOFF_SIGNOFF_1G_DEFAULT_corner := build/signoff_corner_1g/report.json
HANDOFF_SIGNOFF_REPORT    ?= $(wildcard $(HANDOFF_SIGNOFF_DEFAULT_$(OUTLINE)))
HANDOFF_SIGNOFF_1G_REPORT ?= $(wildcard $(HANDOFF_SIGNOFF_1G_DEFAULT_$(OUTLINE)))
HANDOFF_SIGNOFF_1G_MODES  := func_1g=func
HANDOFF_SIGNOFF_TOLERANCE ?= 2
# Corners whose figures the report may lack: they then stand in the summary as unchecked, not passed
HANDOFF_SIGNOFF_OPTIONAL  ?= typical
# How much more slack than the netlist the timing model may give a budget port: ps, and a share of the netlist's
# slack, since the model's error grows with the path and matters only where little slack is left
HANDOFF_MODEL_TOLERANCE       ?= 10
HANDOFF_MODEL_TOLERANCE_SHARE ?= 0.1
# How far a port group's slack under the stand-alone SDC may lie from the project's SDC with the helper (ps). The
# helper picks its reference register at each corner apart, and a plain SDC names one for all: the nearest register
# lay up to 1.05 ps from the helper's at one corner on the release 1.0 layout, and 1.88 ps on release 1.1's. The
# tolerance is the one that the netlist's read-back keeps to sign-off (HANDOFF_SIGNOFF_TOLERANCE).
HANDOFF_SDC_TOLERANCE ?= 2

HANDOFF_CORNERS := slow typical fast
HANDOFF_SIGNOFF_CORNERS := slow=SS typical=TT fast=FF

# Modes: the grade's functional mode, the same SDC at the requirements' clocks, and shift. Each session of func_1g
# hands the functional SDC its clk_core period, and clk_fab follows at twice it. The stand-alone SDC of a functional
# mode must give clk_core the mode's period: the grade's from design.json, or the one handed over.
HANDOFF_MODES   := func func_1g shift
HANDOFF_SDC_func    := $(FUNC_SDC)
HANDOFF_SDC_func_1g := $(FUNC_SDC)
HANDOFF_SDC_shift   := $(SHIFT_SDC)
HANDOFF_CORE_PERIOD_func    := $(shell python3 -c 'import json; print(round(1000 * next(clock["period_ns"] \
  for clock in json.load(open("$(ROOT)/design.json"))["clocks"] if clock["port"] == "clk_core")))')
HANDOFF_CORE_PERIOD_func_1g := 1000
HANDOFF_VARS_func_1g := MOONBOW_CORE_PERIOD=$(HANDOFF_CORE_PERIOD_func_1g)
HANDOFF_PORT_GROUPS := re=^re_ fab=^fab_ ring=^ring_ scan=^scan_ resets=^rst_

# Liberty as sign-off times the block: run-time copies of the sequential libraries, whose clock gates pass the clock
# whatever their enables hold (scripts/liberty_clock_gates.py)
HANDOFF_LIBERTY := $(HANDOFF_LOGS)/liberty
HANDOFF_SEQ_LIBS := $(foreach lib,$(SYNTH_LIB_FILES),$(if $(findstring _SEQ_,$(lib)),$(lib) $(subst _SS_,_TT_,$(lib)) $(subst _SS_,_FF_,$(lib))))
HANDOFF_LIBS_slow := $(foreach lib,$(SYNTH_LIB_FILES),$(if $(findstring _SEQ_,$(lib)),$(HANDOFF_LIBERTY)/$(notdir $(lib)),$(lib)))
HANDOFF_LIBS_typical := $(subst _SS_,_TT_,$(HANDOFF_LIBS_slow))
HANDOFF_LIBS_fast := $(subst _SS_,_FF_,$(HANDOFF_LIBS_slow))
HANDOFF_SOURCE_LIBS := $(SYNTH_LIB_FILES) $(subst _SS_,_TT_,$(SYNTH_LIB_FILES)) $(subst _SS_,_FF_,$(SYNTH_LIB_FILES))
# Shell: the libraries of the corner in $$corner
rparen := )
HANDOFF_CORNER_LIBS = case $$corner in $(foreach corner,slow typical fast,$(corner)$(rparen) libs="$(HANDOFF_LIBS_$(corner))";;) \
  *$(rparen) libs="";; esac
# Shell: the mode in $$mode, its SDC, the variables of its sessions and clk_core's period that its stand-alone SDC
# must give (none in shift)
HANDOFF_MODE_SETUP = case $$mode in $(foreach mode,$(HANDOFF_MODES),$(mode)$(rparen) sdc=$(HANDOFF_SDC_$(mode)); \
  vars="$(HANDOFF_VARS_$(mode))"; core="$(HANDOFF_CORE_PERIOD_$(mode))";;) *$(rparen) sdc=""; vars=""; core="";; esac
# A session of a mode: its variables set, and no period taken from the caller's environment. An empty variable
# is never set, since the SDC would then read an empty period.
HANDOFF_MODE_ENV = env -u MOONBOW_CORE_PERIOD
HANDOFF_LEFS := $(SYNTH_LEF_FILES) $(foreach name,$(SRAM_NAMES),$(PLATFORM_DIR)/lef/$(name).lef)
HANDOFF_CLOCKS := clk_core clk_fab clk_smp clk_ring
HANDOFF_RCX_RULES := $(PLATFORM_DIR)/rcx_patterns.rules
HANDOFF_LAYER_MAP := $(PLATFORM_DIR)/KLayout/asap7.lyt

HANDOFF_ENV = MOONBOW_ROOT=$(ROOT) HANDOFF_DIR=$(HANDOFF_DIR) HANDOFF_LOGS=$(HANDOFF_LOGS) HANDOFF_DESIGN=$(DESIGN) \
  HANDOFF_ODB=$(HANDOFF_SOURCE).odb HANDOFF_DEF=$(HANDOFF_SOURCE).def HANDOFF_CORNERS="$(HANDOFF_CORNERS)" \
  HANDOFF_MODES="$(HANDOFF_MODES)" HANDOFF_CLOCKS="$(HANDOFF_CLOCKS)" HANDOFF_LEF_FILES="$(HANDOFF_LEFS)"
HANDOFF_LAYOUT_RUN = $(PNR_EXE) -exit -no_init -threads $(HANDOFF_THREADS)
HANDOFF_VIEW_RUN = $(VIEW_EXE) -exit -no_init -threads $(HANDOFF_THREADS)
HANDOFF_STA_RUN = sta -no_init -exit -threads 1
HANDOFF_MAKE := $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST))

# $(call handoff_session,log,command): a session's log, with its failed verdicts, else its tail, shown when it fails
handoff_session = $(2) > $(1) 2>&1 || { grep -E "^FAIL" $(1) || tail -20 $(1); echo "FAIL hand-off step (log $(1))"; exit 1; }

# Views are written one step after another, each session on at most HANDOFF_THREADS threads, also under make -j.
# The read-backs then all run, and the summary fails the target if any of them failed.
.PHONY: handoff handoff-inputs handoff-liberty handoff-layout handoff-spef handoff-models handoff-write-models \
  handoff-sdc handoff-write-sdc handoff-files handoff-check handoff-netlist handoff-sdc-check handoff-hold-report \
  handoff-timing handoff-scan-chains handoff-gds handoff-views handoff-summary handoff-cases

handoff: handoff-check
	@echo "Hand-off views of $(HANDOFF_SOURCE) in $(HANDOFF_DIR):"
	@cd $(HANDOFF_DIR) && ls -l $(DESIGN)* | awk '{ printf "  %-34s %12d bytes\n", $$NF, $$5 }'

# Inputs, and no view left from an earlier run
handoff-inputs:
	@for file in $(HANDOFF_SOURCE).odb $(HANDOFF_SOURCE).def $(HANDOFF_SOURCE).gds $(HANDOFF_CHAINS) $(FUNC_SDC) \
	  $(SHIFT_SDC) $(HANDOFF_RCX_RULES) $(SET_RC_TCL) $(HANDOFF_LAYER_MAP) $(HANDOFF_LEFS) $(HANDOFF_SOURCE_LIBS) \
	  $(HANDOFF_SIGNOFF_REPORT) $(HANDOFF_SIGNOFF_1G_REPORT); do \
	  test -s $$file || { echo "FAIL missing input: $$file"; exit 1; }; done
	@test -n "$(HANDOFF_CORE_PERIOD_func)" || { echo "FAIL no clk_core period in design.json"; exit 1; }
	@command -v sta > /dev/null || { echo "FAIL missing tool: sta"; exit 1; }
	@mkdir -p $(HANDOFF_DIR)
	@rm -rf $(HANDOFF_DIR)/$(DESIGN)* $(HANDOFF_DIR)/MANIFEST.txt $(HANDOFF_LOGS)
	@mkdir -p $(HANDOFF_LOGS) $(HANDOFF_LIBERTY)

# Sequential libraries with their clock gates freed, for the models and the read-backs
handoff-liberty: handoff-inputs
	@for lib in $(HANDOFF_SEQ_LIBS); do \
	  python3 $(ROOT)/scripts/liberty_clock_gates.py --lib $$lib --out $(HANDOFF_LIBERTY)/$$(basename $$lib) \
	    >> $(HANDOFF_LOGS)/liberty.log 2>&1 || { cat $(HANDOFF_LOGS)/liberty.log; exit 1; }; done
	@echo "Liberty: clock gates freed in $(words $(HANDOFF_SEQ_LIBS)) sequential libraries"

# Abstract LEF, netlist and scan chain order
handoff-layout: handoff-liberty
	@$(call handoff_session,$(HANDOFF_LOGS)/layout.log,$(HANDOFF_ENV) $(HANDOFF_LAYOUT_RUN) $(ROOT)/flow/handoff_layout.tcl)
	@grep -E "^(Scan chains|Layout views)" $(HANDOFF_LOGS)/layout.log

# SPEF per corner, extracted from the DEF as sign-off extracts it
handoff-spef: handoff-layout
	@$(call handoff_session,$(HANDOFF_LOGS)/spef.log,$(HANDOFF_ENV) HANDOFF_RCX_RULES=$(HANDOFF_RCX_RULES) \
	  HANDOFF_RC_TCL=$(SET_RC_TCL) $(HANDOFF_VIEW_RUN) $(ROOT)/flow/handoff_spef.tcl)
	@for corner in $(HANDOFF_CORNERS); do test -s $(HANDOFF_DIR)/$(DESIGN)_$$corner.spef \
	  || { echo "FAIL no SPEF at $$corner (log $(HANDOFF_LOGS)/spef.log)"; exit 1; }; done
	@grep -E "^(Cut resistances|SPEF written)" $(HANDOFF_LOGS)/spef.log

# Liberty per mode and corner, each in a session of its own
handoff-models: handoff-spef
	@$(HANDOFF_MAKE) handoff-write-models

handoff-write-models:
	@for corner in $(HANDOFF_CORNERS); do for mode in $(HANDOFF_MODES); do \
	  $(HANDOFF_CORNER_LIBS); $(HANDOFF_MODE_SETUP); \
	  log=$(HANDOFF_LOGS)/model_$${mode}_$$corner.log; \
	  $(HANDOFF_MODE_ENV) $$vars $(HANDOFF_ENV) HANDOFF_CORNER=$$corner HANDOFF_MODE=$$mode HANDOFF_LIB_FILES="$$libs" HANDOFF_SDC=$$sdc \
	    HANDOFF_SPEF=$(HANDOFF_DIR)/$(DESIGN)_$$corner.spef $(HANDOFF_LAYOUT_RUN) $(ROOT)/flow/handoff_corner.tcl \
	    > $$log 2>&1 || { grep -E "^FAIL" $$log || tail -20 $$log; echo "FAIL hand-off step (log $$log)"; exit 1; }; \
	  test -s $(HANDOFF_DIR)/$(DESIGN)_$${mode}_$$corner.lib || { echo "FAIL no model $${mode} $$corner (log $$log)"; exit 1; }; \
	  grep -E "^(Model constraints|worst slack|Corner view)" $$log | sed "s/^/  $$mode $$corner: /"; \
	done; done

# Stand-alone SDC per mode: the project's SDC evaluated on the netlist with the SPEF of every corner in one OpenSTA
# session a mode, written out as plain SDC with the helper's reference registers spelled out
HANDOFF_SDC_RUN = $(HANDOFF_MODE_ENV) $$2 $(HANDOFF_ENV) HANDOFF_MODE=$$0 HANDOFF_SOURCE_SDC=$$1 HANDOFF_OUT_SDC=$(HANDOFF_DIR)/$(DESIGN)_$$0.sdc \
  HANDOFF_NETLIST=$(HANDOFF_DIR)/$(DESIGN).v HANDOFF_MACROS="$(SRAM_NAMES)" HANDOFF_PORT_GROUPS="$(HANDOFF_PORT_GROUPS)" \
  $(foreach corner,$(HANDOFF_CORNERS),HANDOFF_LIB_FILES_$(corner)="$(HANDOFF_LIBS_$(corner))") \
  $(HANDOFF_STA_RUN) $(ROOT)/flow/handoff_sdc.tcl > $(HANDOFF_LOGS)/sdc_write_$$0.log 2>&1
handoff-sdc: handoff-models
	@$(HANDOFF_MAKE) handoff-write-sdc

handoff-write-sdc:
	@for mode in $(HANDOFF_MODES); do $(HANDOFF_MODE_SETUP); \
	  printf '%s\0' $$mode $$sdc "$$vars"; done | xargs -0 -n 3 -P $(HANDOFF_THREADS) sh -c '$(HANDOFF_SDC_RUN)'; status=$$?; \
	for mode in $(HANDOFF_MODES); do log=$(HANDOFF_LOGS)/sdc_write_$$mode.log; \
	  grep -E "^(FAIL|Constraints of|Stand-alone SDC|\S+: |  early:late)" $$log || tail -5 $$log; \
	  test -s $(HANDOFF_DIR)/$(DESIGN)_$$mode.sdc || { echo "FAIL no stand-alone SDC of $$mode (log $$log)"; status=1; }; \
	done; exit $$status

# GDS as it is, and the pin order from the DEF
handoff-files: handoff-sdc
	cp $(HANDOFF_SOURCE).gds $(HANDOFF_DIR)/$(DESIGN).gds
	@python3 $(ROOT)/scripts/pin_order.py --def $(HANDOFF_SOURCE).def --out $(HANDOFF_DIR)/$(DESIGN).pin_order.txt

# Netlist and SPEF read back in OpenSTA with the project's SDC and the helper, as sign-off times the layout, one
# session a mode and corner, at most HANDOFF_THREADS at once
HANDOFF_NETLIST_RUN = $(HANDOFF_MODE_ENV) $$4 $(HANDOFF_ENV) HANDOFF_MODE=$$0 HANDOFF_CORNER=$$1 HANDOFF_NETLIST=$(HANDOFF_DIR)/$(DESIGN).v \
  HANDOFF_SPEF=$(HANDOFF_DIR)/$(DESIGN)_$$1.spef HANDOFF_SDC=$$2 \
  HANDOFF_LIB_FILES="$$3" HANDOFF_MACROS="$(SRAM_NAMES)" HANDOFF_FACTS=$(HANDOFF_LOGS)/netlist_$$0_$$1.tsv \
  $(HANDOFF_STA_RUN) $(ROOT)/flow/handoff_check_netlist.tcl > $(HANDOFF_LOGS)/netlist_$$0_$$1.log 2>&1
handoff-netlist:
	@for mode in $(HANDOFF_MODES); do for corner in $(HANDOFF_CORNERS); do \
	  $(HANDOFF_MODE_SETUP); $(HANDOFF_CORNER_LIBS); \
	  printf '%s\0' $$mode $$corner $$sdc "$$libs" "$$vars"; done; done \
	  | xargs -0 -n 5 -P $(HANDOFF_THREADS) sh -c '$(HANDOFF_NETLIST_RUN)'; status=$$?; \
	for mode in $(HANDOFF_MODES); do for corner in $(HANDOFF_CORNERS); do \
	  log=$(HANDOFF_LOGS)/netlist_$${mode}_$$corner.log; \
	  grep -E "^(PASS|FAIL|Netlist|Reference)|^  \S" $$log || tail -5 $$log; \
	  grep -q "^HANDOFF NETLIST TIMING PASSED" $$log || { echo "FAIL netlist read-back $$mode $$corner (log $$log)"; status=1; }; \
	done; done; exit $$status

# The stand-alone SDC read back in OpenSTA without the helper, one session a mode and corner: plain SDC, every object
# found, a functional mode's clocks at its periods, and each port group's worst setup and hold slack within
# HANDOFF_SDC_TOLERANCE of the netlist's read-back
HANDOFF_SDC_CHECK_RUN = $(HANDOFF_MODE_ENV) $$3 $(HANDOFF_ENV) HANDOFF_MODE=$$0 HANDOFF_CORNER=$$1 \
  HANDOFF_CORE_PERIOD=$$4 HANDOFF_NETLIST=$(HANDOFF_DIR)/$(DESIGN).v \
  HANDOFF_SPEF=$(HANDOFF_DIR)/$(DESIGN)_$$1.spef HANDOFF_SDC=$(HANDOFF_DIR)/$(DESIGN)_$$0.sdc HANDOFF_LIB_FILES="$$2" \
  HANDOFF_REFERENCE_FACTS=$(HANDOFF_LOGS)/netlist_$$0_$$1.tsv HANDOFF_SDC_TOLERANCE=$(HANDOFF_SDC_TOLERANCE) \
  HANDOFF_PORT_GROUPS="$(HANDOFF_PORT_GROUPS)" HANDOFF_FACTS=$(HANDOFF_LOGS)/sdc_$$0_$$1.tsv \
  $(HANDOFF_STA_RUN) $(ROOT)/flow/handoff_check_sdc.tcl > $(HANDOFF_LOGS)/sdc_$$0_$$1.log 2>&1
handoff-sdc-check:
	@for mode in $(HANDOFF_MODES); do for corner in $(HANDOFF_CORNERS); do \
	  $(HANDOFF_MODE_SETUP); $(HANDOFF_CORNER_LIBS); printf '%s\0' $$mode $$corner "$$libs" "$$vars" "$$core"; done; done \
	  | xargs -0 -n 5 -P $(HANDOFF_THREADS) sh -c '$(HANDOFF_SDC_CHECK_RUN)'; status=$$?; \
	for mode in $(HANDOFF_MODES); do for corner in $(HANDOFF_CORNERS); do \
	  log=$(HANDOFF_LOGS)/sdc_$${mode}_$$corner.log; echo "  $$mode $$corner:"; \
	  grep -E "^(FAIL|PASS (plain|objects|clock periods|worst|setup by|hold by)|port group|Reference)|^\w+ (in|out) (setup|hold) " $$log \
	    | sed 's/^/    /' || tail -5 $$log; \
	  grep -q "^HANDOFF SDC PASSED" $$log || { echo "FAIL stand-alone SDC $$mode $$corner (log $$log)"; status=1; }; \
	done; done; exit $$status

# Hold report: hold buffers per clock, hold by clock per mode and corner, shift hold per chain at the fast corner
handoff-hold-report:
	@$(HANDOFF_MAKE) hold-buffers DEF=$(HANDOFF_SOURCE).def NETLIST=$(HANDOFF_DIR)/$(DESIGN).v \
	  SPEF=$(HANDOFF_DIR)/$(DESIGN)_fast.spef OWN_DIR=$(HANDOFF_LOGS)/hold CHECK_THREADS=$(HANDOFF_THREADS)
	@$(HANDOFF_MAKE) shift-hold DEF=$(HANDOFF_SOURCE).def CHAINS=$(HANDOFF_DIR)/$(DESIGN).scan_chains.txt \
	  SPEF=$(HANDOFF_DIR)/$(DESIGN)_fast.spef OWN_DIR=$(HANDOFF_LOGS)/hold CHECK_THREADS=$(HANDOFF_THREADS)
	@python3 $(ROOT)/scripts/hold_report.py --design $(DESIGN) --hold-buffers $(HANDOFF_LOGS)/hold/hold_buffers.log \
	  --shift-hold $(HANDOFF_LOGS)/hold/shift_hold.log --chains $(HANDOFF_DIR)/$(DESIGN).scan_chains.txt \
	  --netlist $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(mode):$(corner):$(HANDOFF_LOGS)/netlist_$(mode)_$(corner).tsv)) \
	  --out $(HANDOFF_DIR)/$(DESIGN).hold.rpt > $(HANDOFF_LOGS)/hold_report.log 2>&1; status=$$?; \
	  grep -E "^(PASS|FAIL)" $(HANDOFF_LOGS)/hold_report.log || tail -5 $(HANDOFF_LOGS)/hold_report.log; exit $$status

# Port budgets from each model in a one-instance top, one session a mode and corner
handoff-timing:
	@status=0; for mode in $(HANDOFF_MODES); do for corner in $(HANDOFF_CORNERS); do \
	  $(HANDOFF_MODE_SETUP); $(HANDOFF_CORNER_LIBS); \
	  log=$(HANDOFF_LOGS)/timing_$${mode}_$$corner.log; \
	  $(HANDOFF_MODE_ENV) $$vars $(HANDOFF_ENV) HANDOFF_MODE=$$mode HANDOFF_CORNER=$$corner HANDOFF_LIB_FILES="$$libs" \
	    HANDOFF_SDC=$(HANDOFF_DIR)/$(DESIGN)_$$mode.sdc HANDOFF_MODEL=$(HANDOFF_DIR)/$(DESIGN)_$${mode}_$$corner.lib \
	    HANDOFF_BLOCK_LEF=$(HANDOFF_DIR)/$(DESIGN).lef HANDOFF_BLOCK_FACTS=$(HANDOFF_LOGS)/sdc_$${mode}_$$corner.tsv \
	    HANDOFF_MODEL_TOLERANCE=$(HANDOFF_MODEL_TOLERANCE) HANDOFF_MODEL_TOLERANCE_SHARE=$(HANDOFF_MODEL_TOLERANCE_SHARE) \
	    HANDOFF_FACTS=$(HANDOFF_LOGS)/timing_$${mode}_$$corner.tsv \
	    $(HANDOFF_VIEW_RUN) $(ROOT)/flow/handoff_check_timing.tcl > $$log 2>&1 || status=1; \
	  echo "  $$mode $$corner:"; grep -E "^(FAIL|budget ports|clk|scan_clk|Top constraints)" $$log | sed 's/^/    /' || tail -5 $$log; \
	  grep -q "^HANDOFF TIMING PASSED" $$log || { echo "FAIL port budgets $$mode $$corner (log $$log)"; status=1; }; \
	done; done; exit $$status

# The netlist's scan chains against the chain file, and the chain file against the flow's
handoff-scan-chains:
	@$(call handoff_session,$(HANDOFF_LOGS)/scan_chains.log,python3 $(ROOT)/scripts/scan_chains.py \
	  --netlist $(HANDOFF_DIR)/$(DESIGN).v --chains $(HANDOFF_DIR)/$(DESIGN).scan_chains.txt)
	@grep -E "^(PASS|FAIL)" $(HANDOFF_LOGS)/scan_chains.log
	@grep -v "^#" $(HANDOFF_CHAINS) > $(HANDOFF_LOGS)/chains_flow.txt
	@grep -v "^#" $(HANDOFF_DIR)/$(DESIGN).scan_chains.txt > $(HANDOFF_LOGS)/chains_handoff.txt
	@diff $(HANDOFF_LOGS)/chains_flow.txt $(HANDOFF_LOGS)/chains_handoff.txt > $(HANDOFF_LOGS)/chains.diff \
	  && echo "PASS chain file equals the flow's $(HANDOFF_CHAINS)" \
	  || { head -6 $(HANDOFF_LOGS)/chains.diff; echo "FAIL chain file differs from the flow's $(HANDOFF_CHAINS)"; exit 1; }

# GDS against the DEF, the LEF and the pin order, read by a GDS reader of our own: KLayout wrote it
handoff-gds:
	@$(call handoff_session,$(HANDOFF_LOGS)/gds.log,python3 $(ROOT)/scripts/gds_check.py --gds $(HANDOFF_DIR)/$(DESIGN).gds \
	  --def $(HANDOFF_SOURCE).def --lef $(HANDOFF_DIR)/$(DESIGN).lef --layer-map $(HANDOFF_LAYER_MAP) \
	  --pin-order $(HANDOFF_DIR)/$(DESIGN).pin_order.txt --allow-empty $(SRAM_NAMES))
	@grep -E "^(PASS|FAIL)" $(HANDOFF_LOGS)/gds.log

# LEF against the DEF, and each model's pins and arcs, in openroad
handoff-views:
	@$(call handoff_session,$(HANDOFF_LOGS)/views.log,$(HANDOFF_ENV) HANDOFF_BLOCK_LEF=$(HANDOFF_DIR)/$(DESIGN).lef \
	  $(HANDOFF_VIEW_RUN) $(ROOT)/flow/handoff_check.tcl)
	@grep -E "^(DEF |PASS|FAIL)" $(HANDOFF_LOGS)/views.log

# LEF pins and pin order against the footprint that the chip planned around
handoff-footprint:
	@python3 $(ROOT)/scripts/footprint_views.py --footprint $(OUTLINE_FOOTPRINT) --lef $(HANDOFF_DIR)/$(DESIGN).lef \
	  --pin-order $(HANDOFF_DIR)/$(DESIGN).pin_order.txt --pin-order-script $(ROOT)/scripts/pin_order.py

# Read-backs: every one runs, and the summary writes the manifest with their verdicts and fails if any failed.
handoff_step = "$(1)=$(HANDOFF_MAKE) $(2)"
HANDOFF_STEPS = $(call handoff_step,netlist,handoff-netlist) $(call handoff_step,sdc,handoff-sdc-check) \
  $(call handoff_step,hold,handoff-hold-report) \
  $(call handoff_step,chains,handoff-scan-chains) $(call handoff_step,gds,handoff-gds) \
  $(call handoff_step,views,handoff-views) $(call handoff_step,budgets,handoff-timing) \
  $(call handoff_step,footprint,handoff-footprint)

handoff-check: handoff-files
	@python3 $(ROOT)/scripts/run_steps.py $(HANDOFF_STEPS) > $(HANDOFF_LOGS)/checks.log 2>&1; steps=$$?; \
	  grep -v "^== .*: $(HANDOFF_MAKE)" $(HANDOFF_LOGS)/checks.log; \
	  $(HANDOFF_MAKE) handoff-summary; summary=$$?; [ $$steps -eq 0 ] && [ $$summary -eq 0 ]

# Figures of the read-backs, the netlist against sign-off, and the manifest
handoff-summary:
	@python3 $(ROOT)/scripts/handoff_summary.py --design $(DESIGN) --dir $(HANDOFF_DIR) --source $(abspath $(HANDOFF_SOURCE)) \
	  --revision $$(git -C $(ROOT) rev-parse --short HEAD) --modes $(HANDOFF_MODES) --corners $(HANDOFF_CORNERS) \
	  --signoff-corners $(HANDOFF_SIGNOFF_CORNERS) --signoff-tolerance $(HANDOFF_SIGNOFF_TOLERANCE) \
	  --signoff-optional $(HANDOFF_SIGNOFF_OPTIONAL) --sdc-tolerance $(HANDOFF_SDC_TOLERANCE) \
	  $(if $(HANDOFF_SIGNOFF_REPORT),--signoff-report $(HANDOFF_SIGNOFF_REPORT)) \
	  $(if $(HANDOFF_SIGNOFF_1G_REPORT),--signoff-1g-report $(HANDOFF_SIGNOFF_1G_REPORT)) \
	  --signoff-1g-modes $(HANDOFF_SIGNOFF_1G_MODES) --checks $(HANDOFF_LOGS)/checks.log

# Bad cases: each damages a copy of the hand-off in HANDOFF_DIR in one way, and its read-back must fail. HANDOFF_CASE
# picks the cases whose name holds it.
HANDOFF_CASE ?=
handoff-cases:
	@python3 $(ROOT)/scripts/handoff_cases.py --dir $(HANDOFF_DIR) --cases $(ROOT)/tests/cases/handoff --root $(ROOT) \
	  --only "$(HANDOFF_CASE)" HANDOFF_SOURCE=$(HANDOFF_SOURCE) HANDOFF_THREADS=$(HANDOFF_THREADS)
