# FOUR-STATE SIMULATION
# One call compiles and runs a bench, and ends non-zero on $error or a failed assertion.
SIM_THREADS ?= 2

# $(call sim_run,FILE LIST,TOP,PLUSARGS)
sim_run = poppy sim -f $1 --top $2 --timescale 1ns/1ps --threads $(SIM_THREADS) --build-threads $(SIM_THREADS) $3

# Netlists run on the kit's cell models without their timing, from unknown state.
sim_netlist = $(call sim_run,$1,$2,-nospecify $3)

# The same with every flop and latch of the cell models starting at 0. A clock gate whose
# enable comes from a register without reset otherwise gives an unknown clock edge, which
# spreads to every flop behind it although hardware has no such state.
sim_netlist_from_zero = $(call sim_run,$1,$2,-nospecify -initreg 0 $3)
