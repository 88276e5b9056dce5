# Worst paths of a sign-off run

WORST_SOURCE ?= $(SIGNOFF_BUILD)/$(SIGNOFF_NAME)
WORST_BUILD = $(REPORTS)/worst_paths
# Constraints of each mode, as constraints/silkworm_ice.func.sdc
WORST_SDC_PREFIX ?= constraints/silkworm_ice

# Mode, corner, check and path count of each section
WORST_SECTIONS := func:SS:setup:5 func:FF:hold:5 shift:SS:setup:1 shift:FF:hold:1

.PHONY: worst-paths worst-paths-bad

# Time each section in a session of its own, then join them: $(1) sign-off folder, $(2) report, $(3) work folder
# A section fails the whole report unless it ends on its own PASS line and its session exited cleanly.
WORST_PATHS = mkdir -p $(3); failed=""; \
  for section in $(WORST_SECTIONS); do \
    set -- $$(echo $$section | tr : ' '); \
    name=$$1_$$2_$$3; \
    echo "worst-paths: $$3 in $$1 mode at $$2, from $(1)"; \
    rm -f $(3)/$$name.txt; \
    WORST_SIGNOFF=$(1) WORST_MODE=$$1 WORST_CORNER=$$2 WORST_CHECK=$$3 WORST_COUNT=$$4 WORST_REPORT=$(3)/$$name.txt \
      WORST_SETTINGS=$(SEPARATE_INPUTS) WORST_SDC_PREFIX=$(WORST_SDC_PREFIX) FLOW_HOME=$(FLOW_HOME) timeout 600 $(PNR_RUN) scripts/worst_paths.tcl > $(3)/$$name.log 2>&1; \
    status=$$?; \
    if [ $$status -ne 0 ]; then echo "worst paths: the session ended with status $$status" >> $(3)/$$name.txt; fi; \
    grep '^worst paths: ' $(3)/$$name.log | tail -1; \
  done; \
  echo "Worst paths of $(1), times in ps" > $(2); \
  for section in $(WORST_SECTIONS); do \
    set -- $$(echo $$section | tr : ' '); \
    name=$$1_$$2_$$3; \
    if tail -1 $(3)/$$name.txt 2>/dev/null | grep -q "^worst paths: $$3 $$1 $$2: PASS$$"; then \
      echo >> $(2); cat $(3)/$$name.txt >> $(2); \
    else \
      echo "worst-paths: section $$name is missing or failed, log in $(3)/$$name.log" | tee -a $(2); \
      failed="$$failed $$name"; \
    fi; \
  done; \
  if [ -n "$$failed" ]; then echo "worst paths: FAIL:$$failed" | tee -a $(2); exit 1; fi; \
  echo "worst paths: PASS" | tee -a $(2)

worst-paths:
	@$(call WORST_PATHS,$(WORST_SOURCE),$(REPORTS)/worst_paths.txt,$(WORST_BUILD))
	@echo "worst-paths: report in $(REPORTS)/worst_paths.txt"

# An empty sign-off folder must fail every section, and one without the fast parasitics the two hold sections
WORST_PARTIAL = $(WORST_BUILD)/bad/partial
worst-paths-bad:
	mkdir -p $(WORST_BUILD)/bad/empty $(WORST_PARTIAL)/parasitics
	@! ($(call WORST_PATHS,$(WORST_BUILD)/bad/empty,$(WORST_BUILD)/bad/empty.txt,$(WORST_BUILD)/bad/empty_work)) \
	  > $(WORST_BUILD)/bad/empty.log 2>&1
	cat $(WORST_BUILD)/bad/empty.log
	grep -q 'final.def is missing' $(WORST_BUILD)/bad/empty_work/func_SS_setup.log
	grep -q '^worst paths: FAIL: func_SS_setup func_FF_hold shift_SS_setup shift_FF_hold$$' $(WORST_BUILD)/bad/empty.txt
	for part in layout liberty timing; do ln -sfn $(abspath $(WORST_SOURCE))/$$part $(WORST_PARTIAL)/$$part; done
	ln -sfn $(abspath $(WORST_SOURCE))/parasitics/SS.spef $(WORST_PARTIAL)/parasitics/SS.spef
	@! ($(call WORST_PATHS,$(WORST_PARTIAL),$(WORST_BUILD)/bad/partial.txt,$(WORST_BUILD)/bad/partial_work)) \
	  > $(WORST_BUILD)/bad/partial.log 2>&1
	cat $(WORST_BUILD)/bad/partial.log
	grep -q 'FF.spef is missing' $(WORST_BUILD)/bad/partial_work/func_FF_hold.log
	grep -q '^worst paths: FAIL: func_FF_hold shift_FF_hold$$' $(WORST_BUILD)/bad/partial.txt
	@echo "worst-paths-bad: the empty folder failed every section and the partial one both hold sections, as they must"
