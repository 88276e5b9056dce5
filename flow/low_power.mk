# Low-power revision (releases 4.0 to 4.2): layout of its own

# The revision takes 1.2's sources with its own patch, the compact derivative's bench, outline, pin shapes and
# settings, and hooks of its own for the engine's placement and the macro clock gates, in a build folder of
# its own. Each variable below overrides one of the flow's, whose defaults build the earlier releases.
LOW_POWER_BUILD ?= build/low_power
LOW_POWER_DESIGN ?= design_low_power.json
LOW_POWER_CONFIG := signoff/silkworm_ice_low_power.toml
LOW_POWER_HOOKS := FLOORPLAN_HOOKS='flow/compact/config.mk flow/low_power/config.mk flow/fast/pins.tcl \
    handoff/compact/silkworm_ice.lef flow/compact/macros.tcl flow/low_power/engine_guide.tcl flow/compact/power.tcl \
    flow/fast/place_repair.tcl flow/dont_use.tcl' \
  CLOCK_HOOKS='flow/fast/clock.mk flow/low_power/pre_cts.tcl flow/low_power/post_cts.tcl flow/fast/post_cts.tcl \
    flow/fast/spares_registers.tcl flow/eco_spares.tcl' \
  ROUTE_HOOKS='flow/fast/clock.mk flow/fast/route.mk flow/dont_use.tcl' \
  DETAIL_HOOKS='flow/fast/route.mk tools/fast_route_repair.tcl flow/dont_use.tcl flow/low_power/post_route.tcl \
    flow/low_power/stage_balance.tcl' \
  FINISH_HOOKS='flow/fast/route.mk'
LOW_POWER_FLOW := DESIGN_SOURCE=$(LOW_POWER_DESIGN) FLOW_BUILD=$(LOW_POWER_BUILD)/flow EQUIV_BUILD=$(LOW_POWER_BUILD)/equiv \
  FLOW_CONFIG=flow/low_power/config.mk CHECK_CONFIGS='flow/config.mk flow/compact/config.mk flow/low_power/config.mk' \
  CHECK_POWER=flow/compact/power.tcl $(LOW_POWER_HOOKS) \
  EARLY_CONFIG=$(LOW_POWER_CONFIG) SIGNOFF_BUILD=$(LOW_POWER_BUILD)/signoff

# The flow's steps on the revision, as low-power-synth, low-power-place and so on
LOW_POWER_STEPS := synth floorplan place cts grt route final views flow-check early equivalence
.PHONY: $(addprefix low-power-,$(LOW_POWER_STEPS))
$(addprefix low-power-,$(LOW_POWER_STEPS)): low-power-source fast-source
	@echo "$@: make $(@:low-power-%=%) on the low-power revision, FLOW_BUILD=$(LOW_POWER_BUILD)/flow"
	@$(MAKE) --no-print-directory $(@:low-power-%=%) $(LOW_POWER_FLOW)

# Own checks, pictures and hand-off views on the revision's final layout
# The RTL checks take the revision's sources, with a model of the strong gate's LVT flavor.
LOW_POWER_RESULTS := $(abspath $(LOW_POWER_BUILD)/flow/orfs)/results/asap7/silkworm_ice/base
LOW_POWER_REPORTS := $(LOW_POWER_BUILD)/flow/reports
LOW_POWER_VIEWS := $(LOW_POWER_BUILD)/flow/views
LOW_POWER_SIGNOFF_NAME := silkworm_ice_low_power
LOW_POWER_RTL := $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(LOW_POWER_DESIGN))
LOW_POWER_OWN = $(LOW_POWER_FLOW) FINAL=$(LOW_POWER_RESULTS) FINAL_VIEWS=$(LOW_POWER_VIEWS) OWN_BUILD=$(LOW_POWER_BUILD)/own \
  FINAL_RTL='$(LOW_POWER_RTL)' FINAL_SOURCE=$(LOW_POWER_BUILD)/source/design.json \
  FINAL_TESTS=$(LOW_POWER_BUILD)/source/tests FINAL_RTL_DIR=$(LOW_POWER_BUILD)/source/rtl \
  CELL_MODELS='$(CELL_MODELS) $(LOW_POWER_CELLS)' LATENCY_KIT_CELLS='$(LATENCY_KIT_CELLS) $(LOW_POWER_CELLS)' \
  STAGE_BUILD=$(LOW_POWER_BUILD)/stage VIEWS_CHECK_BUILD=$(LOW_POWER_BUILD)/views_check \
  INTEGRATION_BUILD=$(LOW_POWER_BUILD)/integration HANDOFF_SOURCE=$(LOW_POWER_VIEWS) HANDOFF_BUILD=$(LOW_POWER_BUILD)/handoff \
  HANDOFF_DIR=handoff/low_power HANDOFF_RELEASE=4.2 SIGNOFF_CONFIG=$(LOW_POWER_CONFIG) SIGNOFF_NAME=$(LOW_POWER_SIGNOFF_NAME) \
  INTEGRATION_DIE='$(COMPACT_TOP_DIE)' INTEGRATION_PLACES='$(COMPACT_TOP_PLACES)' \
  INTEGRATION_PICTURE=$(LOW_POWER_BUILD)/integration_top.png \
  INTEGRATION_TABLES=$(LOW_POWER_BUILD)/integration_top.rst \
  CELL_SHARES_UTILIZATION=61.3 BARRED_GATES='ICGx1_* ICGx8DC_*'

