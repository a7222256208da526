# Release 1.3: a metal-only change on release 1.2's layout
#
# The tree holds release 1.2, whose layout the flow rebuilds (make eco). The change's RTL, bench and document changes
# are patches in eco/, applied to a copy of the tree. The change itself is a stage on the base layout: the endpoints
# that the new RTL changes are confirmed, the edits are planned onto spare cells, the touched nets are routed with
# every other wire held, and the result is checked for changed cells and timed at every corner in both modes.

RELEASE_1_2 := 85fd3cfb850ea170f7f12182d1cefe458e54894f
# SHA-256 of release 1.2's final DEF, as its release run (r17) built it
RELEASE_1_2_DEF_SHA256 := f6ede13b9cbd35dd29ee1d6a0a096d662c345fde56db8654f6c0be5fad90a823

METAL_PATCHES := $(ROOT)/eco/release_1_3_rtl.patch $(ROOT)/eco/release_1_3_bench.patch
TREE_1_3 := $(BUILD)/release_1_3
TREE_1_3_SYNTH := $(TREE_1_3)/build/flow/synth/$(DESIGN).v
RELEASE_1_3_DESIGN_JSON := $(BUILD)/release_1_3.design.json
RELEASE_1_3_CONFIG := signoff/$(DESIGN)_release_1_3.toml

METAL_BASE    := $(ECO_RESULTS)/6_final
METAL_RESULTS := $(ORFS_WORK)/results/asap7/$(DESIGN)/release_1_3
METAL_WORK    := $(METAL_RESULTS)/metal
METAL_FINAL   := $(METAL_RESULTS)/6_final
METAL_PREFIX  := eco13_
ORFS_METAL     = $(ORFS_LAYOUT) FLOW_VARIANT=release_1_3

# Endpoints that the change must alter, and the directed patterns that show them: every ring address with every
# valid, write and acknowledge, and each counter at all ones in half the patterns
METAL_ENDPOINTS := $(ROOT)/eco/release_1_3_endpoints.txt
METAL_CHANGES   := $(BUILD)/release_1_3.changes.txt
METAL_DIRECTED  := --sweep ring_in_addr ring_in_valid ring_in_write ring_in_ack \
  --all-ones '^u_ring_node\.u_counters\.g_counter\[(\d+)\]\.value'
# The flow's signal layers (flow/config.mk): M1 carries only the landings of V1 vias
METAL_ROUTING_LAYERS := M2-M7
METAL_LEFS := $(SYNTH_LEF_FILES) $(foreach name,$(SRAM_NAMES),$(PLATFORM_DIR)/lef/$(name).lef)
METAL_RUN = $(PNR_EXE) -exit -no_init -threads $(NUM_CORES)
METAL_ENV = METAL_LEF_FILES="$(METAL_LEFS)" METAL_OUT=$(METAL_WORK)/edit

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

.PHONY: release-1.3-tree release-1.3-synth release-1.2-base metal-points metal-eco metal-report metal-timing metal-equivalence \
  metal-layers metal-layers-case metal-cases metal-picture release-1.3-scratch

release-1.3-tree:
	$(call patched_tree,$(TREE_1_3),$(METAL_PATCHES))
	python3 $(ROOT)/eco/design_json.py $(TREE_1_3) $(RELEASE_1_3_DESIGN_JSON)

release-1.3-synth: release-1.3-tree
	$(MAKE) --no-print-directory -C $(TREE_1_3) synth NUM_CORES=$(NUM_CORES)

# Release 1.2's layout from the tree, which must equal the released one byte for byte
release-1.2-base: $(ECO_GDS)
	@sum=$$(sha256sum $(METAL_BASE).def | cut -d' ' -f1); \
	  if [ "$$sum" = "$(RELEASE_1_2_DEF_SHA256)" ]; then \
	    echo "PASS base: $(METAL_BASE).def equals release 1.2's final DEF (SHA-256 $$sum)"; \
	  else echo "FAIL base: $(METAL_BASE).def has SHA-256 $$sum, release 1.2's has $(RELEASE_1_2_DEF_SHA256)"; exit 1; fi

