# Simulator commands of the latency testbench

LATENCY_SIM_EXE ?= poppy
LATENCY_THREADS ?= 4

# Build a testbench into a folder of its own: $(1) the folder, $(2) the sources and defines
LATENCY_BUILD = $(LATENCY_SIM_EXE) verilate --binary --timing -j $(LATENCY_THREADS) --timescale 1ns/1ps \
  -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN --top-module latency_tb -Mdir $(1) $(2)
LATENCY_RUN = $(1)/Vlatency_tb

# The netlist starts from random register values, as after power-up
LATENCY_NETLIST_RANDOM = --x-initial unique --x-assign unique
LATENCY_NETLIST_START = +verilator+rand+reset+2 +verilator+seed+1

# The same netlist in four states from X, compiled and run at once
LATENCY_FOUR_STATE = $(LATENCY_SIM_EXE) sim -nospecify --timescale 1ns/1ps --top latency_tb
