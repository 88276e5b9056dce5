# Silkworm-ICE

.DEFAULT_GOAL := help

# A bare environment, as in CI, has no path to the installed flow
export FLOW_HOME ?= /opt/orfs/flow

include flow/flow.mk
include flow/eco.mk
include flow/metal.mk
include flow/fast.mk
include flow/fast_bench.mk
include flow/compact.mk
include flow/low_power_source.mk
include flow/low_power.mk
include tools/checks.mk
include tools/equiv.mk
include flow/own.mk
include flow/stage.mk
include flow/fanout.mk
include flow/pictures.mk
include flow/views_check.mk
include flow/integration.mk
include flow/paths.mk
include flow/handoff.mk
include flow/spares.mk
include flow/xor_arcs.mk
include tests/tests.mk

# Release 1.2 is signed off as the metal-only ECO on release 1.1's layout
SIGNOFF_CONFIG := signoff/silkworm_ice_metal.toml
SIGNOFF_NAME := silkworm_ice_metal
SIGNOFF_START_CONFIG := signoff/silkworm_ice.toml
SIGNOFF_BUILD ?= build/signoff
PLACED_DEF := $(RESULTS)/3_place.def

# The early check of the 1.0 placement reads 1.0's configuration, which the ECO starts from
EARLY_CONFIG ?= $(SIGNOFF_START_CONFIG)

