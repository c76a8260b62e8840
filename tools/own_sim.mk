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

# Timed netlist: the kit models with their specify blocks and the routed
# delays of one corner on the design instance. Timing checks only report,
# so that no notifier turns a register to X, and own_sim_check.py judges
# every violation and the annotation counts from the log and the report.
# $(call own_simulate_timed,file list,top,min|max,SDF,check report,threads,cache,plusargs)
own_simulate_timed = $(OWN_SIMULATOR) sim -f $(1) --top $(2) --seed 1 --timescale 1ns/1ps -DUNIT_DELAY= \
  -sdf $(3):$(2).dut=$(4) -sdf_mtm $(3) -sdf_port_wires -neg_tchk -tchk_report $(5) \
  --threads $(6) --cache $(7) $(8)

# $(call own_timed_verdict,simulator log,SDF,check report,excused registers,top,start in ns)
own_timed_verdict = python3 tools/own_sim_check.py $(1) --sdf $(2) --report $(3) --exempt $(4) --scope $(5).dut \
  --watch "$(6)"