LOW_POWER_CHECKS := clock-report scan-sim xcheck cell-shares stage-slack latency-sim register-fanout views-check worst-paths \
  integration-clock integration pictures congestion-map handoff-views handoff-check barred-cells power-units
.PHONY: $(addprefix low-power-,$(LOW_POWER_CHECKS)) low-power-function low-power-whole low-power-signoff
$(addprefix low-power-,$(LOW_POWER_CHECKS)): low-power-source fast-source $(LOW_POWER_CELLS)
	@echo "$@: make $(@:low-power-%=%) on the low-power revision"
	@$(MAKE) --no-print-directory $(@:low-power-%=%) $(LOW_POWER_OWN)

# The bench on the revision's sources, with coverage and mutants
low-power-function: low-power-source fast-source
	@$(MAKE) --no-print-directory function $(LOW_POWER_OWN)

# The whole sign-off run on the revision
low-power-whole: low-power-source fast-source
	@$(MAKE) --no-print-directory low-power-final low-power-views
	@$(MAKE) --no-print-directory $(addprefix $(LOW_POWER_BUILD)/handoff/,$(HANDOFF_FILES)) $(LOW_POWER_OWN)
	@echo "low-power-whole: the whole sign-off run, into $(LOW_POWER_BUILD)/signoff/$(LOW_POWER_SIGNOFF_NAME)"
	$(MAKE) --no-print-directory signoff-whole $(LOW_POWER_OWN)

# The revision's layout, its whole sign-off run and every own check, each run even after a failure
low-power-signoff: low-power-source fast-source
	@failed=""; \
	$(MAKE) --no-print-directory low-power-whole || failed="$$failed sign-off"; \
	for check in $(filter-out handoff-views,$(LOW_POWER_CHECKS)) clock-gates flow-check; do \
	  $(MAKE) --no-print-directory low-power-$$check || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "low-power-signoff: FAIL:$$failed"; exit 1; fi; \
	echo "low-power-signoff: own checks passed; the sign-off verdict is the last line of its run"

# Macro clock gates at the clock tree, before routing: slew at each macro clock pin at TT and SS, its
# arrival against the registers' mean, hold at the macro inputs, insertion delay and skew at SS and FF
LOW_POWER_GATES = CLOCK_GATES_ODB=$(1) CLOCK_GATES_SDC=$(FUNC_SDC) CLOCK_GATES_CORNER=$(2) FLOW_HOME=$(FLOW_HOME) \
  $(PNR_RUN) scripts/clock_gates.tcl > $(3) 2>&1; status=$$?; grep '^clock gates' $(3); exit $$status
