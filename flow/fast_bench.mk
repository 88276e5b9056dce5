# Top-level bench of the fast grade: release 1.2's bench with the capture-edge correction (design review, K6)

include tools/bench.mk

FAST_SOURCE := $(FAST_BUILD)/source
FAST_BENCH_PATCH := eco/capture_edge.patch
FAST_TB := $(FAST_SOURCE)/tb/silkworm_ice_tb.sv

.PHONY: fast-source fast-bench-phase fast-bench-phase-bad fast-bench-faults

fast-source: $(FAST_TB)

# Copy 1.2's bench and apply the correction, which touches that one file alone
$(FAST_TB): $(METAL_SOURCE)/design.json $(call by_content,fast_source,$(FAST_BENCH_PATCH))
	rm -rf $(FAST_SOURCE)
	mkdir -p $(FAST_SOURCE)/tb
	test "$$(grep '^+++ ' $(FAST_BENCH_PATCH))" = "+++ b/tb/silkworm_ice_tb.sv" \
	  || (echo "fast-source: FAIL: $(FAST_BENCH_PATCH) must change tb/silkworm_ice_tb.sv alone"; false)
	cp $(METAL_SOURCE)/tb/silkworm_ice_tb.sv $(FAST_SOURCE)/tb/
	patch -p1 -s -d $(FAST_SOURCE) < $(FAST_BENCH_PATCH)
	@echo "fast-source: $(FAST_TB) holds release 1.2's bench with the capture-edge correction"

# Sources of the bench's own runs below
PHASE_BUILD ?= $(FAST_BUILD)/bench_phase
PHASE_PERIOD_NS := $(shell python3 -c 'import json; print([c["period_ns"] for c in json.load(open("design_fast.json"))["clocks"] if c["port"] == "clk"][0])')
PHASE_PERIODS := 0.85 $(PHASE_PERIOD_NS) 0.95 1.01725 1.05 1.10
PHASE_RTL := $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' design_fast.json) \
  $(wildcard models/*.sv)
PHASE_KIT = $(addprefix $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_, \
  AO_RVT_TT_201020.v INVBUF_RVT_TT_201020.v OA_RVT_TT_201020.v SEQ_RVT_TT_220101.v SIMPLE_RVT_TT_201020.v)
PHASE_BENCH = $(METAL_SOURCE)/model/ice_model.sv $(METAL_SOURCE)/tb/ice_tb_pkg.sv
PHASE_REGS := $(METAL_SOURCE)/rtl/ice_regs.sv
PHASE_PASS = grep -q '^BENCH PASS' $(1) && ! grep -q '^BENCH FAIL' $(1) && ! grep -q MISMATCH $(1)
PHASE_FAIL = grep -q '^BENCH FAIL' $(1) && grep -q MISMATCH $(1)

# Build the bench into $(1) with the RTL $(2) and the bench file $(3)
PHASE_SIM = $(call BENCH_BUILD,$(1),$(2) $(PHASE_KIT) $(PHASE_BENCH) $(3)) > $(1).log 2>&1 || (tail -20 $(1).log; false)

# The corrected bench passes test=counters at the grade's period, at 1.2's and at four more
fast-bench-phase: fast-source
	rm -rf $(PHASE_BUILD)/fixed $(PHASE_BUILD)/fixed_*.log
	mkdir -p $(PHASE_BUILD)
	@echo "bench-phase: the corrected bench on the RTL, into $(PHASE_BUILD)/fixed"
	$(call PHASE_SIM,$(PHASE_BUILD)/fixed,$(PHASE_RTL),$(FAST_TB))
	@echo "bench-phase: test=counters at $(PHASE_PERIODS) ns"
	for period in $(PHASE_PERIODS); do \
	  $(call BENCH_RUN,$(PHASE_BUILD)/fixed,+test=counters +period_ns=$$period) > $(PHASE_BUILD)/fixed_$$period.log 2>&1 & \
	done; wait
	@failed=""; for period in $(PHASE_PERIODS); do \
	  log=$(PHASE_BUILD)/fixed_$$period.log; \
	  if $(call PHASE_PASS,$$log); then echo "bench-phase: $$period ns: BENCH PASS"; \
	  else echo "bench-phase: $$period ns: FAIL"; grep -m 3 MISMATCH $$log; tail -3 $$log; failed="$$failed $$period"; fi; \
	  grep 'counters: .* cleared in \|counters: all six cleared together' $$log | sed 's/^/bench-phase:   /' | cut -c1-200; \
	done; \
	if [ -n "$$failed" ]; then echo "bench-phase: FAIL at$$failed ns"; exit 1; fi
	@echo "bench-phase: PASS"

