# Gate mutants: each patch in tests/cases/mutants sticks a clock gate's enable at 1 in a copy of the RTL of
# MUTANT_TREE, a project root (default this one), and the activity runs that it names must fail as its expect line
# says, while the unpatched copy passes them all. A copy that does not patch or build fails the target.

MUTANT_TREE ?= $(ROOT)
MUTANT_DIR  ?= $(BUILD)/gate_mutants

.PHONY: gate-mutants
gate-mutants:
	@python3 $(ROOT)/scripts/gate_mutants.py --tree $(MUTANT_TREE) --cases $(ROOT)/tests/cases/mutants \
	  --out $(MUTANT_DIR) --threads 4

# Macro pin probe: reset-term mutants of the SRAM gates (sign-off's 20, 24, 25, 26 and all ten 256x64) change pins
# only while the macro is idle; the bad case must be caught
PIN_PROBE_DIR ?= $(BUILD)/pin_probe
PIN_PROBE_CASES := $(ROOT)/tests/cases/mutants

.PHONY: mutant-pin-probe
mutant-pin-probe:
	@python3 $(ROOT)/scripts/mutant_pin_probe.py --tree $(MUTANT_TREE) --out $(PIN_PROBE_DIR) --threads 4 \
	  --case $(PIN_PROBE_CASES)/pin_probe/est_bank_gate_reset_term_inverted.patch \
	  --case $(PIN_PROBE_CASES)/register_file_gate_reset_term_inverted.patch \
	  --case $(PIN_PROBE_CASES)/pin_probe/param_ram_gate_reset_term_inverted.patch \
	  --case $(PIN_PROBE_CASES)/pin_probe/profile_ram_gate_reset_term_inverted.patch \
	  --case $(PIN_PROBE_CASES)/sram_gate_reset_term_inverted.patch \
	  --bad $(PIN_PROBE_CASES)/pin_probe/sram_gate_stuck_0.patch

# First-path bench: the extra bench moonbow_first_path_tb on the RTL and on each patch of tests/cases/mutants/first_path,
# which must pass or fail as the patch's expect line says
FIRST_PATH_DIR ?= $(BUILD)/first_path_bench

.PHONY: first-path-bench
first-path-bench:
	@python3 $(ROOT)/scripts/first_path_bench.py --root $(ROOT) --cases $(ROOT)/tests/cases/mutants/first_path \
	  --out $(FIRST_PATH_DIR) --threads 4

# First-path step counter: sign-off's control mutant 93 sticks bit 5 of step_q's decrement at 0 in NEAR, where
# step_q is always 0. The proof shows step_q at 0 in every state that no count runs in, by k-induction on a copy of
# first_path with the register values after reset, the CORDIC's outputs free and the clock gates as latches. The bad
# case leaves INTERPOLATE out of the counting states, where step_q does count, and must not be proved.
FORMAL_DIR ?= $(BUILD)/first_path_proof
FORMAL_CASES := $(ROOT)/tests/cases/formal

.PHONY: first-path-proof
first-path-proof:
	@rm -rf $(FORMAL_DIR)
	@for run in proof bad; do \
	  mkdir -p $(FORMAL_DIR)/$$run/in/rtl && cp $(ROOT)/rtl/first_path.sv $(FORMAL_DIR)/$$run/in/rtl/ && \
	  (cd $(FORMAL_DIR)/$$run/in && patch -s -p1 < $(FORMAL_CASES)/first_path_step_zero.patch && \
	    if [ $$run = bad ]; then patch -s -p1 < $(FORMAL_CASES)/first_path_step_zero_bad.patch; fi) || exit 1; \
	  cp $(FORMAL_DIR)/$$run/in/rtl/first_path.sv $(FORMAL_CASES)/clock_gate_latch.sv $(FORMAL_CASES)/cordic_free.sv $(FORMAL_DIR)/$$run/; \
	  printf '%s\n' '[options]' 'mode prove' 'depth 2' 'multiclock on' '' '[engines]' 'smtbmc' '' '[script]' \
	    'read_slang --top first_path --ignore-timing --compat vcs first_path.sv clock_gate_latch.sv cordic_free.sv' \
	    'prep -top first_path' '' '[files]' first_path.sv clock_gate_latch.sv cordic_free.sv > $(FORMAL_DIR)/$$run/step.sby; \
	  (cd $(FORMAL_DIR)/$$run && timeout 600 sby -f step.sby > sby.log 2>&1); echo "$$run: $$(grep -o 'DONE ([A-Z]*' $(FORMAL_DIR)/$$run/sby.log)"; \
	done; \
	grep -q "DONE (PASS, rc=0)" $(FORMAL_DIR)/proof/sby.log || { echo "FAIL first-path proof: step_q not proved 0 (log $(FORMAL_DIR)/proof/sby.log)"; exit 1; }; \
	grep -q "returned FAIL for induction\|DONE (FAIL" $(FORMAL_DIR)/bad/sby.log || { echo "FAIL first-path proof: the bad case was proved"; exit 1; }; \
	echo "PASS first-path proof: step_q is 0 outside DIVIDE, SCALE and INTERPOLATE; the bad case is not proved"
