# Compact derivative of release 3.0: release 1.2's function at 983.04 MHz in a smaller outline

# The derivative takes 1.2's sources and constraints, the bench of the fast grade (1.2's with the correction
# of release 2.1), and settings and hooks of its own, in a build folder of its own. Each variable below
# overrides one of the flow's, whose defaults build releases 1.0 to 1.2.
COMPACT_BUILD ?= build/compact
COMPACT_CONFIG := signoff/silkworm_ice_compact.toml
COMPACT_HOOKS := FLOORPLAN_HOOKS='flow/compact/config.mk flow/compact/macros.tcl flow/compact/power.tcl \
    flow/fast/place_repair.tcl flow/dont_use.tcl' \
  CLOCK_HOOKS='flow/fast/clock.mk flow/fast/post_cts.tcl flow/fast/spares_registers.tcl flow/eco_spares.tcl' \
  ROUTE_HOOKS='flow/fast/clock.mk flow/fast/route.mk flow/dont_use.tcl' \
  DETAIL_HOOKS='flow/fast/route.mk tools/fast_route_repair.tcl flow/dont_use.tcl' \
  FINISH_HOOKS='flow/fast/route.mk'
COMPACT_FLOW := DESIGN_SOURCE=design_compact.json FLOW_BUILD=$(COMPACT_BUILD)/flow EQUIV_BUILD=$(COMPACT_BUILD)/equiv \
  FLOW_CONFIG=flow/compact/config.mk CHECK_CONFIGS='flow/config.mk flow/compact/config.mk' \
  CHECK_POWER=flow/compact/power.tcl $(COMPACT_HOOKS) \
  EARLY_CONFIG=$(COMPACT_CONFIG) SIGNOFF_BUILD=$(COMPACT_BUILD)/signoff

# The flow's steps on the derivative, as compact-synth, compact-place and so on
COMPACT_STEPS := synth floorplan place cts grt route final views flow-check early equivalence
.PHONY: $(addprefix compact-,$(COMPACT_STEPS))
$(addprefix compact-,$(COMPACT_STEPS)): fast-source
	@echo "$@: make $(@:compact-%=%) on the compact derivative, FLOW_BUILD=$(COMPACT_BUILD)/flow"
	@$(MAKE) --no-print-directory $(@:compact-%=%) $(COMPACT_FLOW)

# Trial top of four derivatives: 1.x's channels around instances 133.38 um tall, at a pitch of 139.86 um
COMPACT_TOP_DIE := 210.492 565.920
COMPACT_TOP_PLACES := ice_0 10.800 6.480 N ice_1 10.800 146.340 N ice_2 10.800 286.200 N ice_3 10.800 426.060 N

# Own checks, pictures and hand-off views on the derivative's final layout
COMPACT_RESULTS := $(abspath $(COMPACT_BUILD)/flow/orfs)/results/asap7/silkworm_ice/base
COMPACT_VIEWS := $(COMPACT_BUILD)/flow/views
COMPACT_SIGNOFF_NAME := silkworm_ice_compact
COMPACT_OWN := $(COMPACT_FLOW) FINAL=$(COMPACT_RESULTS) FINAL_VIEWS=$(COMPACT_VIEWS) OWN_BUILD=$(COMPACT_BUILD)/own \
  STAGE_BUILD=$(COMPACT_BUILD)/stage VIEWS_CHECK_BUILD=$(COMPACT_BUILD)/views_check \
  INTEGRATION_BUILD=$(COMPACT_BUILD)/integration HANDOFF_SOURCE=$(COMPACT_VIEWS) HANDOFF_BUILD=$(COMPACT_BUILD)/handoff \
  HANDOFF_DIR=handoff/compact HANDOFF_RELEASE=3.0 SIGNOFF_CONFIG=$(COMPACT_CONFIG) SIGNOFF_NAME=$(COMPACT_SIGNOFF_NAME) \
  INTEGRATION_DIE='$(COMPACT_TOP_DIE)' INTEGRATION_PLACES='$(COMPACT_TOP_PLACES)' \
  INTEGRATION_PICTURE=doc/integration_top_compact.png INTEGRATION_TABLES=doc/generated/integration_top_compact.rst \
  CELL_SHARES_UTILIZATION=61.9

COMPACT_CHECKS := clock-report scan-sim xcheck cell-shares stage-slack latency-sim register-fanout views-check worst-paths \
  integration-clock integration pictures congestion-map handoff-views handoff-check barred-cells power-units
.PHONY: $(addprefix compact-,$(COMPACT_CHECKS)) compact-function compact-whole compact-signoff
$(addprefix compact-,$(COMPACT_CHECKS)): fast-source
	@echo "$@: make $(@:compact-%=%) on the compact derivative"
	@$(MAKE) --no-print-directory $(@:compact-%=%) $(COMPACT_OWN)

