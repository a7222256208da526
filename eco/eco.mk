# Release 1.1: the functional ECO on release 1.0's routed layout
#
# Release 1.0 is rebuilt from its own commit in a folder of its own, with its own flow. The RTL and bench changes of
# release 1.1 are patches in eco/, which are applied to a copy of this tree. The copy's synthesized netlist gives
# the new logic, which eco/functional_eco.tcl puts into the routed 1.0 database. The 1.0 repair rounds then run on
# the result, and its final views are written as the 1.0 flow writes them.

RELEASE_1_0 := e66db1cda4084e7f33f1e777324000b01c73c93f
ECO_RTL_PATCH   := $(ROOT)/eco/release_1_1_rtl.patch
ECO_BENCH_PATCH := $(ROOT)/eco/release_1_1_bench.patch
ECO_PATCHES     := $(wildcard $(ECO_RTL_PATCH) $(ECO_BENCH_PATCH))

# Release 1.0, from its commit
BASE_DIR     := $(BUILD)/release_1_0
BASE_RESULTS := $(BASE_DIR)/build/flow/results/asap7/$(DESIGN)
BASE_FINAL   := $(BASE_RESULTS)/eco/6_final
BASE_CHAINS  := $(BASE_RESULTS)/base/$(DESIGN).scan_chains.txt
BASE_SYNTH   := $(BASE_DIR)/build/flow/synth/$(DESIGN).v

# This tree with the patches applied; files whose content is unchanged keep their dates
TREE_1_1       := $(BUILD)/release_1_1
TREE_1_1_SYNTH := $(TREE_1_1)/build/flow/synth/$(DESIGN).v
ECO11_DESIGN_JSON := $(BUILD)/release_1_1.design.json
TREE_1_1_PLACED_DEF := $(TREE_1_1)/build/flow/$(DESIGN).placed.def
TREE_MAKE = $(MAKE) --no-print-directory -C $(TREE_1_1) NUM_CORES=$(NUM_CORES)

# Endpoints whose logic the new RTL changes, by comparing the two synthesized netlists by function
ECO11_CHANGES := $(BUILD)/release_1_1.changes.txt

# Functional ECO and repair rounds in a flow variant of the main flow folder
ECO11_RESULTS := $(ORFS_WORK)/results/asap7/$(DESIGN)/release_1_1
ECO11_LOGS    := $(ORFS_WORK)/logs/asap7/$(DESIGN)/release_1_1
ECO11_FINAL   := $(ECO11_RESULTS)/6_final
ECO11_CHAINS  := $(ECO11_RESULTS)/$(DESIGN).scan_chains.txt
ORFS_ECO11     = $(ORFS_LAYOUT) FLOW_VARIANT=release_1_1

.PHONY: release-1.0 release-1.1-tree release-1.1-synth functional-eco release-1.1 release-1.1-scratch

release-1.0: $(BASE_FINAL).odb
$(BASE_FINAL).odb:
	rm -rf $(BASE_DIR)
	mkdir -p $(BASE_DIR)
	git -C $(ROOT) archive $(RELEASE_1_0) | tar -x -C $(BASE_DIR)
	$(MAKE) --no-print-directory -C $(BASE_DIR) eco NUM_CORES=$(NUM_CORES) > $(BASE_DIR).log 2>&1 \
	  || (tail -20 $(BASE_DIR).log; exit 1)
	@test -s $@ && echo "release 1.0 rebuilt from $(RELEASE_1_0) in $(BASE_DIR)"

# $(call patched_tree,folder,patches): a copy of this tree's files with the patches applied, then synchronized into
# the folder by content, so that files whose content is unchanged keep their dates
define patched_tree
	rm -rf $(1).new
	mkdir -p $(1).new $(1)
	cd $(ROOT) && git ls-files -z --cached --others --exclude-standard | grep -zv '^build' \
	  | xargs -0 tar -c --no-recursion | tar -x -C $(1).new
	@for patch in $(2); do \
	  echo "applying $$(basename $$patch) to $(1)"; \
	  patch -s -p1 -d $(1).new < $$patch || exit 1; \
	done
	rsync -rc --delete --exclude /build $(1).new/ $(1)/
	rm -rf $(1).new
