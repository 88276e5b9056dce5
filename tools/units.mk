# Simulator of the unit testbenches

UNIT_SIM_EXE ?= verilator
UNIT_BUILD ?= build/units
UNIT_THREADS ?= 4
UNIT_CELLS ?= $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
# Keep loops rolled, since unrolling the model's and the benches' loops over 136 entries
# gives C++ that takes most of an hour to compile
UNIT_SIM_FLAGS = --binary --timing -j $(UNIT_THREADS) --timescale 1ns/1ps --unroll-count 4 --unroll-stmts 64 \
  -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN -Wno-INITIALDLY
UNIT_TIMEOUT ?= 120

# Build a testbench: $(call unit_build,top,folder,files)
unit_build = $(UNIT_SIM_EXE) $(UNIT_SIM_FLAGS) --top-module $(1) -Mdir $(2) $(3) -v $(UNIT_CELLS) \
  > $(2).build.log 2>&1 || { tail -30 $(2).build.log; exit 1; }

# Run a built testbench into a log: $(call unit_run,top,folder,plusargs,log). The error limit
# lets a run go on past a failed RTL assertion to the bench's own verdict.
unit_run = timeout $(UNIT_TIMEOUT) $(2)/V$(1) +verilator+error+limit+1000 $(3) > $(4) 2>&1; \
  grep -v '^- ' $(4) | tail -40

# Pass only on the bench's own verdict, never on a crash or a time-out: $(call unit_pass,log)
unit_pass = grep -q '^BENCH PASS' $(1) && ! grep -q '^BENCH FAIL' $(1)