# The uncorrected bench fails test=counters at the grade's period, as in K6
fast-bench-phase-bad: metal-source
	rm -rf $(PHASE_BUILD)/locked $(PHASE_BUILD)/locked_*.log
	mkdir -p $(PHASE_BUILD)
	$(call PHASE_SIM,$(PHASE_BUILD)/locked,$(PHASE_RTL),$(METAL_SOURCE)/tb/silkworm_ice_tb.sv)
	$(call BENCH_RUN,$(PHASE_BUILD)/locked,+test=counters +period_ns=$(PHASE_PERIOD_NS)) \
	  > $(PHASE_BUILD)/locked_$(PHASE_PERIOD_NS).log 2>&1; true
	$(call PHASE_FAIL,$(PHASE_BUILD)/locked_$(PHASE_PERIOD_NS).log)
	grep -m 1 'MISMATCH .* after a clear of all six' $(PHASE_BUILD)/locked_$(PHASE_PERIOD_NS).log | cut -c1-200
	@echo "bench-phase-bad: the uncorrected bench failed test=counters at $(PHASE_PERIOD_NS) ns, as it must"

# Planted faults of the clears, each in a copy of the register file, against the corrected bench at
# the grade's period. The clear of all six that drops its own cycle's events, and the one a cycle
# late, must fail it. The other two are only reported against it: at the ports a clear that drops its
# own cycle's event equals a correct clear one cycle later, which the interface allows, and OVERRUN
# cannot count from the ports. The register file's unit bench must reject both instead.
FAULT_OWN := s/counter_q\[i\] <= 16.(count_event\[i\]);/counter_q[i] <= 0;/
FAULT_ALL := s/counter_q\[i\] <= 16.(count_event\[i\]);/counter_q[i] <= count_event[i] \&\& !clear_all;/
FAULT_OVERRUN := s/|| clear_all;/|| (clear_all \&\& i != 3);/
FAULT_LATE := s/^  assign clear_all = \(.*\);$$/  logic clear_all_now;\n  assign clear_all_now = \1;\n  always_ff @(posedge clk) clear_all <= clear_all_now;/
FAULTS_CAUGHT := all late
FAULTS_REPORTED := own overrun

fast-bench-faults: fast-source
	rm -rf $(PHASE_BUILD)/faults
	mkdir -p $(PHASE_BUILD)/faults
	sed -e '$(FAULT_OWN)' $(PHASE_REGS) > $(PHASE_BUILD)/faults/own.sv
	sed -e '$(FAULT_ALL)' $(PHASE_REGS) > $(PHASE_BUILD)/faults/all.sv
	sed -e '$(FAULT_OVERRUN)' $(PHASE_REGS) > $(PHASE_BUILD)/faults/overrun.sv
	sed -e '$(FAULT_LATE)' $(PHASE_REGS) > $(PHASE_BUILD)/faults/late.sv
	for fault in $(FAULTS_CAUGHT) $(FAULTS_REPORTED); do \
	  ! cmp -s $(PHASE_REGS) $(PHASE_BUILD)/faults/$$fault.sv || { echo "bench-faults: FAIL: the $$fault fault changed nothing"; exit 1; }; \
	done
	@echo "bench-faults: building one bench for each fault"
	for fault in $(FAULTS_CAUGHT) $(FAULTS_REPORTED); do \
	  ( $(call PHASE_SIM,$(PHASE_BUILD)/faults/$$fault,$(subst $(PHASE_REGS),$(PHASE_BUILD)/faults/$$fault.sv,$(PHASE_RTL)),$(FAST_TB)) ) & \
	done; wait
	for fault in $(FAULTS_CAUGHT) $(FAULTS_REPORTED); do \
	  $(call BENCH_RUN,$(PHASE_BUILD)/faults/$$fault,+test=counters +period_ns=$(PHASE_PERIOD_NS)) \
	    > $(PHASE_BUILD)/faults/$$fault.run.log 2>&1 & \
	done; wait
	@failed=""; for fault in $(FAULTS_CAUGHT); do \
	  log=$(PHASE_BUILD)/faults/$$fault.run.log; \
	  if $(call PHASE_FAIL,$$log); then echo "bench-faults: $$fault: BENCH FAIL, $$(grep -c MISMATCH $$log) mismatches, as it must"; \
	    grep -m 1 MISMATCH $$log | cut -c1-200; \
	  else echo "bench-faults: $$fault: FAIL: the bench did not reject it"; tail -3 $$log; failed="$$failed $$fault"; fi; \
	done; \
	for fault in $(FAULTS_REPORTED); do \
	  echo "bench-faults: $$fault: $$(grep -m 1 -o '^BENCH [A-Z]*' $(PHASE_BUILD)/faults/$$fault.run.log || echo no verdict), not judged here"; \
	done; \
	echo "bench-faults: the register file's unit bench against the same faults"; \
	$(MAKE) -C $(METAL_SOURCE) --no-print-directory unit-benches-faults > $(PHASE_BUILD)/faults/unit.log 2>&1 \
	  && grep -q 'unit-benches-faults: register file whose clear drops the event of its own cycle' $(PHASE_BUILD)/faults/unit.log \
	  && grep -q 'unit-benches-faults: register file whose clear of all six leaves OVERRUN' $(PHASE_BUILD)/faults/unit.log \
	  && grep -q 'unit-benches-faults: PASS' $(PHASE_BUILD)/faults/unit.log \
	  && echo "bench-faults: own, overrun: the unit bench rejected both" \
	  || { tail -5 $(PHASE_BUILD)/faults/unit.log; failed="$$failed unit-bench"; }; \
	if [ -n "$$failed" ]; then echo "bench-faults: FAIL:$$failed"; exit 1; fi
	@echo "bench-faults: PASS"
