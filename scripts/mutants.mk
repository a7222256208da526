# Gate mutants: each patch in tests/cases/mutants sticks a clock gate's enable at 1 in a copy of the RTL of
# MUTANT_TREE, a project root (default this one), and the activity runs that it names must fail as its expect line
# says, while the unpatched copy passes them all. A copy that does not patch or build fails the target.

MUTANT_TREE ?= $(ROOT)
MUTANT_DIR  ?= $(BUILD)/gate_mutants

.PHONY: gate-mutants
gate-mutants:
	@python3 $(ROOT)/scripts/gate_mutants.py --tree $(MUTANT_TREE) --cases $(ROOT)/tests/cases/mutants \
	  --out $(MUTANT_DIR) --threads 4

# First-path bench: the extra bench moonbow_first_path_tb on the RTL and on each patch of tests/cases/mutants/first_path,
# which must pass or fail as the patch's expect line says
FIRST_PATH_DIR ?= $(BUILD)/first_path_bench

.PHONY: first-path-bench
first-path-bench:
	@python3 $(ROOT)/scripts/first_path_bench.py --root $(ROOT) --cases $(ROOT)/tests/cases/mutants/first_path \
	  --out $(FIRST_PATH_DIR) --threads 4