endef

release-1.1-tree:
	$(call patched_tree,$(TREE_1_1),$(ECO_PATCHES))
	python3 $(ROOT)/eco/design_json.py $(TREE_1_1) $(ECO11_DESIGN_JSON)

release-1.1-synth: release-1.1-tree
	$(MAKE) --no-print-directory -C $(TREE_1_1) synth NUM_CORES=$(NUM_CORES)

$(ECO11_CHANGES): $(BASE_FINAL).odb $(TREE_1_1_SYNTH) $(ROOT)/eco/changed_points.py
	python3 $(ROOT)/eco/changed_points.py --frozen $(BASE_SYNTH) --new $(TREE_1_1_SYNTH) --lib $(SYNTH_LIB_FILES) --out $@

# The functional change, then the repair rounds of release 1.0 in both modes, then the final views
functional-eco: release-1.0 release-1.1-synth
	$(MAKE) --no-print-directory $(ECO11_CHANGES)
	mkdir -p $(ECO11_RESULTS) $(ECO11_LOGS) $(ORFS_WORK)/reports/asap7/$(DESIGN)/release_1_1
	cp $(BASE_FINAL).odb $(ECO11_RESULTS)/5_0_release_1_0.odb
	cp $(BASE_FINAL).spef $(ECO11_RESULTS)/5_0_release_1_0.spef
	$(ORFS_ECO11) MOONBOW_ECO_SOURCE=5_0_release_1_0 MOONBOW_ECO_TARGET=5_1_functional \
	  MOONBOW_ECO_FROZEN_NETLIST=$(BASE_SYNTH) MOONBOW_ECO_NETLIST=$(TREE_1_1_SYNTH) MOONBOW_ECO_CHAINS=$(BASE_CHAINS) \
	  MOONBOW_ECO_CHANGES=$(ECO11_CHANGES) MOONBOW_ECO_EDITS_TCL=$(ECO_EDITS_TCL) \
	  run RUN_SCRIPT=$(ROOT)/eco/functional_eco.tcl RUN_LOG_NAME_STEM=5_1_functional
	cp $(ECO11_RESULTS)/5_1_functional.scan_chains.txt $(ECO11_CHAINS)

release-1.1: functional-eco
	$(ORFS_ECO11) CORNERS=fast MOONBOW_ECO_MODE=shift MOONBOW_ECO_SOURCE=5_1_functional \
	  MOONBOW_ECO_TARGET=5_4_eco_shift_fast $(ECO_ROUND) RUN_LOG_NAME_STEM=5_4_eco_shift_fast
	$(ORFS_ECO11) CORNERS=slow MOONBOW_ECO_MODE=shift MOONBOW_ECO_SOURCE=5_4_eco_shift_fast \
	  MOONBOW_ECO_TARGET=5_4_eco_shift_slow $(ECO_ROUND) RUN_LOG_NAME_STEM=5_4_eco_shift_slow
	$(ORFS_ECO11) MOONBOW_ECO_MODE=func MOONBOW_ECO_SOURCE=5_4_eco_shift_slow MOONBOW_ECO_TARGET=5_route \
	  $(ECO_ROUND) RUN_LOG_NAME_STEM=5_4_eco_func
	cp $(BASE_FINAL).sdc $(ECO11_RESULTS)/5_route.sdc
	$(ORFS_ECO11) do-finish do-gds

# Equivalence of the ECO's netlist with the new RTL, in functional mode as for the placed design, with the stages
# of the new RTL's synthesis as hints
ECO11_EQUIVALENCE_DIR := $(shell realpath -m $(BUILD))/release_1_1_equivalence
ECO11_RTL_FILES = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(ECO11_DESIGN_JSON)"))["files"]))')

