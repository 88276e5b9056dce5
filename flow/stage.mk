# Factor engine stage slack and the netlist latency simulation

STAGE_BUILD ?= build/stage
STAGE_SPEF ?= $(FINAL)/6_final.spef
STAGE_SLACK_BOUND ?= 100

include tools/stage.mk

.PHONY: stage-slack stage-slack-bad latency-sim latency-sim-bad latency-sim-diagonal-bad

# The routed layout is read in place and never remade here, so these targets name no flow output as a prerequisite.
STAGE_SLACK = STAGE_ODB=$(FINAL)/6_final.odb STAGE_SPEF=$(STAGE_SPEF) STAGE_SDC=$(FUNC_SDC) \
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

# Diagonal path of the specification, read request to write request counting both ends. The store registers
# reads and writes alike before its macros, so the path also takes 16 cycles from pin to pin.
LATENCY_DIAGONAL ?= 16
LATENCY_PORT_ARGS = +whiten_latency=$(LATENCY_WHITEN) +factor_latency=$(LATENCY_FACTOR) +factor_busy=$(LATENCY_FACTOR_BUSY)
LATENCY_ARGS = $(LATENCY_PORT_ARGS) +diagonal_latency=$(LATENCY_DIAGONAL)

LATENCY_NETLIST := $(STAGE_BUILD)/netlist/silkworm_ice.v
LATENCY_NETLIST_DEFINES = +define+LATENCY_NETLIST
LATENCY_MACRO_MODELS := $(wildcard models/*.sv)
LATENCY_KIT_CELLS := $(addprefix $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_, \
  AO_RVT_TT_201020.v INVBUF_RVT_TT_201020.v OA_RVT_TT_201020.v SEQ_RVT_TT_220101.v SIMPLE_RVT_TT_201020.v)

# Simulate the RTL and the routed netlist with the same stimulus, and compare their latencies
# The netlist's cells are renamed to the RVT flavor, the only one that the kit models, since every flavor of a
# cell has the same function.
latency-sim: $(FINAL_SOURCE)
	@test -f $(FINAL)/6_final.v || (echo "latency-sim: FAIL: $(FINAL)/6_final.v is missing"; false)
	mkdir -p $(dir $(LATENCY_NETLIST))
	@echo "latency-sim: RTL, into $(STAGE_BUILD)/rtl_sim"
	$(call LATENCY_BUILD,$(STAGE_BUILD)/rtl_sim,$(FINAL_RTL) $(LATENCY_MACRO_MODELS) $(LATENCY_KIT_CELLS) \
	  tests/latency_tb.sv) > $(STAGE_BUILD)/rtl_build.log 2>&1 || (tail -20 $(STAGE_BUILD)/rtl_build.log; false)
	$(call LATENCY_RUN,$(STAGE_BUILD)/rtl_sim) +view=rtl $(LATENCY_ARGS) > $(STAGE_BUILD)/latency_rtl.log 2>&1; \
	  status=$$?; grep '^latency' $(STAGE_BUILD)/latency_rtl.log | tail -14; exit $$status
	sed -E 's/(_ASAP7_75t_)(SL|L)\b/\1R/g' $(FINAL)/6_final.v > $(LATENCY_NETLIST)
	@echo "latency-sim: routed netlist, into $(STAGE_BUILD)/netlist_sim"
	$(call LATENCY_BUILD,$(STAGE_BUILD)/netlist_sim,$(LATENCY_NETLIST_RANDOM) $(LATENCY_NETLIST_DEFINES) \
	  $(LATENCY_NETLIST) $(LATENCY_KIT_CELLS) $(LATENCY_MACRO_MODELS) tests/latency_tb.sv) \
	  > $(STAGE_BUILD)/netlist_build.log 2>&1 || (tail -20 $(STAGE_BUILD)/netlist_build.log; false)
	$(call LATENCY_RUN,$(STAGE_BUILD)/netlist_sim) $(LATENCY_NETLIST_START) +view=netlist $(LATENCY_ARGS) \
	  > $(STAGE_BUILD)/latency_netlist.log 2>&1; status=$$?; grep '^latency' $(STAGE_BUILD)/latency_netlist.log | tail -12; \
	  exit $$status
	@echo "latency-sim: routed netlist in four states from X"
	$(LATENCY_FOUR_STATE) $(LATENCY_NETLIST_DEFINES) $(LATENCY_NETLIST) $(LATENCY_KIT_CELLS) $(LATENCY_MACRO_MODELS) \
	  tests/latency_tb.sv +view=four_state $(LATENCY_ARGS) > $(STAGE_BUILD)/latency_four_state.log 2>&1; status=$$?; \
	  grep '^latency' $(STAGE_BUILD)/latency_four_state.log | tail -3; exit $$status
	@for figure in whitening diagonal; do \
	  rtl=$$(sed -n "s/^latency: rtl $$figure//p" $(STAGE_BUILD)/latency_rtl.log); \
	  netlist=$$(sed -n "s/^latency: netlist $$figure//p" $(STAGE_BUILD)/latency_netlist.log); \
	  four_state=$$(sed -n "s/^latency: four_state $$figure//p" $(STAGE_BUILD)/latency_four_state.log); \
	  if [ -z "$$rtl" ] || [ "$$rtl" != "$$netlist" ] || [ "$$rtl" != "$$four_state" ]; then \
	    echo "latency-sim: FAIL: RTL $$figure$$rtl, netlist $$figure$$netlist, four states $$figure$$four_state"; \
	    exit 1; fi; \
	  echo "latency-sim: RTL and netlist agree: $$figure$$rtl"; \
	done
	@echo "latency-sim: PASS"

# The testbench must fail on a wrong whitening latency and on a wrong factorization time, and in the diagonal cases
latency-sim-bad: latency-sim latency-sim-diagonal-bad
	! $(call LATENCY_RUN,$(STAGE_BUILD)/netlist_sim) $(LATENCY_NETLIST_START) +view=netlist +whiten_latency=121 \
	  +factor_latency=$(LATENCY_FACTOR) +factor_busy=$(LATENCY_FACTOR_BUSY) +diagonal_latency=$(LATENCY_DIAGONAL) \
	  > $(STAGE_BUILD)/latency_bad_whiten.log 2>&1
	grep 'latency: FAIL' $(STAGE_BUILD)/latency_bad_whiten.log
	! $(call LATENCY_RUN,$(STAGE_BUILD)/rtl_sim) +view=rtl +whiten_latency=$(LATENCY_WHITEN) +factor_latency=9923 \
	  +diagonal_latency=$(LATENCY_DIAGONAL) > $(STAGE_BUILD)/latency_bad_factor.log 2>&1
	grep 'latency: FAIL' $(STAGE_BUILD)/latency_bad_factor.log
	@echo "latency-sim-bad: the testbench failed on both wrong figures, as it must"

# The testbench must fail on the RTL with the diagonal path one stage deeper, and on the netlist against 15 cycles.
# The fault moves the diagonal's write, its address and the issue blocks one cycle later and holds the result one
# more cycle, so the factorization stays correct. The unit benches' fault moves the write enable alone, which
# writes another pivot's word and stops the run at the store's rule checks before any latency is seen.
LATENCY_FAULT = $(STAGE_BUILD)/fault
LATENCY_LATE_DIAGONAL = -e 's/DIAG_STAGES - 2\]/DIAG_STAGES - 1]/g' \
  -e 's/DIAG_BLOCKS_SCALE = 7;/DIAG_BLOCKS_SCALE = 8;/' -e 's/DIAG_BLOCKS_UPDATE = 10;/DIAG_BLOCKS_UPDATE = 11;/' \
  -e 's/^  assign diag_v = \(.*\);$$/  logic [15:0] late_v; always_ff @(posedge gated_clk) late_v <= \1; assign diag_v = late_v;/'
LATENCY_DIAGONAL_LATE = $(shell expr $(LATENCY_DIAGONAL) + 1)
LATENCY_DIAGONAL_SHORT = $(shell expr $(LATENCY_DIAGONAL) - 1)

latency-sim-diagonal-bad: latency-sim
	mkdir -p $(LATENCY_FAULT)
	@echo "latency-sim-diagonal-bad: RTL with the diagonal path one stage deeper, into $(LATENCY_FAULT)/rtl_sim"
	sed $(LATENCY_LATE_DIAGONAL) rtl/ice_cholesky.sv > $(LATENCY_FAULT)/ice_cholesky.sv
	test $$(diff rtl/ice_cholesky.sv $(LATENCY_FAULT)/ice_cholesky.sv | grep -c '^>') -eq 7
	$(call LATENCY_BUILD,$(LATENCY_FAULT)/rtl_sim,$(subst rtl/ice_cholesky.sv,$(LATENCY_FAULT)/ice_cholesky.sv,$(RTL_FILES)) \
	  $(LATENCY_MACRO_MODELS) $(LATENCY_KIT_CELLS) tests/latency_tb.sv) > $(LATENCY_FAULT)/rtl_build.log 2>&1 \
	  || (tail -20 $(LATENCY_FAULT)/rtl_build.log; false)
	! $(call LATENCY_RUN,$(LATENCY_FAULT)/rtl_sim) +view=rtl $(LATENCY_ARGS) > $(LATENCY_FAULT)/latency_late_write.log 2>&1
	grep '^latency: rtl diagonal $(LATENCY_DIAGONAL_LATE) cycles,' $(LATENCY_FAULT)/latency_late_write.log
	! grep 'gives V' $(LATENCY_FAULT)/latency_late_write.log
	grep 'latency: FAIL' $(LATENCY_FAULT)/latency_late_write.log
	@echo "latency-sim-diagonal-bad: routed netlist against a diagonal path of $(LATENCY_DIAGONAL_SHORT) cycles"
	! $(call LATENCY_RUN,$(STAGE_BUILD)/netlist_sim) $(LATENCY_NETLIST_START) +view=netlist $(LATENCY_PORT_ARGS) \
	  +diagonal_latency=$(LATENCY_DIAGONAL_SHORT) > $(LATENCY_FAULT)/latency_short_limit.log 2>&1
	grep -m 1 'is $(LATENCY_DIAGONAL) cycles, not $(LATENCY_DIAGONAL_SHORT)' $(LATENCY_FAULT)/latency_short_limit.log
	test $$(grep -c 'cycles, not $(LATENCY_DIAGONAL_SHORT)' $(LATENCY_FAULT)/latency_short_limit.log) -eq \
	  $$(sed -n 's/^latency: netlist diagonal .*, \([0-9]*\) pivots.*/\1/p' $(STAGE_BUILD)/latency_netlist.log)
	grep 'latency: FAIL: netlist' $(LATENCY_FAULT)/latency_short_limit.log
	@echo "latency-sim-diagonal-bad: the testbench failed on the deeper diagonal path and on the short limit, as it must"
