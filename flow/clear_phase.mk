# Stand-in for the locked bench's counter-clear runs at the fast grade's period (design review, K6)
#
# The locked bench requests each counter clear at a cfg_clk falling edge that lies 0.45 to 0.55 of a clk
# period after a clk edge, so that every trial takes the register crossing in the same number of cycles.
# The register bridge captures the request at the next cfg_clk rising edge, 5 ns later: 4.92 periods at
# 1017.25 ps, which puts the capture mid-period, but 5.53 periods at 904.22 ps, which puts it from 0.02
# periods before to 0.08 after a clk edge, so that the crossing takes one cycle less in some trials and the
# sweep's model fails. This stand-in runs test=counters with a copy of the bench whose window alone is moved
# to 0.80 to 0.90 of a period: the request then lies 0.10 to 0.20 of a period from a clk edge, and the
# capture 0.33 to 0.43 of a period after one at 904.22 ps (0.72 to 0.82 at 1017.25 ps). Nothing else of
# the bench, the model or the design changes. The copy is made here at build time and never committed.
#
# It runs on the RTL at both periods, and on the grade's synthesized and routed netlists at 904.22 ps.
# It does not stand in for coverage or mutants, which stay open with the bench item.

include tools/bench.mk

PHASE_BUILD ?= $(FAST_BUILD)/clear_phase
PHASE_TB := $(PHASE_BUILD)/tb/silkworm_ice_tb.sv
PHASE_PERIOD_NS := $(shell python3 -c 'import json; print([c["period_ns"] for c in json.load(open("design_fast.json"))["clocks"] if c["port"] == "clk"][0])')
PHASE_RTL := $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' design_fast.json) \
  $(wildcard models/*.sv)
PHASE_KIT = $(addprefix $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_, \
  AO_RVT_TT_201020.v INVBUF_RVT_TT_201020.v OA_RVT_TT_201020.v SEQ_RVT_TT_220101.v SIMPLE_RVT_TT_201020.v)
PHASE_BENCH = $(METAL_SOURCE)/model/ice_model.sv $(METAL_SOURCE)/tb/ice_tb_pkg.sv
PHASE_SYNTH := $(FAST_BUILD)/flow/synth/silkworm_ice.v
PHASE_FINAL = $(FAST_RESULTS)/6_final.v
PHASE_PASS = grep -q '^BENCH PASS' $(1) && ! grep -q '^BENCH FAIL' $(1) && ! grep -q MISMATCH $(1)

.PHONY: fast-clear-phase fast-clear-phase-bad

# The copy of the bench: exactly the two lines of the window change
$(PHASE_TB): $(METAL_SOURCE)/design.json
	mkdir -p $(@D)
	sed -e 's/^  localparam real ALIGN_EARLIEST = 0\.45;$$/  localparam real ALIGN_EARLIEST = 0.80;/' \
	  -e 's/^  localparam real ALIGN_LATEST = 0\.55;$$/  localparam real ALIGN_LATEST = 0.90;/' \
	  $(METAL_SOURCE)/tb/silkworm_ice_tb.sv > $@.tmp
	test "$$(diff $(METAL_SOURCE)/tb/silkworm_ice_tb.sv $@.tmp | grep -c '^[<>]')" = 4 \
	  || (echo "clear-phase: FAIL: the bench's window lines were not found as expected"; rm -f $@.tmp; false)
	mv $@.tmp $@

