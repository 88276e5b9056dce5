# Simulator commands of the low-power revision's runs

LOW_POWER_SIM_EXE ?= poppy
LOW_POWER_THREADS ?= 4
LOW_POWER_TIMEOUT ?= 1800

# Options of the top-level bench's builds, as for its own runs
LOW_POWER_SIM_FLAGS = --binary --timing -j $(LOW_POWER_THREADS) --timescale 1ns/1ps --unroll-count 4 \
  --unroll-stmts 64 -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN -Wno-INITIALDLY

# Build a testbench: $(call low_power_build,top,folder,files and options)
low_power_build = $(LOW_POWER_SIM_EXE) verilate $(LOW_POWER_SIM_FLAGS) --top-module $(1) -Mdir $(2) $(3) \
  > $(2).build.log 2>&1 || { tail -30 $(2).build.log; exit 1; }

# Run a built testbench into a log: $(call low_power_run,top,folder,plusargs,log). The error limit lets a
# run go on past a failed assertion to the bench's own verdict; a time-out or a crash gives none.
low_power_run = timeout $(LOW_POWER_TIMEOUT) $(2)/V$(1) +verilator+error+limit+1000 $(3) > $(4) 2>&1
