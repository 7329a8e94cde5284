# ==============================================================================
# sim.mk    Simulator binding for netlist simulations
# ==============================================================================

SIM_EXE     ?= poppy
SIM_THREADS ?= 2

SIM_CMD      = $(SIM_EXE) sim --threads $(SIM_THREADS)

# $(call sim_netlist,FILE_LIST,TOP,ARGUMENTS)
# A netlist runs in four states from X, with the cells' timing blocks off.
sim_netlist = $(SIM_CMD) -f $(1) --top $(2) -nospecify $(3)

# $(call sim_bench,FILE_LIST,TOP,SEED)
# The testbench runs in four states from X, seeded for its random start.
sim_bench = $(SIM_CMD) -f $(1) --top $(2) --seed $(3)
