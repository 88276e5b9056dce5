# Integration notes and the trial top floorplan

INTEGRATION_BUILD ?= build/integration
INTEGRATION_LEF := $(FINAL_VIEWS)/silkworm_ice.lef
INTEGRATION_LEFS := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(INTEGRATION_LEF)
INTEGRATION_CASES := tests/cases/integration_bad

# Trial top: one column of four at N, sources to the west, the weight computation to the east
# The routing share and a pair of M8 straps (1.6 um wide, 1.6 um apart, like the block's own) size the channels.
# A derivative of another outline gives its own die, places and copies for the notes.
INTEGRATION_SHARE := 0.5
INTEGRATION_STRAPS := 4.8
INTEGRATION_DIE ?= 223.344 602.640
INTEGRATION_PLACES ?= ice_0 10.800 6.480 N ice_1 10.800 155.520 N ice_2 10.800 304.560 N ice_3 10.800 453.600 N
INTEGRATION_PICTURE ?= doc/integration_top.png
INTEGRATION_TABLES ?= doc/generated/integration_top.rst

.PHONY: integration integration-bad integration-doc integration-clock

# Stop at once when the hand-off abstract is missing, rather than rebuild the layout
define integration_lef_check
	@test -f $(INTEGRATION_LEF) || (echo "$(1): FAIL: $(INTEGRATION_LEF) is missing; run make views first"; false)
endef

# The trial top of the given places, with its DEF, picture and tables
INTEGRATION_RUN = INTEGRATION_LEFS="$(INTEGRATION_LEFS)" INTEGRATION_DIE="$(INTEGRATION_DIE)" INTEGRATION_PLACES="$(1)" \
  INTEGRATION_SHARE=$(INTEGRATION_SHARE) INTEGRATION_STRAPS=$(INTEGRATION_STRAPS) INTEGRATION_DEF=$(2) \
  INTEGRATION_IMAGE=$(3) INTEGRATION_TABLE=$(4) INTEGRATION_COMMAND="make integration" \
  $(VIEW_RUN) scripts/integration_top.tcl

# The picture and the tables replace those of the notes only when the check passes.
integration:
	$(call integration_lef_check,integration)
	@mkdir -p $(INTEGRATION_BUILD) doc/generated
	@echo "integration: trial top of four instances from $(INTEGRATION_LEF), log in $(INTEGRATION_BUILD)/top.log"
	@rm -f $(INTEGRATION_BUILD)/integration_top.png $(INTEGRATION_BUILD)/integration_top.rst
	@$(call INTEGRATION_RUN,$(INTEGRATION_PLACES),$(INTEGRATION_BUILD)/top.def,$(abspath $(INTEGRATION_BUILD))/integration_top.png,$(INTEGRATION_BUILD)/integration_top.rst) \
	  > $(INTEGRATION_BUILD)/top.log 2>&1; status=$$?; grep '^integration:' $(INTEGRATION_BUILD)/top.log; \
	  test $$status -eq 0 && grep -q '^integration: PASS' $(INTEGRATION_BUILD)/top.log
	@test $$(stat -c %s $(INTEGRATION_BUILD)/integration_top.png) -lt 200000 \
	  || (echo "integration: FAIL: the picture is 200 kB or more"; false)
	cp $(INTEGRATION_BUILD)/integration_top.png $(INTEGRATION_PICTURE)
	cp $(INTEGRATION_BUILD)/integration_top.rst $(INTEGRATION_TABLES)

# Each bad case must fail with exactly the faults that it expects
integration-bad:
	$(call integration_lef_check,integration-bad)
	@mkdir -p $(INTEGRATION_BUILD)/bad
	@for case in $(basename $(wildcard $(INTEGRATION_CASES)/*.places)); do \
	  name=$$(basename $$case); log=$(INTEGRATION_BUILD)/bad/$$name.log; \
	  echo "integration-bad: $$name, log in $$log"; \
	  if $(call INTEGRATION_RUN,$$(grep -v '^#' $$case.places),$(INTEGRATION_BUILD)/bad/$$name.def,$(abspath $(INTEGRATION_BUILD))/bad/$$name.png,) \
	    > $$log 2>&1; then echo "integration-bad: FAIL: $$name passed"; exit 1; fi; \
	  grep '^integration: FAIL: ' $$log | grep -v 'faults in the trial top' | sed 's/^integration: FAIL: //' > $$log.faults; \
	  if ! diff $$case.expected $$log.faults; then echo "integration-bad: FAIL: $$name failed for other reasons"; exit 1; fi; \
	  echo "integration-bad: $$name failed with its $$(wc -l < $$case.expected) expected faults"; \
	done; \
	test -n "$(wildcard $(INTEGRATION_CASES)/*.places)" || (echo "integration-bad: FAIL: no cases"; false)
	@echo "integration-bad: PASS"

# Pin, obstruction and supply tables of the hand-off abstract
integration-doc:
	$(call integration_lef_check,integration-doc)
	@mkdir -p doc/generated
	python3 scripts/lef_pins.py $(INTEGRATION_LEF) --out doc/generated/pins.rst --command "make integration-doc"

# Clock insertion delay at SS and FF on the final layout, with each corner's SPEF of the views
integration-clock:
	@test -f $(FINAL)/6_final.odb -a -f $(FINAL_VIEWS)/silkworm_ice_ss.spef -a -f $(FINAL_VIEWS)/silkworm_ice_ff.spef \
	  || (echo "integration-clock: FAIL: the final database or the views' SPEF is missing"; false)
	@mkdir -p $(INTEGRATION_BUILD)
	CLOCK_ODB=$(FINAL)/6_final.odb CLOCK_SPEF=$(FINAL_VIEWS)/silkworm_ice_ss.spef $(CLOCK_REPORT) > $(INTEGRATION_BUILD)/clock_ss.txt 2>&1; \
	  status=$$?; grep '^clock report' $(INTEGRATION_BUILD)/clock_ss.txt; exit $$status
	CLOCK_ODB=$(FINAL)/6_final.odb CLOCK_SPEF=$(FINAL_VIEWS)/silkworm_ice_ff.spef CLOCK_CORNER=FF $(CLOCK_REPORT) \
	  > $(INTEGRATION_BUILD)/clock_ff.txt 2>&1; status=$$?; grep '^clock report' $(INTEGRATION_BUILD)/clock_ff.txt; exit $$status
