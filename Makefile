# Moonbow-SLR

ROOT      := $(CURDIR)
DESIGN    := moonbow_slr
LANES     ?= 8
NUM_CORES ?= 8
BUILD     ?= $(ROOT)/build

# Outline: the strip of release 1.4 (default) or the corner slot (OUTLINE=corner). Each is built in a folder of
# its own, from synthesis on.
OUTLINE ?= strip
OUTLINE_BUILD := $(if $(filter strip,$(OUTLINE)),$(BUILD),$(BUILD)/$(OUTLINE))

SIGNOFF_CONFIG := signoff/$(DESIGN).toml

# The same layout at the requirements' clocks, 1.0 ns and 2.0 ns: its own configuration and design description
SIGNOFF_1G_CONFIG := signoff/$(DESIGN)_1g.toml
DESIGN_1G := $(BUILD)/design_1g.json

.PHONY: help
help:
	@echo "Tests: make test | bench | mutants | gate-mutants | upper-gate-check | upper-gate-check-case | mutant-pin-probe | first-path-bench | first-path-proof | track-bench | unit | sim TEST=name | reset-isolation | own-checks | own-check-cases"
	@echo "Views: make handoff | handoff-cases"
	@echo "Flow:  make synth | floorplan | place | flow-ci | check-flow | check-floorplan | check-cases | equivalence | layout-picture"
	@echo "       make cts | grt | route | final | eco | routed-picture | pictures | signoff"
	@echo "       make final-equivalence | idle-power | idle-power-corner | clock-power | gate-open-shares | power-estimate | footprint | footprint-check"
	@echo "ECO:   make eco-base | functional-eco | functional-eco-final | eco-equivalence | release-1.1 | release-1.0-rtl-tree"
	@echo "       make release-1.3"

# ============================================================================
# Tests: the bench and mutants under sign-off, unit benches, and the CI sequence
# ============================================================================

# CI: the bench and mutants under sign-off, the idle-gate mutants, the flow through placement with its checks and
# equivalence, the bad cases, unit benches and early sign-off
# The machine's tools that the targets call; none is packaged, so a missing one stops CI at once
.PHONY: check-tools
check-tools:
	@for tool in $(SYNTH_TOOL) $(PNR_EXE) $(VIEW_EXE) $(EQCHECK) signoff verilator; do \
	  command -v $$tool >/dev/null || { echo "missing tool: $$tool"; exit 1; }; done
	@echo "tools found"

.PHONY: test bench mutants early unit sim
test:
	@python3 scripts/run_steps.py \
	  "sign-off bench, coverage and mutants=signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants --out build/signoff_ci" \
	  "idle-gate mutants caught by the activity runs=$(MAKE) --no-print-directory gate-mutants" \
	  "leaf gates open only under their upper gates=$(MAKE) --no-print-directory upper-gate-check" \
	  "upper-gate check catches the slot gate under an upper gate=$(MAKE) --no-print-directory upper-gate-check-case" \
	  "first-path bench catches its mutant=$(MAKE) --no-print-directory first-path-bench" \
	  "sidelobes and antenna track=$(MAKE) --no-print-directory track-bench" \
	  "first-path step counter proof=$(MAKE) --no-print-directory first-path-proof" \
	  "flow through placement with checks and equivalence=$(MAKE) --no-print-directory flow-ci" \
	  "bad cases fail their checks=$(MAKE) --no-print-directory check-cases" \
	  "unit benches=$(MAKE) --no-print-directory unit" \
	  "ports close before their crossing resets=$(MAKE) --no-print-directory reset-isolation" \
	  "own checks reject their bad cases=$(MAKE) --no-print-directory own-check-cases" \
	  "power check rejects its bad cases=$(MAKE) --no-print-directory power-held-cases" \
	  "early sign-off on the placed design=signoff run $(SIGNOFF_CONFIG) --early $(PLACED_DEF) --out build/signoff_early" \
	  "bench at the requirements' clocks=$(MAKE) --no-print-directory design-1g && signoff run $(SIGNOFF_1G_CONFIG) --only lock,design,bench --out build/signoff_ci_1g" \
	  "corner footprint as its script writes it=$(MAKE) --no-print-directory corner-footprint-check" \
	  "corner outline through placement with checks and equivalence=$(MAKE) --no-print-directory OUTLINE=corner flow-ci" \
	  "corner pin sides reject a moved pin=$(MAKE) --no-print-directory OUTLINE=corner check-cases CASES=$(ROOT)/tests/cases/floorplan_pin_side.tcl"

bench:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench --out build/signoff_bench

.PHONY: design-1g
design-1g:
	mkdir -p $(BUILD)
	python3 $(ROOT)/scripts/design_periods.py design.json $(DESIGN_1G) 1.0

mutants:
	signoff run $(SIGNOFF_CONFIG) --only mutants --out build/signoff_mutants

early: $(PLACED_DEF)
	signoff run $(SIGNOFF_CONFIG) --early $(PLACED_DEF) --out build/signoff_early