# The endpoints whose logic the new RTL changes, from the two synthesized netlists on directed patterns; the stage
# stops unless they are exactly the expected ones
metal-points: release-1.3-synth $(SYNTH_NETLIST)
	python3 $(ROOT)/eco/changed_points.py --frozen $(SYNTH_NETLIST) --new $(TREE_1_3_SYNTH) --lib $(SYNTH_LIB_FILES) \
	  $(METAL_DIRECTED) --expect $(METAL_ENDPOINTS) --out $(METAL_CHANGES)

# The change on the base layout
metal-eco: release-1.2-base metal-points
	rm -rf $(METAL_RESULTS)
	mkdir -p $(METAL_WORK) $(ORFS_WORK)/logs/asap7/$(DESIGN)/release_1_3 $(ORFS_WORK)/reports/asap7/$(DESIGN)/release_1_3
	cd $(ROOT)/eco && python3 metal_edits.py --base $(METAL_BASE).v --def $(METAL_BASE).def --new $(TREE_1_3_SYNTH) \
	  --changes $(METAL_CHANGES) --lib $(SYNTH_LIB_FILES) --prefix $(METAL_PREFIX) $(METAL_DIRECTED) \
	  --edits $(METAL_WORK)/edits.tsv --tcl $(METAL_WORK)/edits.tcl > $(METAL_WORK)/edits.log; \
	  status=$$?; cat $(METAL_WORK)/edits.log; exit $$status
	$(METAL_ENV) METAL_BASE_DEF=$(METAL_BASE).def METAL_EDITS_TCL=$(METAL_WORK)/edits.tcl \
	  $(METAL_RUN) $(ROOT)/eco/metal_edit.tcl > $(METAL_WORK)/edit.log 2>&1 || (tail -5 $(METAL_WORK)/edit.log; exit 1)
	@grep -E "^(PASS|FAIL)" $(METAL_WORK)/edit.log
	$(METAL_ENV) METAL_ROUTING_LAYERS=$(METAL_ROUTING_LAYERS) \
	  $(METAL_RUN) $(ROOT)/eco/metal_route.tcl > $(METAL_WORK)/route.log 2>&1 || (tail -5 $(METAL_WORK)/route.log; exit 1)
	@grep -E "^held|DRT-0199|Total wire length =" $(METAL_WORK)/route.log | tail -3
	@test ! -s $(METAL_WORK)/edit.route_drc.rpt || { echo "FAIL the router left violations: $(METAL_WORK)/edit.route_drc.rpt"; exit 1; }
	python3 $(ROOT)/eco/metal_splice.py --edited $(METAL_WORK)/edit.def --routed $(METAL_WORK)/edit.routed.def \
	  --nets $(METAL_WORK)/edit.nets --out $(METAL_RESULTS)/5_route.def
	METAL_BASE_ODB=$(METAL_BASE).odb METAL_DONT_TOUCH=$(METAL_WORK)/dont_touch.txt \
	  $(METAL_RUN) $(ROOT)/eco/metal_dont_touch.tcl > $(METAL_WORK)/dont_touch.log 2>&1 || (tail -5 $(METAL_WORK)/dont_touch.log; exit 1)
	METAL_LEF_FILES="$(METAL_LEFS)" METAL_DEF=$(METAL_RESULTS)/5_route.def METAL_ODB=$(METAL_RESULTS)/5_route.odb \
	  METAL_DONT_TOUCH=$(METAL_WORK)/dont_touch.txt \
	  $(METAL_RUN) $(ROOT)/eco/metal_database.tcl > $(METAL_WORK)/database.log 2>&1 || (tail -5 $(METAL_WORK)/database.log; exit 1)
	@grep -E "^(PASS|FAIL)" $(METAL_WORK)/database.log
	cp $(METAL_BASE).sdc $(METAL_RESULTS)/5_route.sdc
	cp $(ORFS_RESULTS)/$(DESIGN).scan_chains.txt $(METAL_RESULTS)/$(DESIGN).scan_chains.txt
	$(ORFS_METAL) do-finish do-gds
	$(MAKE) --no-print-directory metal-report
	python3 $(ROOT)/eco/changed_points.py --frozen $(METAL_BASE).v --new $(METAL_FINAL).v --lib $(SYNTH_LIB_FILES) \
	  $(METAL_DIRECTED) --expect $(METAL_ENDPOINTS) --out $(METAL_WORK)/final_changes.txt
	$(MAKE) --no-print-directory metal-equivalence
	$(MAKE) --no-print-directory metal-timing