.PHONY: eco-equivalence
eco-equivalence: RTL_FILES = $(ECO11_RTL_FILES)
eco-equivalence:
	rm -rf $(ECO11_EQUIVALENCE_DIR)
	mkdir -p $(ECO11_EQUIVALENCE_DIR)/in
	$(call write_reference,$(ECO11_EQUIVALENCE_DIR))
	cp -r $(TREE_1_1)/build/flow/synth/stages $(ECO11_EQUIVALENCE_DIR)/in/stages
	ECO_ODB=$(ECO11_FINAL).odb ECO_NETLIST=$(ECO11_EQUIVALENCE_DIR)/in/placed.v \
	  $(PNR_EXE) -exit -no_init -threads $(NUM_CORES) $(ROOT)/eco/functional_netlist.tcl \
	  > $(ECO11_EQUIVALENCE_DIR)/netlist.log 2>&1 || (tail -20 $(ECO11_EQUIVALENCE_DIR)/netlist.log; exit 1)
	$(call run_equivalence,$(ECO11_EQUIVALENCE_DIR))

# Idle power of both layouts with sign-off's power check on the bench's idle run. Release 1.0's RTL runs with the
# bench of release 1.1, which has that run.
TREE_1_0_BENCH := $(BUILD)/release_1_0_bench
IDLE_CONFIG    := signoff/moonbow_slr_idle.toml

.PHONY: idle-power
idle-power: release-1.0
	$(call patched_tree,$(TREE_1_0_BENCH),$(wildcard $(ECO_BENCH_PATCH)))
	python3 $(ROOT)/eco/design_json.py $(TREE_1_0_BENCH) $(TREE_1_0_BENCH).design.json
	signoff run $(IDLE_CONFIG) --only power --out build/idle_power_1_0 -D design=build/release_1_0_bench.design.json \
	  -D layout=build/release_1_0/build/flow/results/asap7/$(DESIGN)/eco/6_final \
	  -D synth=build/release_1_0/build/flow/synth/$(DESIGN).v > $(BUILD)/idle_power_1_0.log 2>&1; \
	  status=$$?; tail -1 $(BUILD)/idle_power_1_0.log; test $$status -eq 0
	signoff run $(IDLE_CONFIG) --only power --out build/idle_power_1_1 > $(BUILD)/idle_power_1_1.log 2>&1; \
	  status=$$?; tail -1 $(BUILD)/idle_power_1_1.log; test $$status -eq 0
	python3 $(ROOT)/eco/idle_power.py build/idle_power_1_0/report.json build/idle_power_1_1/report.json 45.0 \
	  | tee $(BUILD)/idle_power.txt

# The whole flow of release 1.0's scripts on the new RTL from scratch, for comparison with the ECO: its layout, and
# sign-off on it in a folder of its own (the [frozen] check fails there, since every cell moves). With the SRAM
# clock lead held to 10 ps, as for release 1.0, the tree step stops on an estimate SRAM 23 ps late, and at 25 ps on
# another 33 ps late; the comparison run allows SCRATCH_SRAM_CLOCK_TOLERANCE.
SCRATCH_FINAL := $(TREE_1_1)/build/flow/results/asap7/$(DESIGN)/eco/6_final
SCRATCH_SRAM_CLOCK_TOLERANCE ?= 60

release-1.1-scratch: release-1.1-tree
	$(TREE_MAKE) eco MOONBOW_SRAM_CLOCK_TOLERANCE=$(SCRATCH_SRAM_CLOCK_TOLERANCE) > $(BUILD)/release_1_1_scratch.log 2>&1 \
	  || (tail -20 $(BUILD)/release_1_1_scratch.log; exit 1)
	signoff run $(SIGNOFF_CONFIG) -D layout=$(patsubst $(ROOT)/%,%,$(SCRATCH_FINAL)) --out build/signoff_scratch \
	  > $(BUILD)/signoff_scratch.log 2>&1; tail -3 $(BUILD)/signoff_scratch.log
