# Own checks: what sign-off does not measure, on the placed design by default or on a layout given by DEF,
# NETLIST, CHAINS and SPEF (e.g. make own-checks DEF=... NETLIST=... CHAINS=... SPEF=...).
# Flat timing across a hierarchy has no check here: the block is one flat level.

include $(ROOT)/tools/checks.mk

DEF       ?= $(PLACED_DEF)
NETLIST   ?= $(PLACED_NETLIST)
CHAINS    ?= $(FLOW_BUILD)/$(DESIGN).scan_chains.txt
SPEF      ?=
FLOORPLAN ?= $(FLOORPLAN_ODB)
OWN_DIR   ?= $(OUTLINE_BUILD)/own_checks
OWN_CASE  ?=
RTL_PATCH ?=
CHECK_THREADS ?= 4
CHECK_TIMEOUT ?= 900

SS_LIB_FILES := $(SYNTH_LIB_FILES)
FF_LIB_FILES := $(subst _SS_,_FF_,$(SYNTH_LIB_FILES))
CHECK_LEFS   := $(SYNTH_LEF_FILES) $(foreach name,$(SRAM_NAMES),$(PLATFORM_DIR)/lef/$(name).lef)

LAYOUT_ENV = MOONBOW_OUTLINE=$(OUTLINE) CHECK_LEF_FILES="$(CHECK_LEFS)" CHECK_DEF=$(DEF) CHECK_SPEF=$(SPEF) CHECK_RC_TCL=$(PLATFORM_DIR)/setRC.tcl \
  CHECK_CASE=$(OWN_CASE)
OWN_MAKE := $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST))
LAYOUT_RUN = timeout $(CHECK_TIMEOUT) $(PNR_EXE) -exit -no_init -threads $(CHECK_THREADS)

# $(call judge,log,line that a pass ends with,name): prints the verdicts; a check passes only with exit status 0 and
# its closing line, so a crash, a time-out or a missing input fails.
judge = grep -E "^(PASS|FAIL)|^  |PASS$$|PASSED|FAIL:|FAILED|rror" $(1) || tail -5 $(1); if [ $$status -ne 0 ] || ! grep -q "^$(2)" $(1); then echo "FAIL $(3) (exit $$status, log $(1))"; exit 1; fi

.PHONY: own-checks scan-chains scan-shift reset-xcheck hold-buffers utilization clock-tree shift-hold own-check-cases

own-checks:
	@python3 scripts/run_steps.py \
	  "scan chains in the netlist=$(OWN_MAKE) scan-chains" \
	  "scan shift simulation=$(OWN_MAKE) scan-shift" \
	  "four-state reset simulation=$(OWN_MAKE) reset-xcheck" \
	  "hold buffers and SLVT share=$(OWN_MAKE) hold-buffers" \
	  "starting utilization=$(OWN_MAKE) utilization" \
	  "clock trees at SS and FF=$(OWN_MAKE) clock-tree" \
	  "shift hold at FF=$(OWN_MAKE) shift-hold"

# Chains traced through the netlist against the chain file, and their lengths
scan-chains:
	@mkdir -p $(OWN_DIR)
	@python3 scripts/scan_chains.py --netlist $(NETLIST) --chains $(CHAINS) > $(OWN_DIR)/scan_chains.log 2>&1; \
	  status=$$?; $(call judge,$(OWN_DIR)/scan_chains.log,SCAN CHAINS PASSED,scan-chains)