# Kit model of the clock-gate cell that the RTL instantiates
KIT_CELLS := $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
MACRO_MODELS := $(wildcard models/*.sv)

.PHONY: help lint bench function early ci tools-check signoff signoff-whole signoff-1.2

help:
	@echo "Targets:"
	@echo "  lint           lint the RTL"
	@echo "  bench          run the testbench under the sign-off command"
	@echo "  function       the testbench, its coverage and its mutants"
	@echo "  synth          synthesize the netlist"
	@echo "  floorplan      floorplan, pins, macros, taps and power grid"
	@echo "  place          place, with scan chains, and report timing"
	@echo "  flow-check     hold the floorplan and the placed design to their targets"
	@echo "  flow-check-bad see the floorplan check fail on a bad floorplan"
	@echo "  early          sign-off's early check of the constraints and taps on the placed design"
	@echo "  equivalence    prove the placed netlist equal to the RTL"
	@echo "  ci             everything that CI runs: the bench on the low-power revision's sources, and the placements"
	@echo "                 of the fast grade, the compact derivative and the low-power revision with their checks"
	@echo "  metal-place    synthesis and placement of release 1.2's RTL, in build/metal/flow"
	@echo "  metal-function, metal-unit-benches, metal-xcheck, metal-flow-check, metal-early, metal-equivalence"
	@echo "                 the other steps of CI, on release 1.2's sources"
	@echo "  cts, grt       clock tree, global route"
	@echo "  route, final   detailed route, then fill, GDS merge and final reports"
	@echo "  views          hand-off views: GDS, LEF, Liberty at SS and FF, netlist, SPEF, SDC"
	@echo "  clock-report   insertion delay and skew at SS on the routed design"
	@echo "  signoff        releases 1.0 to 1.2 rebuilt with their digest checks, then the layouts of the fast grade,"
	@echo "                 the compact derivative and the low-power revision, each with its whole sign-off run and own checks"
	@echo "  signoff-1.2    release 1.2's whole sign-off run and own checks"
	@echo "  fast-synth, fast-place, fast-cts, fast-grt, fast-route, fast-final, fast-views"
	@echo "                 the flow's steps on the fast grade (2.0), in build/fast"
	@echo "  fast-function, fast-flow-check, fast-early, fast-equivalence, fast-signoff, fast-spares-report"
	@echo "                 the checks of the fast grade; fast-<check> runs an own check on its final layout"
	@echo "  fast-source    the grade's bench: 1.2's with the capture-edge correction (eco/capture_edge.patch)"
	@echo "  fast-bench-phase  the corrected bench's counters run at six periods; fast-bench-phase-bad the"
	@echo "                 uncorrected bench at the grade's period; fast-bench-faults planted faults of the clears"
	@echo "  compact-synth, compact-place, compact-cts, compact-grt, compact-route, compact-final, compact-views"
	@echo "                 the flow's steps on the compact derivative (3.0), in build/compact"
	@echo "  compact-function, compact-flow-check, compact-early, compact-equivalence, compact-signoff, compact-integration"
	@echo "                 the checks of the compact derivative; compact-<check> runs an own check on its final layout"
	@echo "  low-power-synth, low-power-place, low-power-cts, low-power-grt, low-power-route, low-power-final, low-power-views"
	@echo "                 the flow's steps on the low-power revision (4.2), in build/low_power"
	@echo "  low-power-function, low-power-flow-check, low-power-early, low-power-equivalence, low-power-signoff"
	@echo "                 the checks of the low-power revision; low-power-<check> runs an own check on its final layout"
	@echo "  low-power-source  the revision's sources: 1.2's with eco/low_power.patch and both exponent patches"
	@echo "  low-power-interference  the bench's interference cases on release 4.2 (-bad: releases 4.1 and 4.0 must fail)"
	@echo "  low-power-interference-range  the whitener's range on release 4.2 (1,200 seeds a level, about 2.5 hours)"
	@echo "  low-power-energy  the despreader's port energies against its residual words (-bad: a planted fault)"
	@echo "  low-power-duty, low-power-duty-revision  the workload's duty of each macro clock pin and register bank"
	@echo "  low-power-unit-gates  the macro wrappers' unit bench (-open, -drop, -reset: planted faults that must fail)"
	@echo "  low-power-clock-gates  slew, arrival and hold at the macro clock pins at the clock tree"
	@echo "  power-units    a sign-off run's power on the workload by unit and kind"
	@echo "  congestion-map the global router's overflow gcells over the placement (-bad: a broken report must fail)"
	@echo "  scan-sim       shift a pattern through every scan chain of the final netlist"
	@echo "  xcheck         four-state simulation: no control output unknown after reset"
	@echo "  cell-shares    threshold-voltage shares and utilization of the final layout"
	@echo "  stage-slack    factor engine's worst setup slack per diagonal-path stage"
	@echo "  latency-sim    whitening and factor latencies, RTL against the final netlist"
	@echo "  own-checks     all of the above own checks; each has a -bad target that must fail"
	@echo "  barred-cells   barred cells in the final netlist that a tool picked (-bad: release 1.2's must fail)"
	@echo "  register-fanout  loads, buffer trees and slack of the datapath's control registers"
	@echo "  pictures       placement picture coloured by unit, and the clock tree"
	@echo "  pictures-eco   placement picture with the ECO and spare cells marked"
	@echo "  pictures-metal placement picture with the used spares and the nets of release 1.2 marked"
	@echo "  metal-patch    release 1.2's edits on spares, simulated against the 1.2 RTL (-bad: a dropped edit fails)"
	@echo "  metal-final    release 1.2 on the layout of 1.1: spares wired, edited nets routed, GDS"
	@echo "  metal-timing   slack of the paths through the used spares"
	@echo "  views-check    the Liberty models at SS and FF against the flat routed block's port slacks"
	@echo "  handoff-views  stamp the LEF, both Liberty models and the port model, and copy them into handoff/"
	@echo "  handoff-check  compare handoff/ with the views just stamped"
	@echo "  worst-paths    excerpts of the worst paths of the sign-off run, by class"
	@echo "  integration    four instances in a trial top floorplan from the hand-off LEF, and its picture"
	@echo "  integration-doc, integration-clock  pin tables from the LEF; insertion delay at SS and FF"
	@echo "  tools-check    fail unless every tool of the build is installed"
	@echo "  clean          remove the flow's build folders"
	@echo "Settings: LANES=$(LANES) FLOW_BUILD=$(FLOW_BUILD) EQUIV_BUILD=$(EQUIV_BUILD) SIGNOFF_BUILD=$(SIGNOFF_BUILD)"

lint:
	@echo "lint: $(words $(RTL_FILES)) RTL files, $(words $(MACRO_MODELS)) macro models"
	$(LINT_RUN) $(RTL_FILES) $(MACRO_MODELS) $(KIT_CELLS)
	@echo "lint: PASS"

bench: metal-source
	@echo "bench: the testbench under sign-off, into $(SIGNOFF_BUILD)/bench"
	$(SIGNOFF_BENCH)

function: metal-source
	@echo "function: the testbench, coverage and mutants under sign-off, into $(SIGNOFF_BUILD)/function"
	$(SIGNOFF_FUNCTION)

early: place
	@echo "early: constraints and taps of $(PLACED_DEF), into $(SIGNOFF_BUILD)/early"
	$(SIGNOFF_EARLY)

# Checks of every landing, on the low-power revision's sources and on release 1.2's, which the fast grade
# and the compact derivative lay out
# The steps on the sources run one at a time, the bench with its coverage and mutants, which takes most
# of the time, on every core of the machine (CI_FUNCTION_THREADS), since its runs repeat at any thread
# count. The three levels' layout steps then run side by side, one lane a level with a pinned share of the
# cores each; a lane's steps on the placed design are not tried when its placement has failed. Every step
# runs even after a failure, so that one run reports them all.
CI_SOURCE_STEPS := low-power-function metal-unit-benches low-power-unit-gates metal-xcheck flow-check-bad
CI_LANES := fast compact low-power
CI_LANE_STEPS := place flow-check early equivalence
CI_FUNCTION := low-power-function
CI_FUNCTION_THREADS ?= $(shell nproc)
CI_LANE_THREADS ?= 5
CI_LOGS := build/ci
ci:
	@failed=""; begin=$$(date +%s); rm -rf $(CI_LOGS); mkdir -p $(CI_LOGS); \
	for step in $(CI_SOURCE_STEPS); do \
	  threads=; [ $$step = $(CI_FUNCTION) ] && threads="TOOL_THREADS=$(CI_FUNCTION_THREADS)"; \
	  echo "ci: $$step started at $$(date +%T)$${threads:+ with $$threads}"; start=$$(date +%s); \
	  if $(MAKE) --no-print-directory $$step $$threads; then \
	    echo "ci: $$step passed in $$(( $$(date +%s) - start )) s"; \
	  else \
	    echo "ci: $$step FAILED after $$(( $$(date +%s) - start )) s"; failed="$$failed $$step"; \
	  fi; \
	done; \
	echo "ci: the layout lanes $(CI_LANES) started at $$(date +%T), TOOL_THREADS=$(CI_LANE_THREADS) each"; \
	for lane in $(CI_LANES); do \
	  ( for step in $(CI_LANE_STEPS); do \
	      if grep -q "^$$lane-place$$" $(CI_LOGS)/$$lane.failed 2>/dev/null; then \
	        echo "ci: $$lane-$$step not run, since $$lane-place failed"; echo $$lane-$$step >> $(CI_LOGS)/$$lane.failed; continue; \
	      fi; \
	      start=$$(date +%s); \
	      if $(MAKE) --no-print-directory $$lane-$$step TOOL_THREADS=$(CI_LANE_THREADS) > $(CI_LOGS)/$$lane-$$step.log 2>&1; then \
	        echo "ci: $$lane-$$step passed in $$(( $$(date +%s) - start )) s"; \
	      else \
	        tail -20 $(CI_LOGS)/$$lane-$$step.log; echo "ci: $$lane-$$step FAILED after $$(( $$(date +%s) - start )) s"; \
	        echo $$lane-$$step >> $(CI_LOGS)/$$lane.failed; \
	      fi; \
	    done ) & \
	done; wait; \
	failed="$$failed $$(cat $(CI_LOGS)/*.failed 2>/dev/null | tr '\n' ' ')"; failed=$$(echo $$failed); \
	echo "ci: $$(( $$(date +%s) - begin )) s in all"; \
	if [ -n "$$failed" ]; then echo "ci: FAIL: $$failed"; exit 1; fi; \
	echo "ci: PASS"

tools-check:
	@missing=""; \
	for tool in $(BUILD_TOOLS); do \
	  if path=$$(command -v $$tool); then echo "tools-check: $$tool is $$path"; \
	  else echo "tools-check: $$tool is not installed"; missing="$$missing $$tool"; fi; \
	done; \
	for file in $(FLOW_HOME)/Makefile $(KIT_CELLS); do \
	  if [ -f $$file ]; then echo "tools-check: found $$file"; \
	  else echo "tools-check: $$file is missing"; missing="$$missing $$file"; fi; \
	done; \
	if [ -n "$$missing" ]; then echo "tools-check: FAIL:$$missing"; exit 1; fi; \
	echo "tools-check: PASS"

# Release 4.1: rebuild the chain of releases 1.0 to 1.2 with both digest checks and 1.2's hand-off
# views, then the layouts of the fast grade, the compact derivative and the low-power revision, each
# with its whole sign-off run and its own checks
signoff: metal-final metal-views $(HANDOFF_STAMPED)
	@failed=""; \
	$(MAKE) --no-print-directory handoff-check || failed="$$failed handoff-check-1.2"; \
	$(MAKE) --no-print-directory barred-cells-bad || failed="$$failed barred-cells-bad"; \
	$(MAKE) --no-print-directory fast-signoff || failed="$$failed fast-signoff"; \
	for check in fast-classes fast-classes-bad; do \
	  $(MAKE) --no-print-directory $$check || failed="$$failed $$check"; \
	done; \
	$(MAKE) --no-print-directory compact-signoff || failed="$$failed compact-signoff"; \
	for check in compact-classes compact-outline-bad congestion-map-bad; do \
	  $(MAKE) --no-print-directory $$check || failed="$$failed $$check"; \
	done; \
	$(MAKE) --no-print-directory low-power-signoff || failed="$$failed low-power-signoff"; \
	for check in low-power-classes low-power-engine low-power-clock-gates-bad low-power-duty low-power-duty-bad \
	  low-power-duty-revision low-power-duty-reset-bad low-power-unit-gates low-power-unit-gates-open \
	  low-power-unit-gates-drop low-power-unit-gates-reset low-power-interference low-power-interference-bad \
	  low-power-energy low-power-energy-bad; do \
	  $(MAKE) --no-print-directory $$check || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "signoff: FAIL:$$failed"; exit 1; fi; \
	echo "signoff: releases 1.0 to 1.2 rebuilt and the own checks of the fast grade, the compact derivative and the" \
	  "low-power revision passed;" \
	  "the sign-off verdicts are the last lines of their runs"

# One whole sign-off run, of the configuration given
signoff-whole:
	$(SIGNOFF_WHOLE)

# Release 1.2's whole sign-off run and own checks on its final layout
signoff-1.2: metal-final metal-views $(HANDOFF_STAMPED)
	@echo "signoff-1.2: the whole sign-off run, into $(SIGNOFF_BUILD)/$(SIGNOFF_NAME)"
	@failed=""; \
	$(SIGNOFF_WHOLE) || failed="$$failed sign-off"; \
	$(MAKE) --no-print-directory clock-report || failed="$$failed clock-report"; \
	for check in scan-sim xcheck cell-shares stage-slack latency-sim register-fanout views-check worst-paths \
	  integration-clock integration pictures pictures-eco pictures-metal handoff-check eco-frozen-check metal-timing \
	  metal-start-bad metal-patch-bad; do \
	  $(MAKE) --no-print-directory $$check || failed="$$failed $$check"; \
	done; \
	$(MAKE) --no-print-directory flow-check || failed="$$failed flow-check"; \
	if [ -n "$$failed" ]; then echo "signoff-1.2: FAIL:$$failed"; exit 1; fi; \
	echo "signoff-1.2: own checks passed; the sign-off verdict is the last line of its run"