# The final DEF against the base: every cell's master, place and orientation, the power grid on every layer (its
# special wiring from M1 to M9) and the pins unchanged, and no net changed but the routed ones
metal-report:
	python3 $(ROOT)/eco/metal_report.py --base $(METAL_BASE).def --final $(METAL_FINAL).def --nets $(METAL_WORK)/edit.nets \
	  > $(METAL_WORK)/report.txt; status=$$?; cat $(METAL_WORK)/report.txt; exit $$status

# Timing of the change on parasitics extracted as sign-off extracts them, every corner in both modes, one session each
METAL_CORNER_LIBS_SS := $(SYNTH_LIB_FILES)
METAL_CORNER_LIBS_TT := $(subst _SS_,_TT_,$(SYNTH_LIB_FILES))
METAL_CORNER_LIBS_FF := $(subst _SS_,_FF_,$(SYNTH_LIB_FILES))
metal-timing:
	$(call extract_def,$(METAL_FINAL).def)
	@status=0; for mode in func shift; do for corner in SS TT FF; do \
	  case $$corner in SS) libs="$(METAL_CORNER_LIBS_SS)";; TT) libs="$(METAL_CORNER_LIBS_TT)";; FF) libs="$(METAL_CORNER_LIBS_FF)";; esac; \
	  log=$(METAL_WORK)/timing_$${mode}_$$corner.log; \
	  MOONBOW_ROOT=$(ROOT) CHECK_LIB_FILES="$$libs" CHECK_LEF_FILES="$(METAL_LEFS)" CHECK_DEF=$(METAL_FINAL).def \
	    CHECK_SPEF=$(call extracted_spef,$(METAL_FINAL).def) CHECK_SDC=$(ROOT)/constraints/$(DESIGN)_$$mode.sdc \
	    SIGNOFF_MODE=$$mode CHECK_CORNER=$$corner METAL_PREFIX=$(METAL_PREFIX) \
	    $(METAL_RUN) $(ROOT)/eco/metal_timing.tcl > $$log 2>&1; run=$$?; \
	  grep -E "^Worst slack|^Worst (setup|hold) path|^FAIL" $$log; \
	  if [ $$run -ne 0 ] || ! grep -q "^METAL TIMING CHECK ($$mode $$corner) PASSED" $$log; then status=1; echo "FAIL timing $$mode $$corner ($$log)"; fi; \
	done; done; exit $$status

# Equivalence of the change's netlist with the patched RTL, in functional mode as for the placed design
METAL_EQUIVALENCE_DIR := $(shell realpath -m $(BUILD))/release_1_3_equivalence
METAL_RTL_FILES = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(RELEASE_1_3_DESIGN_JSON)"))["files"]))')

