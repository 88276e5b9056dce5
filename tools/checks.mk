# Tools of the checks

# RTL lint
LINT_EXE ?= verilator
LINT_RUN = $(LINT_EXE) --lint-only -Wall -Wno-PINCONNECTEMPTY -Wno-SPECIFYIGN --timescale 1ns/1ps --top-module silkworm_ice tools/lint.vlt

# Sign-off groups, each into a folder of its own
SIGNOFF_EXE ?= signoff
SIGNOFF_RUN = $(SIGNOFF_EXE) run -j $(TOOL_THREADS) $(SIGNOFF_CONFIG)
SIGNOFF_BENCH = $(SIGNOFF_RUN) --only lock,design,bench --out $(SIGNOFF_BUILD)/bench
SIGNOFF_FUNCTION = $(SIGNOFF_RUN) --only lock,design,bench,coverage,mutants --out $(SIGNOFF_BUILD)/function
SIGNOFF_ECO = $(SIGNOFF_RUN) --only frozen,equiv --out $(SIGNOFF_BUILD)/eco
# Extra options of the whole run, such as --record
SIGNOFF_FLAGS ?=
# Eight jobs, since make signoff now runs three levels: one level's whole run took 102 minutes at four
# jobs (run 014) and 52 minutes at eight (its release run)
SIGNOFF_JOBS ?= 8
SIGNOFF_WHOLE = $(SIGNOFF_EXE) run -j $(SIGNOFF_JOBS) $(SIGNOFF_CONFIG) --out $(SIGNOFF_BUILD)/$(SIGNOFF_NAME) $(SIGNOFF_FLAGS)
# The early check reads a placed layout under its release's configuration
SIGNOFF_EARLY = $(SIGNOFF_EXE) run -j $(TOOL_THREADS) $(EARLY_CONFIG) --early $(PLACED_DEF) --out $(SIGNOFF_BUILD)/early

# Every program that the build calls
BUILD_TOOLS = python3 $(SYNTH_EXE) $(PNR_EXE) $(VIEW_EXE) $(EQUIV_EXE) $(LINT_EXE) $(OWN_SIM_EXE) $(SIGNOFF_EXE)
