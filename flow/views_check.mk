# Timing models against the flat block

VIEWS_CHECK_BUILD ?= build/views_check
VIEWS_CHECK_VIEWS ?= $(FINAL_VIEWS)
# Allow 5 ps between a port's slack through the model and in the flat block: run 005's views were 2.0 ps
# apart at worst, on an input whose long net the model sees as one capacitance, and the failing case moves a
# whole group by 20 ps.
VIEWS_CHECK_BOUND ?= 5

.PHONY: views-check views-check-bad

# Time one view at one corner in a session of its own
# The flat block goes first, since the model's session reads its slacks and reference arrivals. The arguments
# are view, corner, model, results folder and log.
VIEWS_CHECK_RUN = (CHECK_VIEW=$(1) CHECK_CORNER=$(2) CHECK_MODEL=$(3) CHECK_RESULTS=$(4) \
  CHECK_SDC=$(FUNC_SDC) CHECK_ODB=$(FINAL)/6_final.odb \
  CHECK_SPEF=$(VIEWS_CHECK_VIEWS)/silkworm_ice_$(subst S,s,$(subst F,f,$(2))).spef \
  CHECK_NETLIST=$(VIEWS_CHECK_VIEWS)/silkworm_ice.v CHECK_LEFS="$(FLOW_LEFS) $(VIEWS_CHECK_VIEWS)/silkworm_ice.lef" \
  CHECK_BOUND=$(VIEWS_CHECK_BOUND) FLOW_HOME=$(FLOW_HOME) $(PNR_RUN) scripts/check_views.tcl > $(4)/$(5) 2>&1; \
  status=$$?; grep '^views-check' $(4)/$(5); exit $$status)

# The views and the layout are read as they stand and never rebuilt here.
views-check:
	mkdir -p $(VIEWS_CHECK_BUILD)
	@failed=""; \
	echo "views-check: the flat block and the model at SS, then at FF, logs in $(VIEWS_CHECK_BUILD)"; \
	$(call VIEWS_CHECK_RUN,flat,SS,,$(VIEWS_CHECK_BUILD),flat_SS.log) || failed="$$failed flat-SS"; \
	$(call VIEWS_CHECK_RUN,model,SS,$(VIEWS_CHECK_VIEWS)/silkworm_ice_ss.lib,$(VIEWS_CHECK_BUILD),model_SS.log) || failed="$$failed SS"; \
	$(call VIEWS_CHECK_RUN,flat,FF,,$(VIEWS_CHECK_BUILD),flat_FF.log) || failed="$$failed flat-FF"; \
	$(call VIEWS_CHECK_RUN,model,FF,$(VIEWS_CHECK_VIEWS)/silkworm_ice_ff.lib,$(VIEWS_CHECK_BUILD),model_FF.log) || failed="$$failed FF"; \
	if [ -n "$$failed" ]; then echo "views-check: FAIL:$$failed"; exit 1; fi; \
	echo "views-check: PASS: both models within $(VIEWS_CHECK_BOUND) ps of the flat block"

# The check must fail on the slow model with the whitened stream's clock-to-output 20 ps longer, on the slow
# model without wht_tlast's clock-to-output, and on the fast corner given the slow model
VIEWS_BAD := $(VIEWS_CHECK_BUILD)/bad
VIEWS_EDIT = python3 tests/cases/views_bad/edit_arcs.py $(VIEWS_CHECK_VIEWS)/silkworm_ice_ss.lib
views-check-bad:
	mkdir -p $(VIEWS_BAD)
	$(VIEWS_EDIT) $(VIEWS_BAD)/silkworm_ice_ss_shifted.lib --pins wht_t --shift 20
	$(VIEWS_EDIT) $(VIEWS_BAD)/silkworm_ice_ss_dropped.lib --pins wht_tlast --drop
	@$(call VIEWS_CHECK_RUN,flat,SS,,$(VIEWS_BAD),flat_SS.log)
	@! $(call VIEWS_CHECK_RUN,model,SS,$(VIEWS_BAD)/silkworm_ice_ss_shifted.lib,$(VIEWS_BAD),shifted_SS.log)
	grep -q '^views-check: SS FAIL: wht_out setup, wht_out hold (worst difference' $(VIEWS_BAD)/shifted_SS.log
	@! $(call VIEWS_CHECK_RUN,model,SS,$(VIEWS_BAD)/silkworm_ice_ss_dropped.lib,$(VIEWS_BAD),dropped_SS.log)
	grep -q '^views-check: SS FAIL: wht_out setup, wht_out hold (worst difference' $(VIEWS_BAD)/dropped_SS.log
	grep -q '^views-check:   wht_tlast is timed in one view only' $(VIEWS_BAD)/dropped_SS.log
	@$(call VIEWS_CHECK_RUN,flat,FF,,$(VIEWS_BAD),flat_FF.log)
	@! $(call VIEWS_CHECK_RUN,model,FF,$(VIEWS_CHECK_VIEWS)/silkworm_ice_ss.lib,$(VIEWS_BAD),slow_model_FF.log)
	grep -q '^views-check: FF FAIL: .*(worst difference' $(VIEWS_BAD)/slow_model_FF.log
	@echo "views-check-bad: the shifted, the incomplete and the slow model at FF all failed, as they must"