fast-clear-phase: metal-source $(PHASE_TB)
	@test -f $(PHASE_SYNTH) || (echo "clear-phase: FAIL: $(PHASE_SYNTH) is missing"; false)
	@test -f $(PHASE_FINAL) || (echo "clear-phase: FAIL: $(PHASE_FINAL) is missing"; false)
	rm -rf $(PHASE_BUILD)/rtl_sim $(PHASE_BUILD)/synth_sim $(PHASE_BUILD)/final_sim $(PHASE_BUILD)/*.log
	@echo "clear-phase: the bench with the capture-phase window, RTL, into $(PHASE_BUILD)/rtl_sim"
	$(call BENCH_BUILD,$(PHASE_BUILD)/rtl_sim,$(PHASE_RTL) $(PHASE_KIT) $(PHASE_BENCH) $(PHASE_TB)) \
	  > $(PHASE_BUILD)/rtl_build.log 2>&1 || (tail -20 $(PHASE_BUILD)/rtl_build.log; false)
	for view in synth final; do \
	  sed -E 's/(_ASAP7_75t_)(SL|L)\b/\1R/g' $$([ $$view = synth ] && echo $(PHASE_SYNTH) || echo $(PHASE_FINAL)) \
	    > $(PHASE_BUILD)/$$view.v || exit 1; \
	  $(call BENCH_BUILD,$(PHASE_BUILD)/$${view}_sim,$(BENCH_NETLIST_RANDOM) $(PHASE_BUILD)/$$view.v $(PHASE_KIT) \
	    $(wildcard models/*.sv) $(PHASE_BENCH) $(PHASE_TB)) > $(PHASE_BUILD)/$${view}_build.log 2>&1 \
	    || { tail -20 $(PHASE_BUILD)/$${view}_build.log; exit 1; }; \
	done
	@echo "clear-phase: test=counters on the RTL at $(PHASE_PERIOD_NS) and 1.01725 ns, and on both netlists at $(PHASE_PERIOD_NS) ns"
	$(call BENCH_RUN,$(PHASE_BUILD)/rtl_sim,+test=counters +period_ns=$(PHASE_PERIOD_NS)) > $(PHASE_BUILD)/rtl_fast.log 2>&1 & \
	$(call BENCH_RUN,$(PHASE_BUILD)/rtl_sim,+test=counters +period_ns=1.01725) > $(PHASE_BUILD)/rtl_1.2.log 2>&1 & \
	$(call BENCH_RUN,$(PHASE_BUILD)/synth_sim,$(BENCH_NETLIST_START) +test=counters +period_ns=$(PHASE_PERIOD_NS)) \
	  > $(PHASE_BUILD)/synth_fast.log 2>&1 & \
	$(call BENCH_RUN,$(PHASE_BUILD)/final_sim,$(BENCH_NETLIST_START) +test=counters +period_ns=$(PHASE_PERIOD_NS)) \
	  > $(PHASE_BUILD)/final_fast.log 2>&1 & \
	wait
	@failed=""; for run in rtl_fast rtl_1.2 synth_fast final_fast; do \
	  if $(call PHASE_PASS,$(PHASE_BUILD)/$$run.log); then echo "clear-phase: $$run: BENCH PASS"; \
	  else echo "clear-phase: $$run: FAIL"; grep -m 3 'MISMATCH' $(PHASE_BUILD)/$$run.log; tail -3 $(PHASE_BUILD)/$$run.log; \
	    failed="$$failed $$run"; fi; \
	done; \
	if [ -n "$$failed" ]; then echo "clear-phase: FAIL:$$failed"; exit 1; fi
	@echo "clear-phase: PASS (a stand-in with the bench's window moved; the locked bench's items stay open)"

# The same run with the locked bench's own window must fail at the grade's period, as in K6
fast-clear-phase-bad: metal-source
	mkdir -p $(PHASE_BUILD)
	rm -rf $(PHASE_BUILD)/locked_sim
	$(call BENCH_BUILD,$(PHASE_BUILD)/locked_sim,$(PHASE_RTL) $(PHASE_KIT) $(PHASE_BENCH) $(METAL_SOURCE)/tb/silkworm_ice_tb.sv) \
	  > $(PHASE_BUILD)/locked_build.log 2>&1 || (tail -20 $(PHASE_BUILD)/locked_build.log; false)
	$(call BENCH_RUN,$(PHASE_BUILD)/locked_sim,+test=counters +period_ns=$(PHASE_PERIOD_NS)) > $(PHASE_BUILD)/locked_fast.log 2>&1; true
	grep -q '^BENCH FAIL' $(PHASE_BUILD)/locked_fast.log
	grep -m 1 'MISMATCH .* after a clear of all six' $(PHASE_BUILD)/locked_fast.log
	@echo "clear-phase-bad: the locked window failed test=counters at $(PHASE_PERIOD_NS) ns, as it must"
