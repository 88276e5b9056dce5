# Factor engine stage slack and the netlist latency simulation

STAGE_BUILD ?= build/stage
STAGE_SPEF ?= $(RESULTS)/6_final.spef
STAGE_SLACK_BOUND ?= 100

include tools/stage.mk

.PHONY: stage-slack stage-slack-bad latency-sim latency-sim-bad

# The routed layout is read in place and never remade here, so these targets name no flow output as a prerequisite.
STAGE_SLACK = STAGE_ODB=$(RESULTS)/6_final.odb STAGE_SPEF=$(STAGE_SPEF) STAGE_SDC=constraints/silkworm_ice.func.sdc \
  FLOW_HOME=$(FLOW_HOME) $(PNR_RUN) scripts/stage_slack.tcl

stage-slack:
	mkdir -p $(STAGE_BUILD)
	STAGE_SLACK_BOUND=$(STAGE_SLACK_BOUND) STAGE_REPORT=$(STAGE_BUILD)/stage_slack.txt $(STAGE_SLACK) \
	  > $(STAGE_BUILD)/stage_slack.log 2>&1; status=$$?; \
	  grep '^stage slack' $(STAGE_BUILD)/stage_slack.log | tail -3; exit $$status

# The check must fail on a bound tightened to 5 ps
stage-slack-bad:
	mkdir -p $(STAGE_BUILD)
	! STAGE_SLACK_BOUND=5 STAGE_REPORT=$(STAGE_BUILD)/stage_slack_bad.txt $(STAGE_SLACK) > $(STAGE_BUILD)/stage_slack_bad.log 2>&1
	grep '^stage slack: FAIL' $(STAGE_BUILD)/stage_slack_bad.txt
	@echo "stage-slack-bad: the check failed on the tightened bound, as it must"

# Whitening latency of the microarchitecture, and the factorization seen at the ports from the last SRS beat:
# 2 cycles to beat_last, 2 to sym_done, 4 to pass_start, 9,259 for the pass at one lane, 3 to factor_start,
# 648 to factor_done (647 busy) and 6 to est_tready.
LATENCY_WHITEN ?= 120
LATENCY_FACTOR ?= 9924
LATENCY_FACTOR_BUSY ?= 647
LATENCY_ARGS = +whiten_latency=$(LATENCY_WHITEN) +factor_latency=$(LATENCY_FACTOR) +factor_busy=$(LATENCY_FACTOR_BUSY)

LATENCY_NETLIST := $(STAGE_BUILD)/netlist/silkworm_ice.v
LATENCY_NETLIST_DEFINES = +define+LATENCY_NETLIST
LATENCY_MACRO_MODELS := $(wildcard models/*.sv)
LATENCY_KIT_CELLS := $(addprefix $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_, \
  AO_RVT_TT_201020.v INVBUF_RVT_TT_201020.v OA_RVT_TT_201020.v SEQ_RVT_TT_220101.v SIMPLE_RVT_TT_201020.v)

# Simulate the RTL and the routed netlist with the same stimulus, and compare their latencies
# The netlist's cells are renamed to the RVT flavor, the only one that the kit models, since every flavor of a
# cell has the same function.
latency-sim:
	@test -f $(RESULTS)/6_final.v || (echo "latency-sim: FAIL: $(RESULTS)/6_final.v is missing"; false)
	mkdir -p $(dir $(LATENCY_NETLIST))
	@echo "latency-sim: RTL, into $(STAGE_BUILD)/rtl_sim"
	$(call LATENCY_BUILD,$(STAGE_BUILD)/rtl_sim,$(RTL_FILES) $(LATENCY_MACRO_MODELS) $(LATENCY_KIT_CELLS) \
	  tests/latency_tb.sv) > $(STAGE_BUILD)/rtl_build.log 2>&1 || (tail -20 $(STAGE_BUILD)/rtl_build.log; false)
	$(call LATENCY_RUN,$(STAGE_BUILD)/rtl_sim) +view=rtl $(LATENCY_ARGS) > $(STAGE_BUILD)/latency_rtl.log 2>&1; \
	  status=$$?; grep '^latency' $(STAGE_BUILD)/latency_rtl.log | tail -6; exit $$status
	sed -E 's/(_ASAP7_75t_)(SL|L)\b/\1R/g' $(RESULTS)/6_final.v > $(LATENCY_NETLIST)
	@echo "latency-sim: routed netlist, into $(STAGE_BUILD)/netlist_sim"
	$(call LATENCY_BUILD,$(STAGE_BUILD)/netlist_sim,$(LATENCY_NETLIST_RANDOM) $(LATENCY_NETLIST_DEFINES) \
	  $(LATENCY_NETLIST) $(LATENCY_KIT_CELLS) $(LATENCY_MACRO_MODELS) tests/latency_tb.sv) \
	  > $(STAGE_BUILD)/netlist_build.log 2>&1 || (tail -20 $(STAGE_BUILD)/netlist_build.log; false)
	$(call LATENCY_RUN,$(STAGE_BUILD)/netlist_sim) $(LATENCY_NETLIST_START) +view=netlist $(LATENCY_ARGS) \
	  > $(STAGE_BUILD)/latency_netlist.log 2>&1; status=$$?; grep '^latency' $(STAGE_BUILD)/latency_netlist.log | tail -5; \
	  exit $$status
	@echo "latency-sim: routed netlist in four states from X"
	$(LATENCY_FOUR_STATE) $(LATENCY_NETLIST_DEFINES) $(LATENCY_NETLIST) $(LATENCY_KIT_CELLS) $(LATENCY_MACRO_MODELS) \
	  tests/latency_tb.sv +view=four_state $(LATENCY_ARGS) > $(STAGE_BUILD)/latency_four_state.log 2>&1; status=$$?; \
	  grep '^latency' $(STAGE_BUILD)/latency_four_state.log | tail -2; exit $$status
	@rtl=$$(sed -n 's/^latency: rtl whitening//p' $(STAGE_BUILD)/latency_rtl.log); \
	netlist=$$(sed -n 's/^latency: netlist whitening//p' $(STAGE_BUILD)/latency_netlist.log); \
	four_state=$$(sed -n 's/^latency: four_state whitening//p' $(STAGE_BUILD)/latency_four_state.log); \
	if [ -z "$$rtl" ] || [ "$$rtl" != "$$netlist" ] || [ "$$rtl" != "$$four_state" ]; then \
	  echo "latency-sim: FAIL: RTL whitening$$rtl, netlist whitening$$netlist, four states whitening$$four_state"; \
	  exit 1; fi; \
	echo "latency-sim: PASS: RTL and netlist both whitening$$rtl"

# The testbench must fail on a wrong whitening latency and on a wrong factorization time
latency-sim-bad: latency-sim
	! $(call LATENCY_RUN,$(STAGE_BUILD)/netlist_sim) $(LATENCY_NETLIST_START) +view=netlist +whiten_latency=121 \
	  +factor_latency=$(LATENCY_FACTOR) +factor_busy=$(LATENCY_FACTOR_BUSY) > $(STAGE_BUILD)/latency_bad_whiten.log 2>&1
	grep 'latency: FAIL' $(STAGE_BUILD)/latency_bad_whiten.log
	! $(call LATENCY_RUN,$(STAGE_BUILD)/rtl_sim) +view=rtl +whiten_latency=$(LATENCY_WHITEN) +factor_latency=9923 \
	  > $(STAGE_BUILD)/latency_bad_factor.log 2>&1
	grep 'latency: FAIL' $(STAGE_BUILD)/latency_bad_factor.log
	@echo "latency-sim-bad: the testbench failed on both wrong figures, as it must"
