# The simulator's commands for the unit benches under tests/unit. Each bench script takes its command from
# one of these variables, so that none of them names the simulator.

SIM_RUN := poppy sim --timescale 1ns/1ps
export SIMULATOR := poppy sim --timescale 1ns/1ps --seed 1
export SIMULATE_LIST := $(CURDIR)/tools/simulate_list.sh
export SIMULATE_SEEDED := $(CURDIR)/tools/simulate_seeded.sh
export SIMULATE_RANDOM := $(CURDIR)/tools/simulate_random.sh
export SIMULATE_BOUNDED := $(CURDIR)/tools/simulate_bounded.sh