metal-equivalence: RTL_FILES = $(METAL_RTL_FILES)
metal-equivalence:
	rm -rf $(METAL_EQUIVALENCE_DIR)
	mkdir -p $(METAL_EQUIVALENCE_DIR)/in
	$(call write_reference,$(METAL_EQUIVALENCE_DIR))
	cp -r $(TREE_1_3)/build/flow/synth/stages $(METAL_EQUIVALENCE_DIR)/in/stages
	ECO_ODB=$(METAL_FINAL).odb ECO_NETLIST=$(METAL_EQUIVALENCE_DIR)/in/placed.v \
	  $(PNR_EXE) -exit -no_init -threads $(NUM_CORES) $(ROOT)/eco/functional_netlist.tcl \
	  > $(METAL_EQUIVALENCE_DIR)/netlist.log 2>&1 || (tail -20 $(METAL_EQUIVALENCE_DIR)/netlist.log; exit 1)
	$(call run_equivalence,$(METAL_EQUIVALENCE_DIR))

# The masks that the change remakes: the two releases' GDS compared layer by layer, with each layer's shapes merged.
# The hand-off GDS is a copy of the final GDS (make handoff).
METAL_LAYERS_REPORT ?= $(BUILD)/release_1_3.layers.txt
METAL_LAYERS_BEFORE ?= $(METAL_BASE).gds
METAL_LAYERS_AFTER  ?= $(METAL_FINAL).gds
METAL_WIRING_LAYERS := M1 M2 M3 M4 M5 M6 M7 V1 V2 V3 V4 V5 V6
metal-layers:
	$(PYTHON_EXE) $(ROOT)/scripts/gds_layers.py --before $(METAL_LAYERS_BEFORE) --after $(METAL_LAYERS_AFTER) \
	  --expect-only $(subst $(space),$(comma),$(METAL_WIRING_LAYERS)) --out $(METAL_LAYERS_REPORT)

# Picture of the change: its region of the final layout, the spares used and the routed nets' wiring by layer
METAL_PICTURE := $(FLOW_BUILD)/$(DESIGN).metal_eco.png
metal-picture:
	$(PYTHON_EXE) $(ROOT)/scripts/draw_metal_eco.py --def $(METAL_FINAL).def --lef $(PICTURE_LEFS) \
	  --edits $(METAL_WORK)/edits.tsv --nets $(METAL_WORK)/edit.nets --out $(METAL_PICTURE) \
	  --title "$(DESIGN) release 1.3: the metal-only change on release 1.2's layout"

# The comparison must fail on a copy of the base GDS with one cell moved
METAL_LAYERS_CASE := $(BUILD)/release_1_3_layers_case
metal-layers-case:
	rm -rf $(METAL_LAYERS_CASE)
	$(PYTHON_EXE) $(ROOT)/tests/cases/gds/move_one_cell.py $(METAL_BASE).gds $(METAL_LAYERS_CASE)
	@$(PYTHON_EXE) $(ROOT)/scripts/gds_layers.py --before $(METAL_BASE).gds --after $(METAL_LAYERS_CASE)/$(notdir $(METAL_BASE)).gds \
	  --expect-only $(subst $(space),$(comma),$(METAL_WIRING_LAYERS)) --out $(METAL_LAYERS_CASE)/layers.txt \
	  > $(METAL_LAYERS_CASE)/layers.log 2>&1; status=$$?; grep -E "^(LAYERS CHANGED|FAIL|PASS)" $(METAL_LAYERS_CASE)/layers.log; \
	  if [ $$status -eq 0 ]; then echo "FAIL metal-layers-case: a moved cell passed the layer comparison"; exit 1; fi; \
	  if ! grep -q "^FAIL layers changed outside" $(METAL_LAYERS_CASE)/layers.log; then echo "FAIL metal-layers-case: no verdict on the layers"; exit 1; fi; \
	  echo "PASS metal-layers-case: the moved cell fails the layer comparison as it must"

# Each check of the stage fails on a bad input from tests/cases/metal: an expected list that lacks an endpoint, a plan
# judged against the unchanged RTL, a DEF with one cell moved, and a timing view whose uncertainty no path meets
METAL_CASES_DIR := $(BUILD)/release_1_3_metal_cases
METAL_CASE_FAILS = if [ $$status -eq 0 ]; then echo "FAIL $(1): passed, but must fail"; exit 1; fi; \
  grep -q "$(2)" $(METAL_CASES_DIR)/$(1).log || { echo "FAIL $(1): no \"$(2)\" in its log"; exit 1; }; \
  echo "$(1): fails as it must"; grep -m2 "$(2)" $(METAL_CASES_DIR)/$(1).log | sed 's/^/    /'
