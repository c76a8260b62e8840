# ============================================================================
# own_sim.mk
# Simulator commands for the project simulations
# ============================================================================

OWN_SIMULATOR   ?= poppy
OWN_SIM_THREADS ?= 4

# Compile and run in one step, four-state, with the kit models in their
# functional form. The simulator's own seed is fixed, since every testbench
# draws from +seed.
# $(call own_simulate,file list,top,plusargs)
own_simulate = $(OWN_SIMULATOR) sim -f $(1) --top $(2) --seed 1 --timescale 1ns/1ps \
  -DFUNCTIONAL -DUNIT_DELAY= --threads $(OWN_SIM_THREADS) --cache $(OWN_DIR)/cache $(3)

# Netlists run without specify blocks. Flops and latches get one unit of
# delay, so that a flop behind a buffered or gated clock never takes the
# value its neighbour loaded at the same edge.
# $(call own_simulate_netlist,file list,top,plusargs)
own_simulate_netlist = $(OWN_SIMULATOR) sim -f $(1) --top $(2) --seed 1 --timescale 1ns/1ps \
  -DFUNCTIONAL '-DUNIT_DELAY=\#1' -nospecify --threads $(OWN_SIM_THREADS) --cache $(OWN_DIR)/cache $(3)
