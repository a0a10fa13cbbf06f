# Simulator command lines

# four-state simulation of the RTL
SIM_FOUR_STATE = poppy sim --timescale 1ns/1ps --threads 1 --build-threads 2