# Shift through all 16 chains of the netlist, one test clock on all four clock ports. The chain trace's verdict
# belongs to scan-chains; here it gives the chain lengths and the missing cell models.
SHIFT_DIR = $(OWN_DIR)/scan_shift
scan-shift:
	@rm -rf $(SHIFT_DIR)
	@mkdir -p $(SHIFT_DIR)
	@$(call write_cell_models,$(SS_LIB_FILES),$(SHIFT_DIR)/cells.v)
	@python3 scripts/scan_chains.py --netlist $(NETLIST) --chains $(CHAINS) --models $(SHIFT_DIR)/cells.v $(MODELS) \
	  --plusargs $(SHIFT_DIR)/plusargs.f --extra-models $(SHIFT_DIR)/extra_models.v > $(SHIFT_DIR)/chains.log 2>&1 || true
	@grep "no simulation model" $(SHIFT_DIR)/chains.log || true
	@test -s $(SHIFT_DIR)/plusargs.f || (tail -5 $(SHIFT_DIR)/chains.log; echo "FAIL scan-shift: no chain lengths"; exit 1)
	@printf "%s\n" $(SHIFT_DIR)/cells.v $(MODELS) $(SHIFT_DIR)/extra_models.v $(NETLIST) tb/scan_shift_tb.sv > $(SHIFT_DIR)/files.f
	@$(call run_four_state_sim,$(SHIFT_DIR)/files.f,scan_shift_tb,$(SHIFT_DIR)/sim.log,-f $(SHIFT_DIR)/plusargs.f); \
	  status=$$?; $(call judge,$(SHIFT_DIR)/sim.log,SCAN SHIFT PASS,scan-shift)

# Four-state reset simulation of the RTL, on a copy that RTL_PATCH may change
XCHECK_DIR = $(OWN_DIR)/reset_xcheck
reset-xcheck:
	@rm -rf $(XCHECK_DIR)
	@mkdir -p $(XCHECK_DIR)
	@cp --parents $(RTL_FILES) $(XCHECK_DIR)
	@if [ -n "$(RTL_PATCH)" ]; then patch -s -p1 -d $(XCHECK_DIR) < "$(RTL_PATCH)" || exit 1; fi
	@printf "%s\n" $(addprefix $(XCHECK_DIR)/,$(RTL_FILES)) $(MODELS) tb/reset_xcheck_tb.sv > $(XCHECK_DIR)/files.f
	@$(call run_four_state_sim,$(XCHECK_DIR)/files.f,reset_xcheck_tb,$(XCHECK_DIR)/sim.log,); \
	  status=$$?; $(call judge,$(XCHECK_DIR)/sim.log,RESET XCHECK PASS,reset-xcheck)

# Hold-buffer area per clock and the SLVT share, at the fast corner, in the flow's view of the functional SDC
hold-buffers:
	@mkdir -p $(OWN_DIR)
	@env -u SIGNOFF_MODE $(LAYOUT_ENV) CHECK_LIB_FILES="$(FF_LIB_FILES)" CHECK_SDC=$(FUNC_SDC) \
	  $(LAYOUT_RUN) scripts/checks/hold_buffers.tcl > $(OWN_DIR)/hold_buffers.log 2>&1; \
	  status=$$?; $(call judge,$(OWN_DIR)/hold_buffers.log,HOLD BUFFER CHECK PASSED,hold-buffers)

# Starting utilization, from the floorplan database or a floorplan DEF
utilization:
	@mkdir -p $(OWN_DIR)
	@$(LAYOUT_ENV) CHECK_FLOORPLAN=$(FLOORPLAN) $(LAYOUT_RUN) scripts/checks/utilization.tcl > $(OWN_DIR)/utilization.log 2>&1; \
	  status=$$?; $(call judge,$(OWN_DIR)/utilization.log,UTILIZATION CHECK PASSED,utilization)

# Insertion delay and skew per clock at both corners; no tree fails
clock-tree:
	@mkdir -p $(OWN_DIR)
	@status=0; \
	for corner in SS FF; do \
	  libs="$(SS_LIB_FILES)"; [ $$corner = FF ] && libs="$(FF_LIB_FILES)"; \
	  $(LAYOUT_ENV) CHECK_LIB_FILES="$$libs" CHECK_SDC=$(FUNC_SDC) SIGNOFF_MODE=func CHECK_CORNER=$$corner \
	    $(LAYOUT_RUN) scripts/checks/clock_tree.tcl > $(OWN_DIR)/clock_tree_$$corner.log 2>&1; \
	  corner_status=$$?; \
	  grep -E "^(PASS|FAIL)|^clk_|^  |PASSED|FAILED|rror" $(OWN_DIR)/clock_tree_$$corner.log || tail -5 $(OWN_DIR)/clock_tree_$$corner.log; \
	  if [ $$corner_status -ne 0 ] || ! grep -q "^CLOCK TREE CHECK ($$corner) PASSED" $(OWN_DIR)/clock_tree_$$corner.log; then status=1; fi; \
	done; \
	if [ $$status -ne 0 ]; then echo "FAIL clock-tree (logs $(OWN_DIR)/clock_tree_*.log)"; exit 1; fi