# The bench at the derivative's period, with coverage and mutants
compact-function: fast-source
	@$(MAKE) --no-print-directory function $(COMPACT_OWN)

# The whole sign-off run on the derivative
compact-whole: fast-source
	@$(MAKE) --no-print-directory compact-final compact-views
	@$(MAKE) --no-print-directory $(addprefix $(COMPACT_BUILD)/handoff/,$(HANDOFF_FILES)) $(COMPACT_OWN)
	@echo "compact-whole: the whole sign-off run, into $(COMPACT_BUILD)/signoff/$(COMPACT_SIGNOFF_NAME)"
	$(MAKE) --no-print-directory signoff-whole $(COMPACT_OWN)

# The derivative's layout, its whole sign-off run and every own check, each run even after a failure
compact-signoff: fast-source
	@failed=""; \
	$(MAKE) --no-print-directory compact-whole || failed="$$failed sign-off"; \
	for check in $(filter-out handoff-views,$(COMPACT_CHECKS)) flow-check; do \
	  $(MAKE) --no-print-directory compact-$$check || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "compact-signoff: FAIL: $$failed"; exit 1; fi; \
	echo "compact-signoff: own checks passed; the sign-off verdict is the last line of its run"

# Worst setup slack by class: release 1.2's routed layout beside the derivative's placement and routed layout.
# Routed layouts are timed with the SS extraction of their views.
COMPACT_CLASSES := $(COMPACT_BUILD)/classes
COMPACT_CLASS_RUN = CLASS_ODB=$(1) CLASS_SDC=$(FUNC_SDC) CLASS_PARASITICS=$(2) CLASS_SPEF=$(3) \
  CLASS_TITLE='$(4)' CLASS_REPORT=$(COMPACT_CLASSES)/$(5).txt FLOW_HOME=$(FLOW_HOME) $(PNR_RUN) scripts/class_slack.tcl \
  > $(COMPACT_CLASSES)/$(5).log 2>&1 || (tail -5 $(COMPACT_CLASSES)/$(5).log; false)
.PHONY: compact-classes
compact-classes:
	mkdir -p $(COMPACT_CLASSES)
	$(call COMPACT_CLASS_RUN,$(METAL_FINAL)/6_final.odb,spef,$(METAL_VIEWS)/silkworm_ice_ss.spef,routed layout of 1.2,release_1.2)
	$(call COMPACT_CLASS_RUN,$(COMPACT_RESULTS)/3_place.odb,placement,,placement of the compact derivative,placed)
	$(call COMPACT_CLASS_RUN,$(COMPACT_RESULTS)/6_final.odb,spef,$(COMPACT_VIEWS)/silkworm_ice_ss.spef,routed layout of the compact derivative,routed)
	cat $(addprefix $(COMPACT_CLASSES)/,release_1.2.txt placed.txt routed.txt) > $(COMPACT_CLASSES)/classes.txt
	@echo "classes: report in $(COMPACT_CLASSES)/classes.txt"

# The derivative's floorplan and cell-shares checks must fail on 1.0's layout, which misses its outline target
COMPACT_OUTLINE_BAD := $(COMPACT_BUILD)/outline_bad
.PHONY: compact-outline-bad
compact-outline-bad:
	@test -f $(RESULTS)/2_floorplan.def -a -f $(RESULTS)/6_final.def || (echo "outline-bad: FAIL: no layout of 1.0 in $(RESULTS)"; false)
	mkdir -p $(COMPACT_OUTLINE_BAD)
	! CHECK_STAGE=floorplan CHECK_DEF=$(RESULTS)/2_floorplan.def CHECK_COUNTS=$(SYNTH_DIR)/counts.txt CHECK_LEFS="$(FLOW_LEFS)" \
	  CHECK_CONFIG="flow/config.mk flow/compact/config.mk" CHECK_POWER=flow/compact/power.tcl \
	  $(VIEW_RUN) scripts/check_floorplan.tcl > $(COMPACT_OUTLINE_BAD)/floorplan.log 2>&1
	grep '^FAIL synthesized cells .* fill 5[0-9.]*% of the core' $(COMPACT_OUTLINE_BAD)/floorplan.log
	test $$(grep -c '^FAIL' $(COMPACT_OUTLINE_BAD)/floorplan.log) -eq 1
	! python3 scripts/cell_shares.py $(RESULTS)/6_final.def --lef $(FLOW_LEFS) --outline-log $(FLOW_LOGS)/2_1_floorplan.log \
	  --utilization 61.9 > $(COMPACT_OUTLINE_BAD)/cell_shares.log 2>&1
	grep 'floorplan utilization 5[0-9.]*% is not within 0.5 points of 61.9%' $(COMPACT_OUTLINE_BAD)/cell_shares.log
	@echo "outline-bad: 1.0's layout missed the derivative's outline target in both checks, as it must"