# Unit benches in tb/unit, each with the RTL it needs
UNIT_BUILD := $(BUILD)/unit
MODELS := $(wildcard models/*.sv)
unit:
	@python3 scripts/run_unit_benches.py $(UNIT_BUILD)

# One run of the top-level bench in the simulator of the sign-off bench, e.g. make sim TEST=hyps SEED=3. ACTIVITY=1
# runs it as the extra bench of the sign-off configuration does: with the activity monitors bound and judged.
TEST ?= workload
SEED ?= 1
ACTIVITY ?=
BENCH_FILES = $(shell python3 -c 'import json; d=json.load(open("design.json")); print(" ".join(d["bench"]["files"]))')
ACTIVITY_FILES = $(if $(ACTIVITY),tb/moonbow_activity_monitors.sv)
SIM_DIR = $(BUILD)/sim$(if $(ACTIVITY),_activity)
PERIOD_NS ?= $(shell python3 -c 'import json; print(json.load(open("design.json"))["clocks"][0]["period_ns"])')
sim:
	mkdir -p $(SIM_DIR)
	verilator --binary --timing --assert -j $(NUM_CORES) -Wno-fatal -Wno-lint -Wno-style --top-module moonbow_slr_tb \
	  -Mdir $(SIM_DIR) $(RTL_FILES) $(BENCH_FILES) $(ACTIVITY_FILES) > $(SIM_DIR)/build.log 2>&1 \
	  || (tail -20 $(SIM_DIR)/build.log; exit 1)
	$(SIM_DIR)/Vmoonbow_slr_tb +test=$(TEST) +seed=$(SEED) $(if $(ACTIVITY),+activity) +period_ns=$(PERIOD_NS)

# Track bench: tb/moonbow_track_tb.sv on the RTL, driving only the block's ports. The sidelobe runs put one path
# between taps, where the first path must be a main-lobe tap with both antennas' phases; the track runs give one peer
# 14 occasions whose stronger antenna swaps, and its filter must follow the first occasion's stronger antenna.
TRACK_DIR = $(BUILD)/track_bench
TRACK_FILES = models/fakeram_256x64.sv models/fakeram7_256x32.sv models/fakeram7_64x256.sv models/fakeram7_128x64.sv \
  models/fakeregfile_64x64.sv models/ICGx1_ASAP7_75t_L.sv tb/moonbow_model_pkg.sv tb/moonbow_track_tb.sv
TRACK_RUNS = sidelobe sidelobe_noise track track_apart track_antenna1
.PHONY: track-bench
track-bench:
	@mkdir -p $(TRACK_DIR)
	@verilator --binary --timing --assert -j 4 -Wno-fatal -Wno-lint -Wno-style --top-module moonbow_track_tb \
	  -Mdir $(TRACK_DIR) $(RTL_FILES) $(TRACK_FILES) > $(TRACK_DIR)/build.log 2>&1 \
	  || { tail -20 $(TRACK_DIR)/build.log; echo "FAIL track bench: the bench does not build"; exit 1; }
	@status=0; for test in $(TRACK_RUNS); do \
	  $(TRACK_DIR)/Vmoonbow_track_tb +test=$$test +period_ns=$(PERIOD_NS) > $(TRACK_DIR)/$$test.log 2>&1; code=$$?; \
	  if [ $$code -eq 0 ] && [ "$$(grep BENCH $(TRACK_DIR)/$$test.log | tail -1)" = "BENCH PASS" ] \
	    && ! grep -q "BENCH FAIL" $(TRACK_DIR)/$$test.log; then \
	    echo "PASS  $$test  ($(TRACK_DIR)/$$test.log)"; \
	  else \
	    echo "FAIL  $$test: $$(grep -c 'BENCH FAIL' $(TRACK_DIR)/$$test.log) failing lines, first: $$(grep -m1 'BENCH FAIL' $(TRACK_DIR)/$$test.log)  ($(TRACK_DIR)/$$test.log)"; \
	    status=1; \
	  fi; \
	done; test $$status -eq 0 && echo "TRACK BENCH PASSED" || { echo "TRACK BENCH FAILED"; exit 1; }

# Reset isolation: single-domain resets of fab, smp and core against the open ports (tb/moonbow_reset_tb.sv, with
# tb/re_fifo_read_check.sv bound into the RE FIFO); no port takes a transfer while the logic behind it, on either side
# of a crossing, is in reset, and a request taken is carried out. Each test is one run; a run passes on BENCH PASS
# with exit 0 and no error or failed assertion.
RESET_ISOLATION_DIR = $(BUILD)/reset_isolation
RESET_ISOLATION_TESTS := fab_load fab_ignored smp_sweep core_sweep core_store_wait
RESET_ISOLATION_FILES = $(MODELS) tb/moonbow_model_pkg.sv tb/re_fifo_read_check.sv tb/moonbow_reset_tb.sv
.PHONY: reset-isolation
reset-isolation:
	@mkdir -p $(RESET_ISOLATION_DIR)
	@rm -f $(RESET_ISOLATION_DIR)/Vmoonbow_reset_tb
	@verilator --binary --timing --assert -j 4 -Wno-fatal -Wno-lint -Wno-style --top-module moonbow_reset_tb \
	  -Mdir $(RESET_ISOLATION_DIR) $(RTL_FILES) $(RESET_ISOLATION_FILES) > $(RESET_ISOLATION_DIR)/build.log 2>&1 \
	  || { tail -20 $(RESET_ISOLATION_DIR)/build.log; echo "FAIL reset-isolation: the bench does not build"; exit 1; }
	@failed=""; for test in $(RESET_ISOLATION_TESTS); do \
	  log=$(RESET_ISOLATION_DIR)/$$test.log; start=$$(date +%s); \
	  timeout 600 $(RESET_ISOLATION_DIR)/Vmoonbow_reset_tb +test=$$test +period_ns=$(PERIOD_NS) > $$log 2>&1; status=$$?; \
	  seconds=$$(( $$(date +%s) - start )); \
	  if [ $$status -eq 0 ] && grep -q "^BENCH PASS$$" $$log && ! grep -q "BENCH FAIL\|%Error\|%Fatal" $$log; then \
	    echo "PASS $$test ($$seconds s)"; \
	  else \
	    echo "FAIL $$test ($$seconds s, exit $$status, $$log)"; \
	    { grep -m 1 "BENCH FAIL" $$log; grep -m 1 "Assertion failed" $$log; } | sed 's/^/    /'; \
	    grep -q "BENCH FAIL\|Assertion failed" $$log || tail -3 $$log | sed 's/^/    /'; \
	    failed="$$failed $$test"; \
	  fi; \
	done; \
	if [ -z "$$failed" ]; then echo "PASS reset-isolation"; else echo "FAIL reset-isolation:$$failed"; exit 1; fi

# Write-back latency of the Kalman unit, measured in the workload and context runs of the top-level bench with a
# bound monitor (tb/writeback_latency.sv); the specification allows 32 cycles from the context read
WRITEBACK_DIR = $(BUILD)/writeback_latency
.PHONY: writeback-latency
writeback-latency:
	mkdir -p $(WRITEBACK_DIR)
	verilator --binary --timing --assert -j $(NUM_CORES) -Wno-fatal -Wno-lint -Wno-style --top-module moonbow_slr_tb \
	  -Mdir $(WRITEBACK_DIR) $(RTL_FILES) $(BENCH_FILES) tb/writeback_latency.sv > $(WRITEBACK_DIR)/build.log 2>&1 \
	  || (tail -20 $(WRITEBACK_DIR)/build.log; exit 1)
	@status=0; for test in workload context; do \
	  $(WRITEBACK_DIR)/Vmoonbow_slr_tb +test=$$test +seed=1 +period_ns=$(PERIOD_NS) > $(WRITEBACK_DIR)/$$test.log 2>&1 || status=1; \
	  updates=$$(sed -n 's/^FIGURE writeback_updates //p' $(WRITEBACK_DIR)/$$test.log); \
	  longest=$$(sed -n 's/^FIGURE writeback_cycles_max //p' $(WRITEBACK_DIR)/$$test.log); \
	  shortest=$$(sed -n 's/^FIGURE writeback_cycles_min //p' $(WRITEBACK_DIR)/$$test.log); \
	  echo "$$test: $$updates updates, write-back $$shortest to $$longest cycles after the context read"; \
	  if [ -z "$$updates" ] || [ "$$updates" -eq 0 ] || [ "$$longest" -gt 32 ]; then status=1; fi; \
	done; test $$status -eq 0 && echo "PASS write-back within 32 cycles" || { echo "FAIL write-back latency"; exit 1; }

# ============================================================================
# Flow: synthesis, floorplan, placement and their checks
# ============================================================================

FLOW_BUILD := $(OUTLINE_BUILD)/flow
FLOW_HOME  ?= /opt/orfs/flow
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7

# RTL files and include folders from design.json
RTL_FILES ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))' 2>/dev/null)
RTL_INCLUDES ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json")).get("inc") or []))' 2>/dev/null)

FUNC_SDC  := $(ROOT)/constraints/moonbow_slr_func.sdc
SHIFT_SDC := $(ROOT)/constraints/moonbow_slr_shift.sdc
FLOW_HOOKS := $(addprefix $(ROOT)/flow/,config.mk outline_$(OUTLINE).mk $(if $(filter strip,$(OUTLINE)),footprint.def,footprint_$(OUTLINE).def) floorplan.tcl macro_place.tcl pin_place.tcl pdn.tcl scan_lib.tcl \
  scan_replace.tcl scan_stitch.tcl post_global_place.tcl spare_cells.tcl report_clocks.tcl read_constraints.tcl)

# Slow-corner Liberty for synthesis: LVT ahead of SLVT, macros last (the first file sets the units)
LIB_DIR := $(PLATFORM_DIR)/lib/NLDM
SRAM_NAMES := fakeregfile_64x64 fakeram_256x64 fakeram7_256x32 fakeram7_64x256 fakeram7_128x64
SYNTH_LIB_FILES := $(foreach vt,LVT SLVT,\
  $(LIB_DIR)/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib \
  $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz) \
  $(foreach name,$(SRAM_NAMES),$(LIB_DIR)/$(name).lib)
SYNTH_LEF_FILES := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
  $(PLATFORM_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef $(PLATFORM_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef

# DFFHQx4 has no scan twin; SDF cells come only from the scan swap. The platform's own list is repeated here,
# since a list given to the flow replaces it.
DONT_USE_CELLS := *x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4_ASAP7_75t_* DFFLQx4_ASAP7_75t_*

include $(ROOT)/tools/tools.mk

SYNTH_DIR     := $(FLOW_BUILD)/synth
SYNTH_NETLIST := $(SYNTH_DIR)/$(DESIGN).v
ORFS_WORK     := $(FLOW_BUILD)
ORFS_RESULTS  := $(ORFS_WORK)/results/asap7/$(DESIGN)/base
ORFS_REPORTS  := $(ORFS_WORK)/reports/asap7/$(DESIGN)/base
ORFS_LOGS     := $(ORFS_WORK)/logs/asap7/$(DESIGN)/base
PLACED_ODB    := $(ORFS_RESULTS)/3_6_place_repair_timing.odb
PLACED_DEF    := $(FLOW_BUILD)/$(DESIGN).placed.def
PLACED_NETLIST := $(FLOW_BUILD)/$(DESIGN).placed.v
EQUIVALENCE_NETLIST := $(FLOW_BUILD)/$(DESIGN).placed_functional.v
FLOORPLAN_ODB := $(ORFS_RESULTS)/2_floorplan.odb

ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(ROOT)/flow/config.mk \
  WORK_HOME=$(ORFS_WORK) FLOW_HOME=$(FLOW_HOME) NUM_CORES=$(NUM_CORES) MOONBOW_ROOT=$(ROOT) MOONBOW_OUTLINE=$(OUTLINE) \
  SYNTH_NETLIST_FILES=$(SYNTH_NETLIST) DONT_USE_CELLS="$(DONT_USE_CELLS)" $(ORFS_TOOL_VARS)

export DESIGN_NAME := $(DESIGN)
export LANES NUM_CORES SYNTH_LIB_FILES SYNTH_LEF_FILES DONT_USE_CELLS
export SYNTH_OUT_DIR   := $(SYNTH_DIR)
export SYNTH_RTL_FILES  = $(RTL_FILES)
export SYNTH_RTL_INCLUDES = $(RTL_INCLUDES)
export SDC_FILE        := $(FUNC_SDC)
export SET_RC_TCL      := $(PLATFORM_DIR)/setRC.tcl
export SYNTH_EFFORT    ?= medium

.PHONY: synth floorplan place flow-ci

# CI: synthesis, floorplan and placement, the checks on the placed design and its equivalence with the RTL
flow-ci: check-flow check-floorplan equivalence

synth: $(SYNTH_NETLIST)
$(SYNTH_NETLIST): $(RTL_FILES) $(FUNC_SDC) $(SYNTH_SCRIPT)
	@test -n "$(RTL_FILES)" || (echo "design.json lists no RTL files"; exit 1)
	$(call run_synthesis,$(SYNTH_DIR),$(SYNTH_DIR)/synth.log)

floorplan: $(FLOORPLAN_ODB)
$(FLOORPLAN_ODB): $(SYNTH_NETLIST) $(FLOW_HOOKS) $(FUNC_SDC)
	rm -rf $(ORFS_RESULTS) $(ORFS_REPORTS) $(ORFS_LOGS)
	$(ORFS) do-yosys do-1_synth do-floorplan

place: $(PLACED_DEF)
$(PLACED_ODB): $(FLOORPLAN_ODB)
	rm -f $(ORFS_REPORTS)/moonbow_clocks.txt
	$(ORFS) do-place do-3_6_place_repair_timing
	cat $(ORFS_REPORTS)/moonbow_clocks.txt $(ORFS_REPORTS)/moonbow_spares.txt

$(PLACED_DEF): $(PLACED_ODB) $(ROOT)/flow/write_placed.tcl
	PLACED_ODB=$(PLACED_ODB) PLACED_DEF=$(PLACED_DEF) PLACED_NETLIST=$(PLACED_NETLIST) \
	  PLACED_EQUIVALENCE_NETLIST=$(EQUIVALENCE_NETLIST) \
	  $(PNR_EXE) -exit -no_init -threads $(NUM_CORES) $(ROOT)/flow/write_placed.tcl \
	  > $(ORFS_LOGS)/write_placed.log 2>&1 || (tail -20 $(ORFS_LOGS)/write_placed.log; exit 1)
	cp $(ORFS_RESULTS)/$(DESIGN).scan_chains.txt $(FLOW_BUILD)/$(DESIGN).scan_chains.txt

# Checks on the placed design: constraints, legality and supplies, then the floorplan and scan targets
CHECK_DIR := $(FLOW_BUILD)/checks
CHECK_ENV = MOONBOW_ROOT=$(ROOT) MOONBOW_OUTLINE=$(OUTLINE) CHECK_LIB_FILES="$(SYNTH_LIB_FILES)" PLACED_ODB=$(PLACED_ODB) CHECK_DIR=$(CHECK_DIR)
CHECK_RUN = $(PNR_EXE) -exit -no_init -threads $(NUM_CORES)

.PHONY: check-flow check-floorplan check-cases
check-flow: $(PLACED_DEF)
	mkdir -p $(CHECK_DIR)
	@$(CHECK_ENV) CHECK_SDC=$(FUNC_SDC) $(CHECK_RUN) $(ROOT)/flow/check_flow.tcl > $(CHECK_DIR)/flow.log 2>&1; \
	  status=$$?; grep -E "^(PASS|FAIL)|CHECK|rror" $(CHECK_DIR)/flow.log; exit $$status
	@$(CHECK_ENV) CHECK_SDC=$(FUNC_SDC) SIGNOFF_MODE=func CHECK_NAMES_ONLY=1 $(CHECK_RUN) $(ROOT)/flow/check_flow.tcl \
	  > $(CHECK_DIR)/flow_func_signoff.log 2>&1; status=$$?; grep -E "^(PASS|FAIL)|rror" $(CHECK_DIR)/flow_func_signoff.log; exit $$status
	@$(CHECK_ENV) CHECK_SDC=$(SHIFT_SDC) SIGNOFF_MODE=shift CHECK_NAMES_ONLY=1 $(CHECK_RUN) $(ROOT)/flow/check_flow.tcl \
	  > $(CHECK_DIR)/flow_shift.log 2>&1; status=$$?; grep -E "^(PASS|FAIL)|rror" $(CHECK_DIR)/flow_shift.log; exit $$status

check-floorplan: $(PLACED_DEF)
	mkdir -p $(CHECK_DIR)
	@$(CHECK_ENV) CHECK_STAGE=floorplan CHECK_ODB=$(FLOORPLAN_ODB) $(CHECK_RUN) $(ROOT)/flow/check_floorplan.tcl \
	  > $(CHECK_DIR)/floorplan.log 2>&1; status=$$?; grep -E "^(PASS|FAIL)|CHECK|rror" $(CHECK_DIR)/floorplan.log; exit $$status
	@$(CHECK_ENV) CHECK_STAGE=placed CHECK_ODB=$(PLACED_ODB) $(CHECK_RUN) $(ROOT)/flow/check_floorplan.tcl \
	  > $(CHECK_DIR)/placed.log 2>&1; status=$$?; grep -E "^(PASS|FAIL)|CHECK|rror" $(CHECK_DIR)/placed.log; exit $$status

# Each case in tests/cases damages the design in one way; its first line names the check and stage that must fail.
CASES := $(sort $(wildcard $(ROOT)/tests/cases/*.tcl))
check-cases: $(PLACED_DEF)
	mkdir -p $(CHECK_DIR)/cases
	@for case in $(CASES); do \
	  name=$$(basename $$case .tcl); \
	  set -- $$(head -1 $$case | sed 's/^# *//'); \
	  if [ "$$1" = check_flow ]; then \
	    $(CHECK_ENV) CHECK_SDC=$(FUNC_SDC) CHECK_CASE=$$case $(CHECK_RUN) $(ROOT)/flow/check_flow.tcl \
	      > $(CHECK_DIR)/cases/$$name.log 2>&1; status=$$?; \
	  else \
	    odb=$(PLACED_ODB); [ "$$2" = floorplan ] && odb=$(FLOORPLAN_ODB); \
	    $(CHECK_ENV) CHECK_STAGE=$$2 CHECK_ODB=$$odb CHECK_CASE=$$case $(CHECK_RUN) $(ROOT)/flow/check_floorplan.tcl \
	      > $(CHECK_DIR)/cases/$$name.log 2>&1; status=$$?; \
	  fi; \
	  if [ $$status -eq 0 ]; then echo "$$name: passed, but must fail"; exit 1; fi; \
	  grep -q "^FAIL" $(CHECK_DIR)/cases/$$name.log || { echo "$$name: stopped before any verdict"; tail -3 $(CHECK_DIR)/cases/$$name.log; exit 1; }; \
	  echo "$$name: fails as it must"; grep "^FAIL" $(CHECK_DIR)/cases/$$name.log | sed 's/^/    /'; \
	done

# Equivalence of the placed netlist with the RTL, in functional mode (scan_en held at 0, scan outputs left out)
EQUIVALENCE_DIR := $(shell realpath -m $(FLOW_BUILD))/equivalence

.PHONY: equivalence
equivalence: $(PLACED_DEF)
	rm -rf $(EQUIVALENCE_DIR)
	mkdir -p $(EQUIVALENCE_DIR)/in
	$(call write_reference,$(EQUIVALENCE_DIR))
	cp -r $(SYNTH_DIR)/stages $(EQUIVALENCE_DIR)/in/stages
	cp $(EQUIVALENCE_NETLIST) $(EQUIVALENCE_DIR)/in/placed.v
	$(call run_equivalence,$(EQUIVALENCE_DIR))

# Picture of the placed design
PICTURE := $(FLOW_BUILD)/$(DESIGN).placed.png
PICTURE_LEFS := $(SYNTH_LEF_FILES) $(foreach name,$(SRAM_NAMES),$(PLATFORM_DIR)/lef/$(name).lef)

.PHONY: layout-picture
layout-picture: $(PICTURE)
$(PICTURE): $(PLACED_DEF) $(ROOT)/flow/layout_picture.tcl
	QT_QPA_PLATFORM=offscreen PICTURE_LEFS="$(PICTURE_LEFS)" PICTURE_DEF=$(PLACED_DEF) PICTURE_FILE=$(PICTURE) \
	  $(VIEW_EXE) -no_init -exit $(ROOT)/flow/layout_picture.tcl > $(FLOW_BUILD)/layout_picture.log 2>&1
	@test -s $(PICTURE) || (tail -5 $(FLOW_BUILD)/layout_picture.log; exit 1)

# ============================================================================
# Layout: clock trees, routing, final views, ECO and the whole sign-off
# ============================================================================

# From the clock tree on, the LVT hold-delay cells (HB*xp67) are free for hold repair; every other xp cell stays
# barred, as in DONT_USE_CELLS.
XP_PREFIXES := A2O1A1 AOI HA INV MAJI NAND NOR O2A1O1 OAI XNOR XOR
LAYOUT_DONT_USE_CELLS := *x1p*_ASAP7* $(foreach prefix,$(XP_PREFIXES),$(prefix)*xp*_ASAP7*) HB*_ASAP7_75t_SL \
  SDF* DFFHQx4_ASAP7_75t_* DFFLQx4_ASAP7_75t_*
ORFS_LAYOUT = $(ORFS) DONT_USE_CELLS="$(LAYOUT_DONT_USE_CELLS)"

# The functional ECO stage, and release 1.1's layout made by it
include $(ROOT)/eco/eco.mk

CTS_ODB    := $(ORFS_RESULTS)/4_cts.odb
GRT_ODB    := $(ORFS_RESULTS)/5_1_grt.odb
ROUTED_ODB := $(ORFS_RESULTS)/5_route.odb
FINAL_GDS  := $(ORFS_RESULTS)/6_final.gds
LAYOUT_HOOKS := $(addprefix $(ROOT)/flow/,config.mk outline_$(OUTLINE).mk clock_lib.tcl cts.tcl cts_finish.tcl)

.PHONY: cts grt route final eco signoff
cts: $(CTS_ODB)
$(CTS_ODB): $(PLACED_ODB) $(LAYOUT_HOOKS)
	$(ORFS_LAYOUT) do-cts
	@sed -n '/^Clock trees, after repair/,/^Hold buffers/p;/^Hold buffers/,/^$$/p' $(ORFS_LOGS)/4_1_cts.log

grt: $(GRT_ODB)
$(GRT_ODB): $(CTS_ODB) $(ROOT)/flow/global_route.tcl $(ROOT)/flow/clock_lib.tcl $(ROOT)/flow/config.mk
	$(ORFS_LAYOUT) do-5_1_grt

route: $(ROUTED_ODB)
$(ROUTED_ODB): $(GRT_ODB)
	$(ORFS_LAYOUT) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc

final: $(FINAL_GDS)
$(FINAL_GDS): $(ROUTED_ODB) $(ROOT)/flow/final_report.tcl $(ROOT)/flow/final_setup.tcl
	$(ORFS_LAYOUT) do-finish do-gds

# ECO: rounds on the final database in a variant of its own, then its final views. The clock round comes first: it
# sets the insertion delay and the SRAM clock pins again on parasitics extracted from the routed DEF as sign-off
# extracts them. Shift goes next, since its hold repair touches only the chains and the ports, one corner a session:
# with both corners loaded, the layout tool measures an input's delay from another arrival of its reference pin than
# sign-off does.
ECO_RESULTS := $(ORFS_WORK)/results/asap7/$(DESIGN)/eco
ECO_GDS     := $(ECO_RESULTS)/6_final.gds
FINAL_LAYOUT ?= $(ECO_RESULTS)/6_final
FINAL_CHAINS := $(ORFS_RESULTS)/$(DESIGN).scan_chains.txt
ORFS_ECO     = $(ORFS_LAYOUT) FLOW_VARIANT=eco
ECO_ROUND    = run RUN_SCRIPT=$(ROOT)/flow/eco.tcl

# $(call extract_def,def): parasitics of a DEF as sign-off extracts them, into a folder beside it named after it,
# for the round that follows
define extract_def
	mkdir -p $(basename $(1))_extracted
	MOONBOW_ROOT=$(ROOT) HANDOFF_DIR=$(basename $(1))_extracted HANDOFF_CORNERS=slow HANDOFF_DEF=$(1) \
	  HANDOFF_LEF_FILES="$(PICTURE_LEFS)" HANDOFF_RCX_RULES=$(PLATFORM_DIR)/rcx_patterns.rules HANDOFF_RC_TCL=$(SET_RC_TCL) \
	  $(VIEW_EXE) -exit -no_init -threads $(NUM_CORES) $(ROOT)/flow/handoff_spef.tcl > $(basename $(1))_extracted/spef.log 2>&1 \
	  || (tail -5 $(basename $(1))_extracted/spef.log; exit 1)
endef
extracted_spef = $(basename $(1))_extracted/$(DESIGN)_slow.spef

eco: $(ECO_GDS)
$(ECO_GDS): $(FINAL_GDS) $(ROOT)/flow/eco.tcl $(ROOT)/flow/clock_eco.tcl $(FUNC_SDC) $(SHIFT_SDC)
	mkdir -p $(ECO_RESULTS) $(ORFS_WORK)/logs/asap7/$(DESIGN)/eco $(ORFS_WORK)/reports/asap7/$(DESIGN)/eco
	$(call extract_def,$(ORFS_RESULTS)/6_final.def)
	$(ORFS_ECO) MOONBOW_ECO_SOURCE=../base/6_final MOONBOW_ECO_TARGET=5_4_clock \
	  MOONBOW_ECO_SPEF=$(call extracted_spef,$(ORFS_RESULTS)/6_final.def) run RUN_SCRIPT=$(ROOT)/flow/clock_eco.tcl RUN_LOG_NAME_STEM=5_4_clock
	$(call extract_def,$(ECO_RESULTS)/5_4_clock.def)
	$(ORFS_ECO) CORNERS=fast MOONBOW_ECO_MODE=shift MOONBOW_ECO_SOURCE=5_4_clock MOONBOW_ECO_SPEF=$(call extracted_spef,$(ECO_RESULTS)/5_4_clock.def) \
	  MOONBOW_ECO_TARGET=5_4_eco_shift_fast $(ECO_ROUND) RUN_LOG_NAME_STEM=5_4_eco_shift_fast
	$(call extract_def,$(ECO_RESULTS)/5_4_eco_shift_fast.def)
	$(ORFS_ECO) CORNERS=slow MOONBOW_ECO_MODE=shift MOONBOW_ECO_SOURCE=5_4_eco_shift_fast \
	  MOONBOW_ECO_SPEF=$(call extracted_spef,$(ECO_RESULTS)/5_4_eco_shift_fast.def) \
	  MOONBOW_ECO_TARGET=5_4_eco_shift_slow $(ECO_ROUND) RUN_LOG_NAME_STEM=5_4_eco_shift_slow
	$(call extract_def,$(ECO_RESULTS)/5_4_eco_shift_slow.def)
	$(ORFS_ECO) MOONBOW_ECO_MODE=func MOONBOW_ECO_SOURCE=5_4_eco_shift_slow \
	  MOONBOW_ECO_SPEF=$(call extracted_spef,$(ECO_RESULTS)/5_4_eco_shift_slow.def) MOONBOW_ECO_TARGET=5_route \
	  $(ECO_ROUND) RUN_LOG_NAME_STEM=5_4_eco_func
	cp $(ORFS_RESULTS)/6_final.sdc $(ECO_RESULTS)/5_route.sdc
	$(ORFS_ECO) do-finish do-gds

# Release 1.3's layout, rebuilt at its commit
include $(ROOT)/eco/release_1_3.mk

# SRAM clock branches of a saved stage (default the clock tree), on placement estimates
SRAM_TREE_ODB ?= $(CTS_ODB)
.PHONY: sram-tree-report
sram-tree-report:
	$(ORFS_LAYOUT) MOONBOW_REPORT_ODB=$(abspath $(SRAM_TREE_ODB)) run RUN_SCRIPT=$(ROOT)/flow/sram_tree_report.tcl \
	  RUN_LOG_NAME_STEM=sram_tree_$(notdir $(basename $(SRAM_TREE_ODB)))

# Picture of the routed design, after the ECO
ROUTED_PICTURE := $(FLOW_BUILD)/$(DESIGN).routed.png
.PHONY: routed-picture
routed-picture: $(ROUTED_PICTURE)
$(ROUTED_PICTURE): $(FINAL_LAYOUT).def $(ROOT)/flow/layout_picture.tcl
	QT_QPA_PLATFORM=offscreen PICTURE_LEFS="$(PICTURE_LEFS)" PICTURE_DEF=$(FINAL_LAYOUT).def PICTURE_WIRES=1 \
	  PICTURE_RESOLUTION=0.5 PICTURE_FILE=$(ROUTED_PICTURE) $(VIEW_EXE) -no_init -exit $(ROOT)/flow/layout_picture.tcl \
	  > $(FLOW_BUILD)/routed_picture.log 2>&1
	@test -s $(ROUTED_PICTURE) || (tail -5 $(FLOW_BUILD)/routed_picture.log; exit 1)

# Pictures of the final layout by unit and of the clock trees over the floorplan, from the ECO's DEF. The DEF is
# a plain prerequisite, so a missing one stops here without starting the flow.
PYTHON_EXE ?= /opt/eda/bin/python
PICTURES := $(addprefix $(FLOW_BUILD)/$(DESIGN).,layout.png layout_small.png clock_trees.png)
.PHONY: pictures
pictures: $(PICTURES)
$(PICTURES) &: $(FINAL_LAYOUT).def $(ROOT)/scripts/draw_layout.py
	$(PYTHON_EXE) $(ROOT)/scripts/draw_layout.py --def $(FINAL_LAYOUT).def --lef $(PICTURE_LEFS) \
	  --out $(FLOW_BUILD)/$(DESIGN) --title "$(DESIGN) release 1.6, $(OUTLINE) outline, routed" > $(FLOW_BUILD)/$(DESIGN).pictures.txt
	@cat $(FLOW_BUILD)/$(DESIGN).pictures.txt

# Parasitics of the final DEF extracted as sign-off extracts them, for the own checks. The layout tool's own
# extraction, which the flow's reports use, gives about 8% more capacitance.
EXTRACTED_DIR  := $(FLOW_BUILD)/extracted
EXTRACTED_SPEF := $(EXTRACTED_DIR)/$(DESIGN)_slow.spef
.PHONY: extracted-spef
extracted-spef: $(EXTRACTED_SPEF)
$(EXTRACTED_SPEF): $(FINAL_LAYOUT).def $(ROOT)/flow/handoff_spef.tcl
	mkdir -p $(EXTRACTED_DIR)
	MOONBOW_ROOT=$(ROOT) HANDOFF_DIR=$(EXTRACTED_DIR) HANDOFF_CORNERS=slow HANDOFF_DEF=$(FINAL_LAYOUT).def \
	  HANDOFF_LEF_FILES="$(PICTURE_LEFS)" HANDOFF_RCX_RULES=$(PLATFORM_DIR)/rcx_patterns.rules HANDOFF_RC_TCL=$(SET_RC_TCL) \
	  $(VIEW_EXE) -exit -no_init -threads $(NUM_CORES) $(ROOT)/flow/handoff_spef.tcl > $(EXTRACTED_DIR)/spef.log 2>&1 \
	  || (tail -5 $(EXTRACTED_DIR)/spef.log; exit 1)
	@test -s $(EXTRACTED_SPEF) || (echo "FAIL no SPEF in $(EXTRACTED_DIR)"; exit 1)

# How far the register trees can move earlier before the clock round stops on an SRAM pin, on the final layout
.PHONY: sram-clock-margin
sram-clock-margin: $(EXTRACTED_SPEF)
	$(ORFS_LAYOUT) MOONBOW_REPORT_ODB=$(abspath $(FINAL_LAYOUT)).odb MOONBOW_REPORT_SPEF=$(abspath $(EXTRACTED_SPEF)) \
	  run RUN_SCRIPT=$(ROOT)/flow/sram_clock_margin.tcl RUN_LOG_NAME_STEM=sram_clock_margin
	@grep -A24 '^SRAM clock margins' $(ORFS_LOGS)/sram_clock_margin.log

# Routed wire length of the estimate read, the estimate broadcast, the fabric port and its SRAMs' pins in the final layout
NET_LENGTHS := $(FLOW_BUILD)/$(DESIGN).net_lengths.txt
.PHONY: net-lengths
net-lengths: $(FINAL_LAYOUT).def $(ROOT)/flow/net_lengths.tcl
	mkdir -p $(FLOW_BUILD)
	LENGTH_LEF_FILES="$(PICTURE_LEFS)" LENGTH_DEF=$(FINAL_LAYOUT).def LENGTH_DIR=$(FLOW_BUILD) $(VIEW_EXE) -exit -no_init $(ROOT)/flow/net_lengths.tcl \
	  > $(NET_LENGTHS).log 2>&1 || (tail -5 $(NET_LENGTHS).log; exit 1)
	@grep -E "^[a-z].* nets +[0-9.]+ um " $(NET_LENGTHS).log | tee $(NET_LENGTHS)
	@test $$(wc -l < $(NET_LENGTHS)) -eq 4 || (echo "FAIL net-lengths: four groups expected"; exit 1)

# Footprint: die area, rows and signal pins of release 1.3's layout, which the floorplan reads. footprint writes it
# again from that layout (make release-1.3 builds it), and footprint-check shows that it still equals the committed one.
FOOTPRINT := $(ROOT)/flow/footprint.def
FOOTPRINT_NAME := release 1.3's final layout (run r20)

# The corner's footprint is written from the top module's ports by a script of its own (make corner-footprint), and
# corner-footprint-check shows that the committed one is what the script writes.
CORNER_FOOTPRINT := $(ROOT)/flow/footprint_corner.def
OUTLINE_FOOTPRINT := $(if $(filter strip,$(OUTLINE)),$(FOOTPRINT),$(ROOT)/flow/footprint_$(OUTLINE).def)

.PHONY: footprint footprint-check corner-footprint corner-footprint-check
corner-footprint:
	python3 $(ROOT)/scripts/corner_footprint.py --rtl $(ROOT)/rtl/moonbow_slr.sv --out $(CORNER_FOOTPRINT)

corner-footprint-check:
	@mkdir -p $(BUILD)
	@python3 $(ROOT)/scripts/corner_footprint.py --rtl $(ROOT)/rtl/moonbow_slr.sv --out $(BUILD)/corner_footprint_check.def
	@cmp $(CORNER_FOOTPRINT) $(BUILD)/corner_footprint_check.def \
	  && echo "PASS corner footprint: flow/footprint_corner.def equals what scripts/corner_footprint.py writes" \
	  || { echo "FAIL corner footprint: flow/footprint_corner.def differs from what scripts/corner_footprint.py writes"; exit 1; }

footprint: release-1.3
	python3 $(ROOT)/scripts/footprint_def.py --def $(RELEASE_1_3_FINAL).def --out $(FOOTPRINT) --from-name "$(FOOTPRINT_NAME)"

footprint-check: release-1.3
	@python3 $(ROOT)/scripts/footprint_def.py --def $(RELEASE_1_3_FINAL).def --out $(BUILD)/footprint_check.def \
	  --from-name "$(FOOTPRINT_NAME)"
	@cmp $(FOOTPRINT) $(BUILD)/footprint_check.def && echo "PASS footprint: flow/footprint.def equals the one written from release 1.3's layout" \
	  || { echo "FAIL footprint: flow/footprint.def differs from the one written from release 1.3's layout"; exit 1; }

# Equivalence of the final netlist with the RTL, in functional mode as for the placed design
FINAL_EQUIVALENCE_DIR := $(shell realpath -m $(OUTLINE_BUILD))/final_equivalence
.PHONY: final-equivalence
final-equivalence:
	rm -rf $(FINAL_EQUIVALENCE_DIR)
	mkdir -p $(FINAL_EQUIVALENCE_DIR)/in
	$(call write_reference,$(FINAL_EQUIVALENCE_DIR))
	cp -r $(SYNTH_DIR)/stages $(FINAL_EQUIVALENCE_DIR)/in/stages
	ECO_ODB=$(FINAL_LAYOUT).odb ECO_NETLIST=$(FINAL_EQUIVALENCE_DIR)/in/placed.v \
	  $(PNR_EXE) -exit -no_init -threads $(NUM_CORES) $(ROOT)/eco/functional_netlist.tcl \
	  > $(FINAL_EQUIVALENCE_DIR)/netlist.log 2>&1 || (tail -20 $(FINAL_EQUIVALENCE_DIR)/netlist.log; exit 1)
	$(call run_equivalence,$(FINAL_EQUIVALENCE_DIR))

# Idle power of release 1.3's layout, rebuilt at its commit, and of this tree's final layout, with sign-off's power
# check on the bench's idle run, each with its own RTL and synthesized netlist. Each runs at the clocks of its design
# description, whose clk_core period the functional SDC is handed: release 1.3 at the requirements' 1.0 ns, this tree
# at the grade's. Then the workload power of release 1.3 (run r20) and of this tree's sign-off at both clocks.
IDLE_CONFIG := signoff/moonbow_slr_idle.toml
RELEASE_1_3_TREE        := $(RELEASE_1_3_DIR)/build/release_1_3
RELEASE_1_3_SYNTH       := $(RELEASE_1_3_TREE)/build/flow/synth/$(DESIGN).v
RELEASE_1_3_DESIGN_JSON := $(BUILD)/release_1_3.design.json
rooted = $(patsubst $(ROOT)/%,%,$(1))
# Shell: clk_core's period in a design description, in ps
core_period_ps = $$(python3 -c 'import json; print(round(1000 * next(clock["period_ns"] \
  for clock in json.load(open("$(1)"))["clocks"] if clock["port"] == "clk_core")))')

.PHONY: idle-power
idle-power: release-1.3 $(FINAL_LAYOUT).def
	python3 $(ROOT)/eco/design_json.py $(RELEASE_1_3_TREE) $(RELEASE_1_3_DESIGN_JSON)
	signoff run $(IDLE_CONFIG) --only power --out build/idle_power_1_3 -D layout=$(call rooted,$(RELEASE_1_3_FINAL)) \
	  -D design=$(call rooted,$(RELEASE_1_3_DESIGN_JSON)) -D synth=$(call rooted,$(RELEASE_1_3_SYNTH)) \
	  -D core_period=$(call core_period_ps,$(RELEASE_1_3_DESIGN_JSON)) \
	  > $(BUILD)/idle_power_1_3.log 2>&1; status=$$?; tail -1 $(BUILD)/idle_power_1_3.log; test $$status -eq 0
	signoff run $(IDLE_CONFIG) --only power --out build/idle_power -D layout=$(call rooted,$(FINAL_LAYOUT)) \
	  -D core_period=$(call core_period_ps,design.json) \
	  > $(BUILD)/idle_power.log 2>&1; status=$$?; tail -1 $(BUILD)/idle_power.log; test $$status -eq 0
	python3 $(ROOT)/scripts/idle_power.py --stated-sram 45.0 \
	  --layout "release 1.3" build/idle_power_1_3/report.json $(call rooted,$(RELEASE_1_3_DESIGN_JSON)) \
	  --layout "this tree" build/idle_power/report.json design.json \
	  --workload-recorded "release 1.3" 99.18 1.0 "run r20 (runs/r20-release.rst)" \
	  --workload-report "this tree, grade" build/signoff/$(DESIGN)/report.json \
	  --workload-report "this tree, 1.0 ns" build/signoff_1g/report.json \
	  > $(BUILD)/idle_power.txt; status=$$?; cat $(BUILD)/idle_power.txt; exit $$status

# Idle power of the strip's and the corner's final layouts, both at the grade's clocks with sign-off's power check
# on the bench's idle run, then the workload power of the corner from its sign-off report and the strip's recorded
CORNER_LAYOUT := build/corner/flow/results/asap7/$(DESIGN)/eco/6_final
.PHONY: idle-power-corner
idle-power-corner:
	@test -s $(CORNER_LAYOUT).def -a -s $(ECO_RESULTS)/6_final.def || { echo "FAIL idle-power-corner: build both layouts first"; exit 1; }
	signoff run $(IDLE_CONFIG) --only power --out build/idle_power_strip -D core_period=$(call core_period_ps,design.json) \
	  > $(BUILD)/idle_power_strip.log 2>&1 & strip=$$!; \
	  signoff run $(IDLE_CONFIG) --only power --out build/idle_power_corner -D layout=$(CORNER_LAYOUT) \
	  -D synth=build/corner/flow/synth/$(DESIGN).v -D core_period=$(call core_period_ps,design.json) \
	  > $(BUILD)/idle_power_corner.log 2>&1; status=$$?; wait $$strip || status=1; \
	  tail -1 $(BUILD)/idle_power_strip.log; tail -1 $(BUILD)/idle_power_corner.log; test $$status -eq 0
	python3 $(ROOT)/scripts/idle_power.py --stated-sram 45.0 \
	  --layout "strip" build/idle_power_strip/report.json design.json \
	  --layout "corner" build/idle_power_corner/report.json design.json \
	  --workload-recorded "strip, grade" 69.00 0.832 "run r24 (runs/r24-release.rst)" \
	  --workload-report "corner, grade" build/signoff_corner/report.json \
	  > $(BUILD)/idle_power_corner.txt; status=$$?; cat $(BUILD)/idle_power_corner.txt; exit $$status
	$(MAKE) --no-print-directory power-held

# Logic power of both outlines, the total less all SRAM power, held to the figures that release 1.6 states (run r35)
# until its targets are met: idle from make idle-power-corner, the workload from both outlines' sign-off at the grade
power_held = python3 $(ROOT)/scripts/power_hold.py --held "strip idle" $(1)/idle_power_strip/report.json 1.768 \
  --held "corner idle" $(1)/idle_power_corner/report.json 1.664 \
  --held "strip workload" $(1)/signoff/$(DESIGN)/report.json 17.66 \
  --held "corner workload" $(1)/signoff_corner/report.json 17.18
.PHONY: power-held power-held-cases
power-held:
	$(call power_held,build)

# Each case folder holds sign-off reports as the build holds them, and the text that the check must fail with
power-held-cases:
	@cases="$(wildcard $(ROOT)/tests/cases/power_hold/*/)"; test -n "$$cases" || { echo "FAIL power-held-cases: no case"; exit 1; }; \
	for case in $$cases; do \
	  name=$$(basename $$case); expect=$$(cat $$case/expect); \
	  output=$$($(call power_held,$${case%/})); status=$$?; \
	  if [ $$status -eq 0 ]; then echo "$$name: the power check passed, but must fail"; exit 1; fi; \
	  echo "$$output" | grep -qF -- "$$expect" || { echo "$$output" | tail -3; echo "$$name: failed, but not with '$$expect'"; exit 1; }; \
	  echo "$$name: fails as it must: $$(echo "$$output" | grep '^FAIL')"; \
	done

# Power of the clock networks by class and unit: the strip's and the corner's final layouts, each with sign-off's
# idle run (make idle-power-corner) and its workload run (the grade's sign-off), then the script's bad cases. Other
# layouts and runs can be given, as run r31 gave release 1.5's.
CLOCK_POWER_DIR ?= $(BUILD)/clock_power
CLOCK_POWER_STRIP_ODB ?= $(ECO_RESULTS)/6_final.odb
CLOCK_POWER_CORNER_ODB ?= $(CORNER_LAYOUT).odb
CLOCK_POWER_STRIP_IDLE ?= build/idle_power_strip
CLOCK_POWER_STRIP_WORKLOAD ?= build/signoff/$(DESIGN)
CLOCK_POWER_CORNER_IDLE ?= build/idle_power_corner
CLOCK_POWER_CORNER_WORKLOAD ?= build/signoff_corner
.PHONY: clock-power
clock-power:
	@mkdir -p $(CLOCK_POWER_DIR)
	@for layout in strip:$(CLOCK_POWER_STRIP_ODB) corner:$(CLOCK_POWER_CORNER_ODB); do \
	  name=$${layout%%:*}; \
	  CLOCK_NETWORK_ODB=$${layout#*:} CLOCK_NETWORK_OUT=$(CLOCK_POWER_DIR)/$${name}_network.tsv \
	    $(PNR_EXE) -exit -no_init -threads 4 $(ROOT)/flow/clock_network.tcl > $(CLOCK_POWER_DIR)/$${name}_network.log 2>&1; \
	  status=$$?; tail -1 $(CLOCK_POWER_DIR)/$${name}_network.log; \
	  grep -q '^CLOCK NETWORK WRITTEN' $(CLOCK_POWER_DIR)/$${name}_network.log && test $$status -eq 0 || exit 1; \
	done
	python3 $(ROOT)/scripts/clock_power.py --out $(CLOCK_POWER_DIR) \
	  --run "strip idle" $(CLOCK_POWER_DIR)/strip_network.tsv $(CLOCK_POWER_STRIP_IDLE) \
	  --run "strip workload" $(CLOCK_POWER_DIR)/strip_network.tsv $(CLOCK_POWER_STRIP_WORKLOAD) \
	  --run "corner idle" $(CLOCK_POWER_DIR)/corner_network.tsv $(CLOCK_POWER_CORNER_IDLE) \
	  --run "corner workload" $(CLOCK_POWER_DIR)/corner_network.tsv $(CLOCK_POWER_CORNER_WORKLOAD) \
	  --shares "strip workload" --shares "corner workload" \
	  > $(CLOCK_POWER_DIR)/clock_power.txt; status=$$?; tail -1 $(CLOCK_POWER_DIR)/clock_power.txt; exit $$status
	PNR_EXE=$(PNR_EXE) bash $(ROOT)/tests/cases/clock_power/run_bad_cases.sh $(CLOCK_POWER_STRIP_IDLE) \
	  $(CLOCK_POWER_DIR)/strip_network.tsv $(CLOCK_POWER_STRIP_ODB) $(CLOCK_POWER_DIR)/bad_cases

# Open share of each clock gate on the workload, which the tree step weighs the stages behind the gates by, written
# into flow/gate_open_shares.tsv from make clock-power's workload runs; GATE_SHARES_SOURCE names the layouts' run
GATE_SHARES_SOURCE ?= workload runs of the strip and corner layouts
.PHONY: gate-open-shares
gate-open-shares:
	python3 $(ROOT)/scripts/gate_open_shares.py --clock-power $(CLOCK_POWER_DIR)/clock_power.json \
	  --run "strip workload" $(CLOCK_POWER_STRIP_WORKLOAD)/activity/activity.tcl \
	  --run "corner workload" $(CLOCK_POWER_CORNER_WORKLOAD)/activity/activity.tcl \
	  --source "$(GATE_SHARES_SOURCE)" --out $(ROOT)/flow/gate_open_shares.tsv

# Idle logic power at TT of a saved stage, for comparing two layouts of one stage: the clock tree or global route
# (default) on estimated wires, or a final layout with POWER_ESTIMATE_SPEF, e.g.
# make power-estimate POWER_ESTIMATE_ODB=build/flow/results/asap7/moonbow_slr/base/4_cts.odb
POWER_ESTIMATE_ODB       ?= $(GRT_ODB)
POWER_ESTIMATE_SPEF      ?=
POWER_ESTIMATE_PERIOD_NS ?= $(PERIOD_NS)
POWER_ESTIMATE_OUT       ?= $(FLOW_BUILD)/power_estimate/$(notdir $(basename $(POWER_ESTIMATE_ODB))).tsv
POWER_ESTIMATE_LOG        = $(basename $(POWER_ESTIMATE_OUT)).log
.PHONY: power-estimate
power-estimate:
	@test -s $(POWER_ESTIMATE_ODB) || { echo "FAIL power-estimate: no database $(POWER_ESTIMATE_ODB)"; exit 1; }
	@mkdir -p $(dir $(POWER_ESTIMATE_OUT))
	@POWER_ESTIMATE_ODB=$(abspath $(POWER_ESTIMATE_ODB)) POWER_ESTIMATE_SPEF=$(if $(POWER_ESTIMATE_SPEF),$(abspath $(POWER_ESTIMATE_SPEF))) \
	  POWER_ESTIMATE_PERIOD_NS=$(POWER_ESTIMATE_PERIOD_NS) POWER_ESTIMATE_OUT=$(abspath $(POWER_ESTIMATE_OUT)) MOONBOW_ROOT=$(ROOT) \
	  PLATFORM_DIR=$(PLATFORM_DIR) $(PNR_EXE) -exit -no_init -threads $(NUM_CORES) $(ROOT)/flow/power_estimate.tcl > $(POWER_ESTIMATE_LOG) 2>&1; \
	  status=$$?; grep -E "^(FAIL|Parasitics|Activity|Note)" $(POWER_ESTIMATE_LOG); sed -n '/^Idle power/,$$p' $(POWER_ESTIMATE_LOG); exit $$status

# SLVT share and hold buffers at each saved stage of the outline's layout, e.g. make OUTLINE=corner stage-counts
STAGE_ODBS ?= $(addprefix $(ORFS_RESULTS)/,3_place.odb 4_cts.odb 5_1_grt.odb 5_route.odb) \
  $(addprefix $(ECO_RESULTS)/,5_4_clock.odb 6_final.odb)
.PHONY: stage-counts
stage-counts:
	@for odb in $(STAGE_ODBS); do \
	  out=$$(STAGE_ODB=$$odb $(PNR_EXE) -exit -no_init -threads 2 $(ROOT)/flow/stage_counts.tcl 2>&1); \
	  echo "$$out" | grep -E "^(STAGE|FAIL)"; \
	  echo "$$out" | grep -q "^STAGE" || { echo "FAIL stage-counts: no figures from $$odb"; exit 1; }; done

# Upper clock gates: the top-level bench with tb/upper_gate_check.sv bound into every ICG cell, which fails a run in
# which a leaf gate is enabled on an edge at which its upper gate is closed, or which finds no upper gate. The bad
# case puts the request slot's gate under an upper gate with a registered busy term and must fail its runs.
UPPER_GATE_DIR      ?= $(BUILD)/upper_gate_check
UPPER_GATE_CASE_DIR ?= $(BUILD)/upper_gate_check_case
UPPER_GATE_RUNS     := +test=workload, +test=context, +test=reset_core, +test=reset_fab, +test=idle

.PHONY: upper-gate-check upper-gate-check-case
upper-gate-check:
	@python3 $(ROOT)/scripts/upper_gate_check.py --tree $(ROOT) --out $(UPPER_GATE_DIR) --threads 4 \
	  --runs "$(UPPER_GATE_RUNS)"

upper-gate-check-case:
	@python3 $(ROOT)/scripts/upper_gate_check.py --tree $(ROOT) --out $(UPPER_GATE_CASE_DIR) --threads 4 \
	  --case $(ROOT)/tests/cases/upper_gate/slot_gate_under_upper.patch

# The whole sign-off from a clean flow folder: the layout from scratch, release 1.3's layout rebuilt at its commit
# for the [frozen] and footprint checks, sign-off at the grade's clocks and at the requirements' clocks, the own
# checks with their bad cases, the footprint and the equivalence of the final netlist with the RTL
OWN_LAYOUT = DEF=$(FINAL_LAYOUT).def SPEF=$(EXTRACTED_SPEF)
SIGNOFF_ARGS ?=
# Release 1.3's rebuild runs beside the flow, and the two configurations' runs beside each other.
signoff:
	rm -rf $(FLOW_BUILD)
	@mkdir -p $(BUILD)
	$(MAKE) --no-print-directory release-1.3 > $(BUILD)/release_1_3.make.log 2>&1 & rebuild=$$!; \
	  $(MAKE) --no-print-directory eco; status=$$?; \
	  wait $$rebuild || { tail -20 $(BUILD)/release_1_3.make.log; status=1; }; exit $$status
	$(MAKE) --no-print-directory extracted-spef design-1g
	signoff run $(SIGNOFF_1G_CONFIG) --out build/signoff_1g $(SIGNOFF_ARGS) > $(BUILD)/signoff_1g.log 2>&1 & second=$$!; \
	  signoff run $(SIGNOFF_CONFIG) $(SIGNOFF_ARGS); status=$$?; \
	  wait $$second || status=1; grep -v "^  *pass" $(BUILD)/signoff_1g.log; \
	  $(MAKE) --no-print-directory own-checks $(OWN_LAYOUT) NETLIST=$(FINAL_LAYOUT).v CHAINS=$(FINAL_CHAINS) || status=1; \
	  $(MAKE) --no-print-directory own-check-cases-routed $(OWN_LAYOUT) || status=1; \
	  $(MAKE) --no-print-directory footprint-check || status=1; \
	  $(MAKE) --no-print-directory final-equivalence || status=1; exit $$status

# The corner outline from a clean flow folder: its layout from scratch, sign-off at the grade's clocks and at the
# requirements' clocks side by side, the own checks, its footprint check and the equivalence of the final netlist
SIGNOFF_CORNER_CONFIG    := signoff/$(DESIGN)_corner.toml
SIGNOFF_CORNER_1G_CONFIG := signoff/$(DESIGN)_corner_1g.toml
.PHONY: signoff-corner own-checks-final
signoff-corner:
	rm -rf $(BUILD)/corner/flow
	@mkdir -p $(BUILD)
	$(MAKE) --no-print-directory OUTLINE=corner eco
	$(MAKE) --no-print-directory OUTLINE=corner extracted-spef design-1g
	signoff run $(SIGNOFF_CORNER_1G_CONFIG) --out build/signoff_corner_1g $(SIGNOFF_ARGS) > $(BUILD)/signoff_corner_1g.log 2>&1 & \
	  second=$$!; signoff run $(SIGNOFF_CORNER_CONFIG) --out build/signoff_corner $(SIGNOFF_ARGS); status=$$?; \
	  wait $$second || status=1; grep -v "^  *pass" $(BUILD)/signoff_corner_1g.log; \
	  $(MAKE) --no-print-directory OUTLINE=corner own-checks-final || status=1; \
	  $(MAKE) --no-print-directory corner-footprint-check || status=1; \
	  $(MAKE) --no-print-directory OUTLINE=corner final-equivalence || status=1; exit $$status

# The own checks on the final layout of the outline
own-checks-final:
	$(MAKE) --no-print-directory own-checks $(OWN_LAYOUT) NETLIST=$(FINAL_LAYOUT).v CHAINS=$(FINAL_CHAINS)

# ============================================================================
# End of the flow section
# ============================================================================

# Own checks of what sign-off does not measure (scan shift, four-state reset, hold-buffer budget, clock trees,
# shift hold per chain), with the bad cases that each must reject
include $(ROOT)/scripts/checks.mk

# Clock gates' enables stuck at 1, which the activity runs must catch
include $(ROOT)/scripts/mutants.mk

# Hand-off views from the final database: GDS, LEF, Liberty per corner, netlist, SPEF, SDC, pin order, hold report
include $(ROOT)/scripts/handoff.mk
