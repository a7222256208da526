# Tool bindings of the own checks in scripts/checks.mk: cell models and four-state simulation

SIM_TOOL := poppy
SIM_TIMEOUT ?= 600

# $(call write_cell_models,liberty files,models.v): the kit's cells as Verilog without delays. Clock gates get no
# model from gatesyn (UTIL-014), and come from models/ instead.
define write_cell_models
	$(SYNTH_TOOL) models $(addprefix --lib ,$(1)) -o $(2) > $(2).log 2>&1 || (tail -20 $(2).log; exit 1)
endef

# $(call run_four_state_sim,file list,top,log,plusargs): poppy runs in four states unless --two-state is given, and
# exits 1 on $error or a failed assertion.
define run_four_state_sim
	timeout $(SIM_TIMEOUT) $(SIM_TOOL) sim -f $(1) --top $(2) --timescale 1ns/1ps --threads $(CHECK_THREADS) --seed 1 \
	  $(4) > $(3) 2>&1
endef
