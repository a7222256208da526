# Functional ECO: this tree's RTL put into the routed layout of a released commit
#
# The base release is rebuilt from its commit in a folder of its own, with its own flow. This tree's synthesized
# netlist gives the new logic, which eco/functional_eco.tcl copies into the base's routed database. The repair rounds
# of flow/eco.tcl then run on the result, and the final views are written as the flow writes them. By default the
# base is release 1.0 and the change is release 1.1's RTL, which is how release 1.1 was made; another base is named
# by its commit, the make target that builds its layout there, and the paths of that layout and its chain file.

RELEASE_1_0 := e66db1cda4084e7f33f1e777324000b01c73c93f
RELEASE_1_1 := a9cfc22565a098bd498c3fc725f19bcf121a5bed

ECO_BASE_COMMIT ?= $(RELEASE_1_0)
ECO_BASE_TARGET ?= eco
ECO_BASE_LAYOUT ?= build/flow/results/asap7/$(DESIGN)/eco/6_final
ECO_BASE_CHAINS ?= build/flow/results/asap7/$(DESIGN)/base/$(DESIGN).scan_chains.txt
ECO_NAME        ?= release_1_1
ECO_PREFIX      ?= eco11_

# The base, from its commit
BASE_DIR     := $(BUILD)/eco_base
BASE_FINAL   := $(BASE_DIR)/$(ECO_BASE_LAYOUT)
BASE_CHAINS  := $(BASE_DIR)/$(ECO_BASE_CHAINS)
BASE_SYNTH   := $(BASE_DIR)/build/flow/synth/$(DESIGN).v

# Endpoints whose logic the new RTL changes, by comparing the two synthesized netlists by function
ECO_CHANGES := $(BUILD)/$(ECO_NAME).changes.txt

# Functional ECO and repair rounds in a flow variant of the main flow folder
FECO_RESULTS := $(ORFS_WORK)/results/asap7/$(DESIGN)/$(ECO_NAME)
FECO_LOGS    := $(ORFS_WORK)/logs/asap7/$(DESIGN)/$(ECO_NAME)
FECO_FINAL   := $(FECO_RESULTS)/6_final
FECO_CHAINS  := $(FECO_RESULTS)/$(DESIGN).scan_chains.txt
ORFS_FECO     = $(ORFS_LAYOUT) FLOW_VARIANT=$(ECO_NAME)

.PHONY: eco-base functional-eco functional-eco-final eco-equivalence

eco-base: $(BASE_FINAL).odb
$(BASE_FINAL).odb:
	rm -rf $(BASE_DIR)
	mkdir -p $(BASE_DIR)
	git -C $(ROOT) archive $(ECO_BASE_COMMIT) | tar -x -C $(BASE_DIR)
	$(MAKE) --no-print-directory -C $(BASE_DIR) $(ECO_BASE_TARGET) NUM_CORES=$(NUM_CORES) > $(BASE_DIR).log 2>&1 \
	  || (tail -20 $(BASE_DIR).log; exit 1)
	@test -s $@ && echo "base layout rebuilt from $(ECO_BASE_COMMIT) in $(BASE_DIR)"

$(ECO_CHANGES): $(BASE_FINAL).odb $(SYNTH_NETLIST) $(ROOT)/eco/changed_points.py
	python3 $(ROOT)/eco/changed_points.py --frozen $(BASE_SYNTH) --new $(SYNTH_NETLIST) --lib $(SYNTH_LIB_FILES) --out $@

# The functional change on the base's routed database
functional-eco: eco-base $(SYNTH_NETLIST)
	$(MAKE) --no-print-directory $(ECO_CHANGES)
	mkdir -p $(FECO_RESULTS) $(FECO_LOGS) $(ORFS_WORK)/reports/asap7/$(DESIGN)/$(ECO_NAME)
	cp $(BASE_FINAL).odb $(FECO_RESULTS)/5_0_base.odb
	cp $(BASE_FINAL).spef $(FECO_RESULTS)/5_0_base.spef
	$(ORFS_FECO) MOONBOW_ECO_SOURCE=5_0_base MOONBOW_ECO_TARGET=5_1_functional \
	  MOONBOW_ECO_FROZEN_NETLIST=$(BASE_SYNTH) MOONBOW_ECO_NETLIST=$(SYNTH_NETLIST) MOONBOW_ECO_CHAINS=$(BASE_CHAINS) \
	  MOONBOW_ECO_CHANGES=$(ECO_CHANGES) MOONBOW_ECO_EDITS_TCL=$(ECO_EDITS_TCL) MOONBOW_ECO_PREFIX=$(ECO_PREFIX) \
	  run RUN_SCRIPT=$(ROOT)/eco/functional_eco.tcl RUN_LOG_NAME_STEM=5_1_functional
	cp $(FECO_RESULTS)/5_1_functional.scan_chains.txt $(FECO_CHAINS)

