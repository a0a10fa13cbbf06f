# Simulator command lines

# four-state simulation of the RTL
SIM_FOUR_STATE = poppy sim --timescale 1ns/1ps --threads 1 --build-threads 2

# Two-state simulation from a random start, with its seed: every register and every memory word
# is drawn on its own, and the same seed drives the bench's own random choices.
# $(call sim_two_state_random,seed)
sim_two_state_random = poppy sim --timescale 1ns/1ps --threads 1 --build-threads 2 --two-state=random:$(1) --seed $(1)
