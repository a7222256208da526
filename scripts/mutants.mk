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