.PHONY: low-power-clock-gates low-power-clock-gates-bad
low-power-clock-gates:
	@test -f $(LOW_POWER_RESULTS)/4_cts.odb || (echo "clock-gates: FAIL: no clock tree at $(LOW_POWER_RESULTS)"; false)
	mkdir -p $(LOW_POWER_REPORTS)
	@failed=""; \
	for corner in TT SS FF; do \
	  ($(call LOW_POWER_GATES,$(LOW_POWER_RESULTS)/4_cts.odb,$$corner,$(LOW_POWER_REPORTS)/clock_gates_$$corner.txt)) \
	    || failed="$$failed $$corner"; \
	done; \
	if [ -n "$$failed" ]; then echo "clock-gates: FAIL at$$failed"; exit 1; fi; \
	echo "clock-gates: PASS, reports in $(LOW_POWER_REPORTS)"

# The report must fail on a missing database, and on 3.0's tree, whose macro clock pins hang on buffers
low-power-clock-gates-bad:
	mkdir -p $(LOW_POWER_BUILD)/clock_gates_bad
	! ($(call LOW_POWER_GATES,$(LOW_POWER_RESULTS)/missing.odb,SS,$(LOW_POWER_BUILD)/clock_gates_bad/missing.txt))
	grep -q "^clock gates: FAIL: CLOCK_GATES_ODB: can't read" $(LOW_POWER_BUILD)/clock_gates_bad/missing.txt
	! ($(call LOW_POWER_GATES,$(COMPACT_RESULTS)/4_cts.odb,SS,$(LOW_POWER_BUILD)/clock_gates_bad/compact.txt))
	grep -q '^clock gates: FAIL: .* has no ICGx8DC_ASAP7_75t_L in front of it' $(LOW_POWER_BUILD)/clock_gates_bad/compact.txt
	@echo "clock-gates-bad: the missing database and 3.0's buffered macro clocks failed, as they must"

# Covariance engine at placement: its cells' spread and its nets' length, 3.0's placement beside the revision's
LOW_POWER_ENGINE = ENGINE_ODB=$(1) ENGINE_PREFIX=u_cov_engine. $(PNR_RUN) scripts/engine_spread.tcl > $(2) 2>&1; \
  status=$$?; grep '^engine spread' $(2); exit $$status
.PHONY: low-power-engine
low-power-engine:
	mkdir -p $(LOW_POWER_REPORTS)
	@$(call LOW_POWER_ENGINE,$(COMPACT_RESULTS)/3_place.odb,$(LOW_POWER_REPORTS)/engine_compact.txt)
	@$(call LOW_POWER_ENGINE,$(LOW_POWER_RESULTS)/3_place.odb,$(LOW_POWER_REPORTS)/engine_low_power.txt)

# Worst setup slack by class: the compact derivative's routed layout beside the revision's placement and routed layout
LOW_POWER_CLASSES := $(LOW_POWER_BUILD)/classes
LOW_POWER_CLASS_RUN = CLASS_ODB=$(1) CLASS_SDC=$(FUNC_SDC) CLASS_PARASITICS=$(2) CLASS_SPEF=$(3) \
  CLASS_TITLE='$(4)' CLASS_REPORT=$(LOW_POWER_CLASSES)/$(5).txt FLOW_HOME=$(FLOW_HOME) $(PNR_RUN) scripts/class_slack.tcl \
  > $(LOW_POWER_CLASSES)/$(5).log 2>&1 || (tail -5 $(LOW_POWER_CLASSES)/$(5).log; false)
.PHONY: low-power-classes
low-power-classes:
	mkdir -p $(LOW_POWER_CLASSES)
	$(call LOW_POWER_CLASS_RUN,$(COMPACT_RESULTS)/6_final.odb,spef,$(COMPACT_VIEWS)/silkworm_ice_ss.spef,routed layout of the compact derivative,compact)
	$(call LOW_POWER_CLASS_RUN,$(LOW_POWER_RESULTS)/3_place.odb,placement,,placement of the low-power revision,placed)
	$(call LOW_POWER_CLASS_RUN,$(LOW_POWER_RESULTS)/6_final.odb,spef,$(LOW_POWER_VIEWS)/silkworm_ice_ss.spef,routed layout of the low-power revision,routed)
	cat $(addprefix $(LOW_POWER_CLASSES)/,compact.txt placed.txt routed.txt) > $(LOW_POWER_CLASSES)/classes.txt
	@echo "classes: report in $(LOW_POWER_CLASSES)/classes.txt"