# Hold in shift mode at the fast corner, per chain
shift-hold:
	@mkdir -p $(OWN_DIR)
	@$(LAYOUT_ENV) CHECK_LIB_FILES="$(FF_LIB_FILES)" CHECK_SDC=$(SHIFT_SDC) SIGNOFF_MODE=shift CHECK_CHAINS=$(CHAINS) \
	  CHECK_REPORT=$(OWN_DIR)/shift_hold_paths.txt $(LAYOUT_RUN) scripts/checks/shift_hold.tcl > $(OWN_DIR)/shift_hold.log 2>&1; \
	  status=$$?; $(call judge,$(OWN_DIR)/shift_hold.log,SHIFT HOLD CHECK PASSED,shift-hold)

# Each case in tests/cases/checks damages the layout (Tcl) or the RTL (patch) in one way. Its first line names the
# check that must fail, an "expect:" line what the failure must say, and a "layout: placed" line pins the placed design.
# A case with a "layout: routed" line needs the clock trees of the final layout, so own-check-cases-routed runs it on
# the DEF and SPEF given (make signoff does), and own-check-cases, which CI runs on the placed design, leaves it out.
ALL_OWN_CASES := $(sort $(wildcard $(ROOT)/tests/cases/checks/*.tcl $(ROOT)/tests/cases/checks/*.patch))
ROUTED_CASES := $(shell grep -l '^\# layout: routed' $(ALL_OWN_CASES) /dev/null)
OWN_CASES ?= $(filter-out $(ROUTED_CASES),$(ALL_OWN_CASES))

.PHONY: own-check-cases-routed
own-check-cases-routed:
	@test -n "$(SPEF)" && test -s "$(DEF)" || { echo "FAIL own-check-cases-routed: give the final DEF and SPEF"; exit 1; }
	@$(OWN_MAKE) own-check-cases OWN_CASES="$(ROUTED_CASES)" DEF=$(DEF) SPEF=$(SPEF)

own-check-cases:
	@test -n "$(OWN_CASES)" || { echo "FAIL own-check-cases: no case"; exit 1; }
	@for case in $(OWN_CASES); do \
	  name=$$(basename $$case); name=$${name%.*}; \
	  target=$$(head -1 $$case | sed -E 's/^# *([a-z-]+) .*/\1/'); \
	  expect=$$(grep -m1 '^# expect: ' $$case | sed 's/^# expect: //'); \
	  folder=$(OWN_DIR)/cases/$$name; rm -rf $$folder; mkdir -p $$folder; \
	  layout="DEF=$(DEF) SPEF=$(SPEF)"; grep -q '^# layout: placed' $$case && layout="DEF=$(PLACED_DEF) SPEF="; \
	  case $$target in \
	    reset-xcheck) arguments="RTL_PATCH=$$case";; \
	    scan-chains|scan-shift) \
	      $(LAYOUT_ENV) CHECK_CASE=$$case CHECK_CHAINS=$(CHAINS) DAMAGED_DEF=$$folder/layout.def \
	        DAMAGED_NETLIST=$$folder/netlist.v $(LAYOUT_RUN) scripts/checks/damage_layout.tcl > $$folder/damage.log 2>&1 \
	        || { tail -5 $$folder/damage.log; echo "$$name: the damage did not apply"; exit 1; }; \
	      arguments="NETLIST=$$folder/netlist.v";; \
	    *) arguments="$$layout OWN_CASE=$$case";; \
	  esac; \
	  $(OWN_MAKE) $$target OWN_DIR=$$folder $$arguments > $$folder/check.log 2>&1; status=$$?; \
	  if [ -z "$$expect" ]; then echo "$$name: no expect line"; exit 1; fi; \
	  if [ $$status -eq 0 ]; then echo "$$name: $$target passed, but must fail"; exit 1; fi; \
	  if ! grep -Eq -- "$$expect" $$folder/check.log; then \
	    tail -5 $$folder/check.log; echo "$$name: $$target failed, but not with '$$expect'"; exit 1; fi; \
	  echo "$$name: $$target fails as it must"; grep -E -- "$$expect" $$folder/check.log | head -2 | sed 's/^/    /'; \
	done
