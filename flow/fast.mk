# Speed grade of release 2.0: release 1.2's function at 1105.92 MHz, in a layout of its own

# The grade takes 1.2's sources, its bench with the correction of release 2.1, and its own constraints, settings and hooks, in a build folder of its
# own. Each variable below overrides one of the flow's, whose defaults build releases 1.0 to 1.2.
FAST_BUILD ?= build/fast
FAST_CONFIG := signoff/silkworm_ice_fast.toml
FAST_SDC_FILES := $(wildcard constraints/fast/*.sdc)
FAST_HOOKS := FLOORPLAN_HOOKS='flow/fast/config.mk flow/fast/pins.tcl handoff/silkworm_ice.lef tools/fast_layout.mk \
    flow/fast/place_repair.tcl tools/fast_repair.tcl' \
  CLOCK_HOOKS='flow/fast/clock.mk flow/fast/post_cts.tcl flow/fast/spares_registers.tcl tools/fast_repair.tcl' \
  ROUTE_HOOKS='flow/fast/clock.mk flow/fast/route.mk tools/fast_repair.tcl' \
  DETAIL_HOOKS='flow/fast/route.mk tools/fast_route_repair.tcl tools/fast_repair.tcl' \
  FINISH_HOOKS='flow/fast/route.mk'
FAST_FLOW := DESIGN_SOURCE=design_fast.json FLOW_BUILD=$(FAST_BUILD)/flow EQUIV_BUILD=$(FAST_BUILD)/equiv \
  FLOW_CONFIG=flow/fast/config.mk FLOW_SDC=constraints/fast/silkworm_ice_fast.layout.sdc \
  FUNC_SDC=constraints/fast/silkworm_ice_fast.func.sdc COMMON_SDC=constraints/fast/silkworm_ice_fast.common.sdc \
  SDC_FILES='$(FAST_SDC_FILES)' $(FAST_HOOKS) \
  EARLY_CONFIG=$(FAST_CONFIG) SIGNOFF_BUILD=$(FAST_BUILD)/signoff

# The flow's steps on the grade, as fast-synth, fast-place and so on
FAST_STEPS := synth floorplan place cts grt route final views flow-check early equivalence
.PHONY: $(addprefix fast-,$(FAST_STEPS))
$(addprefix fast-,$(FAST_STEPS)): fast-source
	@echo "$@: make $(@:fast-%=%) on the fast grade, FLOW_BUILD=$(FAST_BUILD)/flow"
	@$(MAKE) --no-print-directory $(@:fast-%=%) $(FAST_FLOW)

# Own checks, pictures and hand-off views on the grade's final layout
FAST_RESULTS := $(abspath $(FAST_BUILD)/flow/orfs)/results/asap7/silkworm_ice/base
FAST_VIEWS := $(FAST_BUILD)/flow/views
FAST_SIGNOFF_NAME := silkworm_ice_fast
FAST_OWN := $(FAST_FLOW) FINAL=$(FAST_RESULTS) FINAL_VIEWS=$(FAST_VIEWS) OWN_BUILD=$(FAST_BUILD)/own \
  STAGE_BUILD=$(FAST_BUILD)/stage VIEWS_CHECK_BUILD=$(FAST_BUILD)/views_check INTEGRATION_BUILD=$(FAST_BUILD)/integration \
  HANDOFF_SOURCE=$(FAST_VIEWS) HANDOFF_BUILD=$(FAST_BUILD)/handoff HANDOFF_DIR=handoff/fast HANDOFF_RELEASE=2.0 \
  SIGNOFF_CONFIG=$(FAST_CONFIG) SIGNOFF_NAME=$(FAST_SIGNOFF_NAME) WORST_SDC_PREFIX=constraints/fast/silkworm_ice_fast
FAST_CHECKS := clock-report scan-sim xcheck cell-shares stage-slack latency-sim register-fanout views-check worst-paths \
  integration-clock pictures handoff-views handoff-check barred-cells
.PHONY: $(addprefix fast-,$(FAST_CHECKS)) fast-function fast-whole fast-signoff
$(addprefix fast-,$(FAST_CHECKS)): fast-source
	@echo "$@: make $(@:fast-%=%) on the fast grade"
	@$(MAKE) --no-print-directory $(@:fast-%=%) $(FAST_OWN)

# The bench at the grade's period, with coverage and mutants, as CI runs it
fast-function: fast-source
	@$(MAKE) --no-print-directory function $(FAST_OWN)

# The whole sign-off run on the grade
fast-whole: fast-source
	@$(MAKE) --no-print-directory fast-final fast-views
	@$(MAKE) --no-print-directory $(addprefix $(FAST_BUILD)/handoff/,$(HANDOFF_FILES)) $(FAST_OWN)
	@echo "fast-whole: the whole sign-off run, into $(FAST_BUILD)/signoff/$(FAST_SIGNOFF_NAME)"
	$(MAKE) --no-print-directory signoff-whole $(FAST_OWN)

# The grade's layout, its whole sign-off run and every own check, each run even after a failure
fast-signoff: fast-source
	@failed=""; \
	$(MAKE) --no-print-directory fast-whole || failed="$$failed sign-off"; \
	for check in $(filter-out handoff-views,$(FAST_CHECKS)) spares-report flow-check pins-bad bench-phase bench-phase-bad bench-faults; do \
	  $(MAKE) --no-print-directory fast-$$check || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "fast-signoff: FAIL:$$failed"; exit 1; fi; \
	echo "fast-signoff: own checks passed; the sign-off verdict is the last line of its run"

# The spare array as the clock-tree step placed it
FAST_CTS_LOG := $(abspath $(FAST_BUILD)/flow/orfs)/logs/asap7/silkworm_ice/base/4_1_cts.log
.PHONY: fast-spares-report
fast-spares-report:
	@test -f $(FAST_CTS_LOG) || (echo "spares-report: FAIL: no clock-tree log at $(FAST_CTS_LOG)"; false)
	@grep '^spares: ' $(FAST_CTS_LOG) | grep -v '^spares: grid point\|^spares: group '
	@grep -c '^spares: group ' $(FAST_CTS_LOG) | sed 's/^/spares-report: groups beside the register file: /'
	@grep -q '^spares: logic cell to the nearest group centre' $(FAST_CTS_LOG) \
	  && grep -q '^spares: .* groups beside the register file gained' $(FAST_CTS_LOG) \
	  && ! grep -q '^spares: FAIL' $(FAST_CTS_LOG) \
	  || (echo "spares-report: FAIL: the clock-tree log lacks the array's summary or reports a failure"; false)
	@echo "spares-report: PASS"

# The pin script must fail on an abstract that lacks one pin
FAST_PINS_BAD := $(FAST_BUILD)/pins_bad
.PHONY: fast-pins-bad
fast-pins-bad:
	@test -f $(FAST_RESULTS)/2_floorplan.odb || (echo "pins-bad: FAIL: no floorplan at $(FAST_RESULTS)"; false)
	mkdir -p $(FAST_PINS_BAD)
	sed -f tests/cases/pins_bad/drop.sed handoff/silkworm_ice.lef > $(FAST_PINS_BAD)/silkworm_ice.lef
	! cmp -s handoff/silkworm_ice.lef $(FAST_PINS_BAD)/silkworm_ice.lef
	printf 'read_db %s\nsource flow/fast/pins.tcl\n' $(FAST_RESULTS)/2_floorplan.odb > $(FAST_PINS_BAD)/session.tcl
	! SILKWORM_PIN_SOURCE=$(FAST_PINS_BAD)/silkworm_ice.lef $(PNR_RUN) $(FAST_PINS_BAD)/session.tcl > $(FAST_PINS_BAD)/session.log 2>&1
	grep 'port reg_ack has no pin' $(FAST_PINS_BAD)/session.log
	@echo "pins-bad: the abstract without reg_ack's pin failed, as it must"

# Worst setup slack by class at the grade's period: release 1.2's placement and routed layout before,
# the grade's after. Routed layouts are timed with the SS extraction of their views.
FAST_CLASSES := $(FAST_BUILD)/classes
CLASS_RUN = CLASS_ODB=$(1) CLASS_SDC=constraints/fast/silkworm_ice_fast.func.sdc CLASS_PARASITICS=$(2) CLASS_SPEF=$(3) \
  CLASS_TITLE='$(4)' CLASS_REPORT=$(FAST_CLASSES)/$(5).txt FLOW_HOME=$(FLOW_HOME) $(PNR_RUN) scripts/class_slack.tcl \
  > $(FAST_CLASSES)/$(5).log 2>&1 || (tail -5 $(FAST_CLASSES)/$(5).log; false)
.PHONY: fast-classes fast-classes-bad
fast-classes:
	mkdir -p $(FAST_CLASSES)
	$(call CLASS_RUN,$(RESULTS)/3_place.odb,placement,,placement of 1.0 and 1.2 at 904.22 ps,before_placed)
	$(call CLASS_RUN,$(METAL_FINAL)/6_final.odb,spef,$(METAL_VIEWS)/silkworm_ice_ss.spef,routed layout of 1.2 at 904.22 ps,before_routed)
	$(call CLASS_RUN,$(FAST_RESULTS)/3_place.odb,placement,,placement of the fast grade,after_placed)
	$(call CLASS_RUN,$(FAST_RESULTS)/6_final.odb,spef,$(FAST_VIEWS)/silkworm_ice_ss.spef,routed layout of the fast grade,after_routed)
	cat $(addprefix $(FAST_CLASSES)/,before_placed.txt before_routed.txt after_placed.txt after_routed.txt) > $(FAST_CLASSES)/classes.txt
	@echo "classes: report in $(FAST_CLASSES)/classes.txt"

# The report must fail on a routed layout without its parasitics
fast-classes-bad:
	mkdir -p $(FAST_CLASSES)
	! $(call CLASS_RUN,$(FAST_RESULTS)/6_final.odb,spef,$(FAST_CLASSES)/missing.spef,no parasitics,bad)
	grep -q 'class slack: FAIL: no readable CLASS_SPEF' $(FAST_CLASSES)/bad.log
	@echo "classes-bad: the layout without parasitics failed, as it must"
