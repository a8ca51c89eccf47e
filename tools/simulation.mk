# ----------------------------------------------------------------
# simulation.mk
# Simulator commands for the testbench targets
# ----------------------------------------------------------------

SIM_THREADS ?= 4

# one run of the testbench: $(call sim_run,FILE_LIST,ARGUMENTS)
sim_run = poppy sim -f $(1) --top tarvos_fb_tb --threads $(SIM_THREADS) $(2)

# the design in two states from a random start: $(call sim_random_start,SEED)
sim_random_start = --two-state=random:$(1) --two-state-module tarvos_fb

# one run of a netlist testbench on the kit's cell models, with timing off:
# $(call sim_netlist_run,FILE_LIST,TOP,ARGUMENTS)
sim_netlist_run = poppy sim -f $(1) --top $(2) -nospecify --threads $(SIM_THREADS) $(3)

# one run of another testbench top: $(call sim_top_run,FILE_LIST,TOP,ARGUMENTS)
sim_top_run = poppy sim -f $(1) --top $(2) --threads $(SIM_THREADS) $(3)

# every instance below a top in two states, starting from 0: $(call sim_two_state,TOP)
sim_two_state = --two-state=0 --two-state-module $(1)
