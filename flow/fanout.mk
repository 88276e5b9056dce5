# Fanout of the registers that drive most of the datapath

FANOUT_BUILD ?= $(STAGE_BUILD)
FANOUT_SPEF ?= $(FINAL)/6_final.spef

.PHONY: register-fanout register-fanout-bad

# The routed layout is read in place and never remade here.
FANOUT_REPORT_RUN = FANOUT_ODB=$(FINAL)/6_final.odb FANOUT_SPEF=$(FANOUT_SPEF) FANOUT_SDC=$(FUNC_SDC) \
  FANOUT_GROUPS=$(1) FANOUT_REPORT=$(2) FLOW_HOME=$(FLOW_HOME) $(PNR_RUN) scripts/register_fanout.tcl

register-fanout:
	mkdir -p $(FANOUT_BUILD)
	$(call FANOUT_REPORT_RUN,scripts/register_groups.txt,$(FANOUT_BUILD)/register_fanout.txt) \
	  > $(FANOUT_BUILD)/register_fanout.log 2>&1; status=$$?; grep '^register fanout' $(FANOUT_BUILD)/register_fanout.log; exit $$status

# A group that matches no register must fail the report
register-fanout-bad:
	mkdir -p $(FANOUT_BUILD)
	! $(call FANOUT_REPORT_RUN,tests/cases/register_fanout_bad/groups.txt,$(FANOUT_BUILD)/register_fanout_bad.txt) \
	  > $(FANOUT_BUILD)/register_fanout_bad.log 2>&1
	grep '^register fanout: FAIL: group missing matches no register' $(FANOUT_BUILD)/register_fanout_bad.log
	@echo "register-fanout-bad: the unmatched group failed the report, as it must"