# Then the repair rounds in both modes and the final views
functional-eco-final: functional-eco
	$(ORFS_FECO) CORNERS=fast MOONBOW_ECO_MODE=shift MOONBOW_ECO_SOURCE=5_1_functional \
	  MOONBOW_ECO_SPEF=$(FECO_RESULTS)/5_1_functional.spef \
	  MOONBOW_ECO_TARGET=5_4_eco_shift_fast $(ECO_ROUND) RUN_LOG_NAME_STEM=5_4_eco_shift_fast
	$(ORFS_FECO) CORNERS=slow MOONBOW_ECO_MODE=shift MOONBOW_ECO_SOURCE=5_4_eco_shift_fast \
	  MOONBOW_ECO_SPEF=$(FECO_RESULTS)/5_4_eco_shift_fast.spef \
	  MOONBOW_ECO_TARGET=5_4_eco_shift_slow $(ECO_ROUND) RUN_LOG_NAME_STEM=5_4_eco_shift_slow
	$(ORFS_FECO) MOONBOW_ECO_MODE=func MOONBOW_ECO_SOURCE=5_4_eco_shift_slow MOONBOW_ECO_SPEF=$(FECO_RESULTS)/5_4_eco_shift_slow.spef \
	  MOONBOW_ECO_TARGET=5_route $(ECO_ROUND) RUN_LOG_NAME_STEM=5_4_eco_func
	cp $(BASE_FINAL).sdc $(FECO_RESULTS)/5_route.sdc
	$(ORFS_FECO) do-finish do-gds

# Equivalence of the ECO's netlist with this tree's RTL, in functional mode as for the placed design, with the stages
# of its synthesis as hints
FECO_EQUIVALENCE_DIR := $(shell realpath -m $(BUILD))/$(ECO_NAME)_equivalence

eco-equivalence:
	rm -rf $(FECO_EQUIVALENCE_DIR)
	mkdir -p $(FECO_EQUIVALENCE_DIR)/in
	$(call write_reference,$(FECO_EQUIVALENCE_DIR))
	cp -r $(SYNTH_DIR)/stages $(FECO_EQUIVALENCE_DIR)/in/stages
	ECO_ODB=$(FECO_FINAL).odb ECO_NETLIST=$(FECO_EQUIVALENCE_DIR)/in/placed.v \
	  $(PNR_EXE) -exit -no_init -threads $(NUM_CORES) $(ROOT)/eco/functional_netlist.tcl \
	  > $(FECO_EQUIVALENCE_DIR)/netlist.log 2>&1 || (tail -20 $(FECO_EQUIVALENCE_DIR)/netlist.log; exit 1)
	$(call run_equivalence,$(FECO_EQUIVALENCE_DIR))

# Release 1.1's layout, made at its own commit by its own make target (release 1.0 rebuilt there from its commit, then
# the functional ECO). Its DEF is the start of sign-off's [frozen] check and the source of flow/footprint.def.
RELEASE_1_1_DIR   := $(BUILD)/release_1_1
RELEASE_1_1_FINAL := $(RELEASE_1_1_DIR)/build/flow/results/asap7/$(DESIGN)/release_1_1/6_final

.PHONY: release-1.1
release-1.1: $(RELEASE_1_1_FINAL).def
$(RELEASE_1_1_FINAL).def:
	rm -rf $(RELEASE_1_1_DIR)
	git clone -q --shared --no-checkout $(ROOT) $(RELEASE_1_1_DIR)
	git -C $(RELEASE_1_1_DIR) checkout -q $(RELEASE_1_1)
	$(MAKE) --no-print-directory -C $(RELEASE_1_1_DIR) release-1.1 NUM_CORES=$(NUM_CORES) > $(RELEASE_1_1_DIR).log 2>&1 \
	  || (tail -20 $(RELEASE_1_1_DIR).log; exit 1)
	@test -s $@ && echo "release 1.1 rebuilt from $(RELEASE_1_1) in $(RELEASE_1_1_DIR)"

# Release 1.0's RTL in a copy of this tree: its two changed modules taken from its commit, everything else this
# tree's, for the flow run that shows the flow is not fitted to one netlist
TREE_1_0_RTL := $(BUILD)/release_1_0_rtl
RELEASE_1_1_MODULES := rtl/first_path.sv rtl/ring_node.sv

.PHONY: release-1.0-rtl-tree
release-1.0-rtl-tree:
	rm -rf $(TREE_1_0_RTL).new
	mkdir -p $(TREE_1_0_RTL).new $(TREE_1_0_RTL)
	cd $(ROOT) && git ls-files -z --cached --others --exclude-standard | grep -zv '^build' \
	  | xargs -0 tar -c --no-recursion | tar -x -C $(TREE_1_0_RTL).new
	for file in $(RELEASE_1_1_MODULES); do git -C $(ROOT) show $(RELEASE_1_0):$$file > $(TREE_1_0_RTL).new/$$file; done
	rsync -rc --delete --exclude /build $(TREE_1_0_RTL).new/ $(TREE_1_0_RTL)/
	rm -rf $(TREE_1_0_RTL).new