metal-cases:
	rm -rf $(METAL_CASES_DIR)
	mkdir -p $(METAL_CASES_DIR)
	@python3 $(ROOT)/eco/changed_points.py --frozen $(SYNTH_NETLIST) --new $(TREE_1_3_SYNTH) --lib $(SYNTH_LIB_FILES) \
	  $(METAL_DIRECTED) --expect $(ROOT)/tests/cases/metal/endpoints_missing_one.txt --out $(METAL_CASES_DIR)/changes.txt \
	  > $(METAL_CASES_DIR)/endpoints_missing_one.log 2>&1; status=$$?; \
	  $(call METAL_CASE_FAILS,endpoints_missing_one,^FAIL changed$(comma) but not expected)
	@cd $(ROOT)/eco && python3 metal_edits.py --base $(METAL_BASE).v --def $(METAL_BASE).def --new $(SYNTH_NETLIST) \
	  --changes $(METAL_CHANGES) --lib $(SYNTH_LIB_FILES) --prefix $(METAL_PREFIX) $(METAL_DIRECTED) \
	  --edits $(METAL_CASES_DIR)/edits.tsv --tcl $(METAL_CASES_DIR)/edits.tcl > $(METAL_CASES_DIR)/plan_unchanged_rtl.log 2>&1; \
	  status=$$?; $(call METAL_CASE_FAILS,plan_unchanged_rtl,differs from the new netlist)
	@test ! -e $(METAL_CASES_DIR)/edits.tcl || { echo "FAIL plan_unchanged_rtl: a failed plan wrote its edits"; exit 1; }
	@python3 $(ROOT)/tests/cases/metal/move_component.py $(METAL_FINAL).def $(METAL_CASES_DIR)/moved.def \
	  > $(METAL_CASES_DIR)/move.log && python3 $(ROOT)/eco/metal_report.py --base $(METAL_BASE).def \
	  --final $(METAL_CASES_DIR)/moved.def --nets $(METAL_WORK)/edit.nets > $(METAL_CASES_DIR)/cell_moved.log 2>&1; \
	  status=$$?; $(call METAL_CASE_FAILS,cell_moved,^FAIL 1 cells changed)
	@MOONBOW_ROOT=$(ROOT) CHECK_LIB_FILES="$(METAL_CORNER_LIBS_SS)" CHECK_LEF_FILES="$(METAL_LEFS)" CHECK_DEF=$(METAL_FINAL).def \
	  CHECK_SPEF=$(call extracted_spef,$(METAL_FINAL).def) CHECK_SDC=$(ROOT)/constraints/$(DESIGN)_func.sdc \
	  SIGNOFF_MODE=func CHECK_CORNER=SS METAL_PREFIX=$(METAL_PREFIX) CHECK_CASE=$(ROOT)/tests/cases/metal/timing_miss.tcl \
	  $(METAL_RUN) $(ROOT)/eco/metal_timing.tcl > $(METAL_CASES_DIR)/timing_miss.log 2>&1; status=$$?; \
	  $(call METAL_CASE_FAILS,timing_miss,^FAIL setup SS)

# The tree's flow from scratch on the patched copy, at the footprint: the next full-layer release's starting point,
# neither signed off nor released
release-1.3-scratch: release-1.3-tree
	$(MAKE) --no-print-directory -C $(TREE_1_3) eco NUM_CORES=$(NUM_CORES) > $(BUILD)/release_1_3_scratch.log 2>&1 \
	  || (tail -20 $(BUILD)/release_1_3_scratch.log; exit 1)
	@echo "release 1.3's RTL laid out from scratch in $(TREE_1_3)/build/flow"
