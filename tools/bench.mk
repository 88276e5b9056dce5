# Simulator commands of the top-level bench's own runs (make fast-bench-phase)

BENCH_SIM_EXE ?= poppy
BENCH_THREADS ?= 4
BENCH_TIMEOUT ?= 1800

# Build the bench into a folder of its own: $(1) the folder, $(2) the sources and options
BENCH_BUILD = $(BENCH_SIM_EXE) verilate --binary --timing -j $(BENCH_THREADS) --timescale 1ns/1ps --unroll-count 4 \
  --unroll-stmts 64 -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN -Wno-INITIALDLY --top-module silkworm_ice_tb \
  -Mdir $(1) $(2)

# Run a built bench: $(1) the folder, $(2) the plusargs. The error limit lets a run go on past a failed
# assertion to the bench's own verdict; a time-out or a crash gives no verdict and fails.
BENCH_RUN = timeout $(BENCH_TIMEOUT) $(1)/Vsilkworm_ice_tb +verilator+error+limit+1000 $(2)

# Netlists start from random register values, as after power-up
BENCH_NETLIST_RANDOM = --x-initial unique --x-assign unique
BENCH_NETLIST_START = +verilator+rand+reset+2 +verilator+seed+1
