# Register crossing simulation

SIM_EXE ?= poppy
REGS_SIM_THREADS ?= 1

# regs_sim TOP,FILES,LOG: compile and run a unit testbench in four states, output into LOG
# The exit status is the simulator's: 1 on $error.
define regs_sim
	$(SIM_EXE) sim $(2) --top $(1) --timescale 1ns/1ps --threads $(REGS_SIM_THREADS) > $(3) 2>&1
endef
