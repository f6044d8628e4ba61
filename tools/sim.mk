# Simulator

SIMULATOR ?= poppy

# Compile and run a testbench in the four-state simulator: top module,
# sources, plusargs, log. The exit status is the simulator's own, which is
# not zero after an error or a failed assertion.
run_four_state = $(SIMULATOR) sim --top $(1) $(2) $(3) > $(4) 2>&1

# The workload of the testbench, under the simulator's own name
.PHONY: bench-poppy
bench-poppy: bench-four-state
