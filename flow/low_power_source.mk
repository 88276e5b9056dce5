# Low-power revision (releases 4.0 to 4.2): sources of its own

include tools/low_power_sim.mk

LOW_POWER_BUILD ?= build/low_power
LOW_POWER_SOURCE := $(LOW_POWER_BUILD)/source
LOW_POWER_PATCH := eco/low_power.patch
EXPONENT_PATCH := eco/covariance_exponent.patch
THRESHOLD_PATCH := eco/exponent_threshold.patch
INTERFERENCE_PATCH := eco/interference_test.patch

# Sources of releases 4.0 and 4.1 with the corrected bench and its interference test, the test's
# failing cases
LOW_POWER_RELEASE := $(LOW_POWER_BUILD)/source_4.0
LOW_POWER_PREVIOUS := $(LOW_POWER_BUILD)/source_4.1

# 1.2's sources are the inputs of its copy: the RTL, bench, model and macro models, and both patches
LOW_POWER_BASE := $(ECO_PATCH) $(METAL_PATCH) $(FAST_BENCH_PATCH) $(shell find rtl tb model models tests -type f 2>/dev/null | sort)

.PHONY: low-power-source low-power-duty low-power-duty-bad low-power-duty-revision low-power-bench \
  low-power-unit-gates low-power-unit-gates-open low-power-unit-gates-drop low-power-unit-gates-reset \
  low-power-duty-reset-bad low-power-interference low-power-interference-bad

low-power-source: $(LOW_POWER_SOURCE)/design.json

# Copy 1.2's sources, apply release 4.0, list the files that it adds after the clock gate, and put in the
# corrected bench with the interference test. Release 4.1's sources are that copy with the exponent patch,
# and release 4.2's are 4.1's with the exponent's threshold.
$(LOW_POWER_SOURCE)/design.json: $(call by_content,low_power_source,$(LOW_POWER_PATCH) $(EXPONENT_PATCH) \
  $(THRESHOLD_PATCH) $(INTERFERENCE_PATCH) $(LOW_POWER_BASE)) | $(METAL_SOURCE)/design.json $(FAST_TB)
	rm -rf $(LOW_POWER_SOURCE) $(LOW_POWER_RELEASE) $(LOW_POWER_PREVIOUS)
	mkdir -p $(LOW_POWER_BUILD)
	cp -a $(METAL_SOURCE) $(LOW_POWER_RELEASE)
	test -z "$$(grep '^+++ ' $(LOW_POWER_PATCH) | grep -v '^+++ b/rtl/')" \
	  || (echo "low-power-source: FAIL: $(LOW_POWER_PATCH) must change rtl/ alone"; false)
	patch -p1 -s -d $(LOW_POWER_RELEASE) < $(LOW_POWER_PATCH)
	python3 -c 'import json, os, sys; path = sys.argv[1]; design = json.load(open(path)); \
	  files = design["files"]; root = os.path.dirname(path); \
	  added = sorted("rtl/" + f for f in os.listdir(root + "/rtl") if "rtl/" + f not in files); \
	  at = files.index("rtl/ice_clock_gate.sv") + 1; design["files"] = files[:at] + added + files[at:]; \
	  json.dump(design, open(path, "w"), indent=1); print("low-power-source: added", " ".join(added) or "no file")' \
	  $(LOW_POWER_RELEASE)/design.json
	cp $(FAST_TB) $(LOW_POWER_RELEASE)/tb/silkworm_ice_tb.sv
	test -z "$$(grep '^+++ ' $(INTERFERENCE_PATCH) | grep -v '^+++ b/tb/silkworm_ice_tb.sv')" \
	  || (echo "low-power-source: FAIL: $(INTERFERENCE_PATCH) must change tb/silkworm_ice_tb.sv alone"; false)
	patch -p1 -s -d $(LOW_POWER_RELEASE) < $(INTERFERENCE_PATCH)
	@echo "low-power-source: $(LOW_POWER_RELEASE) holds release 4.0's sources with the corrected bench"
	cp -a $(LOW_POWER_RELEASE) $(LOW_POWER_PREVIOUS)
	for patch in $(EXPONENT_PATCH) $(THRESHOLD_PATCH); do \
	  test -z "$$(grep '^+++ ' $$patch | grep -v '^+++ b/\(rtl\|model\|tests\)/\|^+++ b/tb/ice_tb_pkg.sv')" \
	    || { echo "low-power-source: FAIL: $$patch must change rtl/, model/, tests/ and tb/ice_tb_pkg.sv alone"; exit 1; }; \
	done
	patch -p1 -s -d $(LOW_POWER_PREVIOUS) < $(EXPONENT_PATCH)
	@echo "low-power-source: $(LOW_POWER_PREVIOUS) holds release 4.1's sources with the corrected bench"
	cp -a $(LOW_POWER_PREVIOUS) $(LOW_POWER_SOURCE)
	patch -p1 -s -d $(LOW_POWER_SOURCE) < $(THRESHOLD_PATCH)
	touch $@
	@echo "low-power-source: $(LOW_POWER_SOURCE) holds release 4.2's sources"

# Sources of the simulations below. The kit models one flavor of its cells, the RVT one, so the strong
# gate's LVT name is given to a copy of its RVT model; every flavor of a cell has the same function.
LOW_POWER_KIT := $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
LOW_POWER_CELLS := $(LOW_POWER_BUILD)/cells/asap7sc7p5t_SEQ_LVT_TT_220101.v
LOW_POWER_BENCH_BASE := $(METAL_SOURCE)/model/ice_model.sv $(METAL_SOURCE)/tb/ice_tb_pkg.sv $(FAST_TB)
low_power_bench = $(if $(filter $(METAL_SOURCE),$(1)),$(LOW_POWER_BENCH_BASE),$(addprefix $(1)/,model/ice_model.sv \
  tb/ice_tb_pkg.sv tb/silkworm_ice_tb.sv))
LOW_POWER_BENCH := $(call low_power_bench,$(LOW_POWER_SOURCE))
LOW_POWER_MODELS := $(wildcard models/*.sv)
low_power_rtl = $$(python3 -c 'import json, sys; print(" ".join(sys.argv[2] + "/" + f for f in json.load(open(sys.argv[1]))["files"]))' \
  $(1)/design.json $(1))

$(LOW_POWER_CELLS): $(LOW_POWER_KIT)
	mkdir -p $(@D)
	( echo '`timescale 1ns/10ps'; echo '`celldefine'; \
	  sed -n '/^module ICGx8DC_ASAP7_75t_R /,/^endmodule/p' $< | sed 's/_ASAP7_75t_R /_ASAP7_75t_L /'; \
	  echo '`endcelldefine' ) > $@
	grep -q '^module ICGx8DC_ASAP7_75t_L ' $@

# Duty of each macro clock pin and candidate bank on the workload, 1.2's and the revision's
LOW_POWER_DUTY := $(LOW_POWER_BUILD)/duty
DUTY_FILES := tests/duty_monitor.sv tests/duty_bind.sv
DUTY_ARGS := +test=workload +period_ns=1.01725
DUTY_CHECK = grep -q '^BENCH PASS' $(1) && ! grep -q '^BENCH FAIL' $(1) && grep -q '^duty: PASS' $(1) \
  && ! grep -q '^duty: FAIL' $(1)

# Build the bench with the monitor: $(call duty_build,folder,sources folder,defines)
duty_build = $(call low_power_build,silkworm_ice_tb,$(1),$(3) $(call low_power_rtl,$(2)) $(LOW_POWER_MODELS) \
  $(LOW_POWER_KIT) $(LOW_POWER_CELLS) $(call low_power_bench,$(2)) $(DUTY_FILES))

# Run it and judge the run: $(call duty_run,folder,plusargs,name)
duty_run = echo "duty: running $(2) on $(1)"; \
  $(call low_power_run,silkworm_ice_tb,$(1),$(2) +duty_report=$(LOW_POWER_DUTY)/$(3).txt,$(LOW_POWER_DUTY)/$(3).log); \
  grep '^duty: \|^BENCH' $(LOW_POWER_DUTY)/$(3).log

low-power-duty: $(FAST_TB) $(METAL_SOURCE)/design.json $(LOW_POWER_CELLS)
	mkdir -p $(LOW_POWER_DUTY)
	rm -f $(LOW_POWER_DUTY)/duty.txt
	@echo "duty: building 1.2's RTL with the monitor into $(LOW_POWER_DUTY)/base"
	@$(call duty_build,$(LOW_POWER_DUTY)/base,$(METAL_SOURCE),)
	@$(call duty_run,$(LOW_POWER_DUTY)/base,$(DUTY_ARGS),duty)
	@$(call DUTY_CHECK,$(LOW_POWER_DUTY)/duty.log) \
	  || { echo "low-power-duty: FAIL: see $(LOW_POWER_DUTY)/duty.log"; rm -f $(LOW_POWER_DUTY)/duty.txt; false; }
	@echo "low-power-duty: PASS, table in $(LOW_POWER_DUTY)/duty.txt"

# A run of no test sends nothing, and must fail both on the bench's verdict and on its empty counts
low-power-duty-bad: low-power-duty
	@$(call duty_run,$(LOW_POWER_DUTY)/base,+test=none +period_ns=1.01725,bad); true
	! ($(call DUTY_CHECK,$(LOW_POWER_DUTY)/bad.log))
	grep -q '^BENCH FAIL' $(LOW_POWER_DUTY)/bad.log
	grep -q '^duty: FAIL: no load or no clock pulse in u_res_store.u_ram_0 clk' $(LOW_POWER_DUTY)/bad.log
	@echo "low-power-duty-bad: the run without traffic failed, as it must"

# The revision must load every bank in the same cycles as 1.2, and clock each gated pin and bank
# exactly in the cycles that it loads; only the SRS input registers stay ungated
DUTY_COMPARE = awk 'function key() { k = $$1; for (i = 2; i <= NF - 6; i++) k = k " " $$i; return k } \
  FNR == 1 { window[FILENAME] = $$2; next } FNR == 2 { next } \
  FNR == NR { base[key()] = $$(NF - 3); next } \
  { name = key(); rows++; \
    if (base[name] != $$(NF - 3)) { print "duty: FAIL: " name " loads " $$(NF - 3) " times, 1.2 " base[name]; bad++ } \
    if (name !~ /^u_srs_rx/ && $$(NF - 1) != $$(NF - 3)) { print "duty: FAIL: " name " is clocked " $$(NF - 1) " times for " $$(NF - 3) " loads"; bad++ } } \
  END { if (window[ARGV[1]] != window[ARGV[2]]) { print "duty: FAIL: windows of " window[ARGV[1]] " and " window[ARGV[2]] " cycles"; bad++ } \
    if (rows < 25) { print "duty: FAIL: only " rows " rows"; bad++ } exit bad > 0 }' $(1) $(2)

low-power-duty-revision: $(LOW_POWER_SOURCE)/design.json $(FAST_TB) $(LOW_POWER_CELLS)
	@test -f $(LOW_POWER_DUTY)/duty.txt || { echo "low-power-duty-revision: FAIL: run make low-power-duty first"; false; }
	rm -f $(LOW_POWER_DUTY)/duty_revision.txt
	@echo "duty: building the revision's RTL with the monitor into $(LOW_POWER_DUTY)/revision"
	@$(call duty_build,$(LOW_POWER_DUTY)/revision,$(LOW_POWER_SOURCE),+define+LOW_POWER)
	@$(call duty_run,$(LOW_POWER_DUTY)/revision,$(DUTY_ARGS),duty_revision)
	@$(call DUTY_CHECK,$(LOW_POWER_DUTY)/duty_revision.log) \
	  || { echo "low-power-duty-revision: FAIL: see $(LOW_POWER_DUTY)/duty_revision.log"; false; }
	@grep -q '^duty: reset: [1-9][0-9]* cycles of the core reset, 54 gates checked open in each' \
	  $(LOW_POWER_DUTY)/duty_revision.log || { echo "low-power-duty-revision: FAIL: the gates were not checked in reset"; false; }
	@$(call DUTY_COMPARE,$(LOW_POWER_DUTY)/duty.txt,$(LOW_POWER_DUTY)/duty_revision.txt)
	@echo "low-power-duty-revision: PASS, every load as in 1.2, every gate open exactly in its loads and in every" \
	  "cycle of the core reset"

# Close the despreader's pair gates in reset, as one of the sign-off run's mutants does. The change is made
# in the generate loop, so it closes all eight pair gates and not the third alone, and each must be named.
DUTY_RESET_SOURCE := $(LOW_POWER_DUTY)/reset_bad_source
DUTY_RESET_BAD := s/\.enable    ((sum_valid \&\& sum_pair == 3'(p)) || !rst_n)/.enable    (sum_valid \&\& sum_pair == 3'(p))/

low-power-duty-reset-bad: $(LOW_POWER_SOURCE)/design.json $(FAST_TB) $(LOW_POWER_CELLS)
	rm -rf $(DUTY_RESET_SOURCE) $(LOW_POWER_DUTY)/reset_bad.txt
	mkdir -p $(LOW_POWER_DUTY)
	cp -a $(LOW_POWER_SOURCE) $(DUTY_RESET_SOURCE)
	sed -e "$(DUTY_RESET_BAD)" $(LOW_POWER_SOURCE)/rtl/ice_despread.sv > $(DUTY_RESET_SOURCE)/rtl/ice_despread.sv
	test "$$(diff $(LOW_POWER_SOURCE)/rtl/ice_despread.sv $(DUTY_RESET_SOURCE)/rtl/ice_despread.sv | grep -c '^[<>]')" = 2 \
	  || { echo "low-power-duty-reset-bad: FAIL: the pair gate's enable was not changed on exactly one line"; false; }
	@echo "duty: building the revision's RTL with the pair gates closed in reset into $(LOW_POWER_DUTY)/reset_bad"
	@$(call duty_build,$(LOW_POWER_DUTY)/reset_bad,$(DUTY_RESET_SOURCE),+define+LOW_POWER)
	@$(call duty_run,$(LOW_POWER_DUTY)/reset_bad,$(DUTY_ARGS),reset_bad); true
	! ($(call DUTY_CHECK,$(LOW_POWER_DUTY)/reset_bad.log))
	grep -q '^duty: FAIL: u_despread.g_pair\[2\].u_clock_gate closed in reset' $(LOW_POWER_DUTY)/reset_bad.log
	test $$(grep -c '^duty: FAIL: ' $(LOW_POWER_DUTY)/reset_bad.log) = 8
	test $$(grep -c '^duty: FAIL: u_despread.g_pair\[[0-7]\].u_clock_gate closed in reset' $(LOW_POWER_DUTY)/reset_bad.log) = 8
	@echo "low-power-duty-reset-bad: the pair gates closed in reset failed the monitor, as they must"

# The revision's top-level bench on its RTL: every run of its list at 1.2's period
LOW_POWER_BENCH_RUNS := $(LOW_POWER_BUILD)/bench
LOW_POWER_TESTS := $(shell python3 -c 'import json, sys; print(" ".join(a.replace(" ", ",") for a in json.load(open(sys.argv[1]))["bench"]["plusargs"]))' \
  design_low_power.json)
LOW_POWER_PERIOD_NS := 1.01725
LOW_POWER_JOBS ?= 4

low-power-bench: $(LOW_POWER_SOURCE)/design.json $(FAST_TB) $(LOW_POWER_CELLS)
	rm -rf $(LOW_POWER_BENCH_RUNS)
	mkdir -p $(LOW_POWER_BENCH_RUNS)
	@echo "low-power-bench: building the bench on the revision's RTL into $(LOW_POWER_BENCH_RUNS)/sim"
	@$(call low_power_build,silkworm_ice_tb,$(LOW_POWER_BENCH_RUNS)/sim,$(call low_power_rtl,$(LOW_POWER_SOURCE)) \
	  $(LOW_POWER_MODELS) $(LOW_POWER_KIT) $(LOW_POWER_CELLS) $(LOW_POWER_BENCH))
	@echo "low-power-bench: running $(words $(LOW_POWER_TESTS)) tests at $(LOW_POWER_PERIOD_NS) ns, $(LOW_POWER_JOBS) at a time"
	@echo $(LOW_POWER_TESTS) | tr ' ' '\n' | xargs -P $(LOW_POWER_JOBS) -I {} sh -c \
	  'args=$$(echo {} | tr , " "); name=$$(echo {} | tr -c "a-z0-9\n" _); \
	  $(call low_power_run,silkworm_ice_tb,$(LOW_POWER_BENCH_RUNS)/sim,$$args +period_ns=$(LOW_POWER_PERIOD_NS),$(LOW_POWER_BENCH_RUNS)/$$name.log); \
	  echo "low-power-bench: $$args: $$(grep -m 1 -o "^BENCH [A-Z]*" $(LOW_POWER_BENCH_RUNS)/$$name.log || echo no verdict)"'
	@failed=""; for test in $(LOW_POWER_TESTS); do \
	  log=$(LOW_POWER_BENCH_RUNS)/$$(echo $$test | tr -c "a-z0-9\n" _).log; \
	  grep -q '^BENCH PASS' $$log && ! grep -q '^BENCH FAIL' $$log && ! grep -q MISMATCH $$log || failed="$$failed $$test"; \
	done; \
	grep -h '^FIGURE' $(LOW_POWER_BENCH_RUNS)/_test_workload.log | sed 's/^/low-power-bench: workload /'; \
	if [ -n "$$failed" ]; then echo "low-power-bench: FAIL:$$failed"; exit 1; fi
	@echo "low-power-bench: PASS, every test on the revision's RTL"

# Interference whitening: the bench's three fixed cases of strong interference on release 4.2's
# sources, on release 4.1's, which must fail (a) on the correlation and clamp pivots in (b) and (c),
# and case (a) on release 4.0's, which must clamp every subband
INTERFERENCE_RUNS := $(LOW_POWER_BUILD)/interference
INTERFERENCE_TESTS := +test=interference,+case=a +test=interference,+case=b +test=interference,+case=c
INTERFERENCE_OLDEST := +test=interference,+case=a

# Build the bench on the sources in $(2) into $(1), and run each test of $(3)
interference_run = echo "interference: building the bench on $(2) into $(1)"; \
  $(call low_power_build,silkworm_ice_tb,$(1),$(call low_power_rtl,$(2)) $(LOW_POWER_MODELS) $(LOW_POWER_KIT) \
    $(LOW_POWER_CELLS) $(call low_power_bench,$(2))); \
  for test in $(3); do \
    args=$$(echo $$test | tr , ' '); log=$(1)$$(echo $$test | tr -c 'a-z0-9\n' _).log; \
    $(call low_power_run,silkworm_ice_tb,$(1),$$args +period_ns=$(LOW_POWER_PERIOD_NS),$$log); \
    echo "interference: $$args: $$(grep -m 1 -o '^BENCH [A-Z]*' $$log || echo no verdict)"; \
    grep -h 'interference: RESULT' $$log || echo "interference: $$args: no result line"; \
  done

# A case's log in folder $(1): $(call interference_log,folder,case)
interference_log = $(1)_test_interference__case_$(2).log

low-power-interference: $(LOW_POWER_SOURCE)/design.json $(LOW_POWER_CELLS)
	rm -rf $(INTERFERENCE_RUNS)/mended*
	mkdir -p $(INTERFERENCE_RUNS)
	@$(call interference_run,$(INTERFERENCE_RUNS)/mended,$(LOW_POWER_SOURCE),$(INTERFERENCE_TESTS))
	@for case in a b c; do \
	  log=$(call interference_log,$(INTERFERENCE_RUNS)/mended,$$case); \
	  grep -q '^BENCH PASS' $$log && ! grep -q '^BENCH FAIL' $$log && ! grep -q MISMATCH $$log \
	    && grep -q "interference: RESULT case $$case .* clamped 0000 .* verdict pass " $$log \
	    || { echo "low-power-interference: FAIL: case $$case, see $$log"; exit 1; }; \
	done
	@echo "low-power-interference: PASS, cases a, b and c on release 4.2's sources"

low-power-interference-bad: $(LOW_POWER_SOURCE)/design.json $(LOW_POWER_CELLS)
	rm -rf $(INTERFERENCE_RUNS)/release_4.*
	mkdir -p $(INTERFERENCE_RUNS)
	@$(call interference_run,$(INTERFERENCE_RUNS)/release_4.1,$(LOW_POWER_PREVIOUS),$(INTERFERENCE_TESTS))
	@$(call interference_run,$(INTERFERENCE_RUNS)/release_4.0,$(LOW_POWER_RELEASE),$(INTERFERENCE_OLDEST))
	@failed=""; \
	log=$(call interference_log,$(INTERFERENCE_RUNS)/release_4.1,a); \
	grep -q '^BENCH FAIL' $$log && ! grep -q '^BENCH PASS' $$log \
	  && grep -q 'interference: RESULT case a .* clamped 0000 .* verdict correlation ' $$log \
	  || failed="$$failed 4.1-a"; \
	for case in b c; do \
	  log=$(call interference_log,$(INTERFERENCE_RUNS)/release_4.1,$$case); \
	  grep -q '^BENCH FAIL' $$log && ! grep -q '^BENCH PASS' $$log \
	    && grep -q "interference: RESULT case $$case .* verdict clamp " $$log \
	    || failed="$$failed 4.1-$$case"; \
	done; \
	log=$(call interference_log,$(INTERFERENCE_RUNS)/release_4.0,a); \
	grep -q '^BENCH FAIL' $$log && ! grep -q '^BENCH PASS' $$log \
	  && grep -q 'interference: RESULT case a .* clamped 1111 .* verdict clamp ' $$log \
	  || failed="$$failed 4.0-a"; \
	if [ -n "$$failed" ]; then echo "low-power-interference-bad: FAIL: not failing as it must:$$failed"; exit 1; fi
	@echo "low-power-interference-bad: release 4.1 failed case a on the correlation and clamped pivots in b and c," \
	  "and release 4.0 clamped every subband in case a, as they must"

# Range of the whitener on release 4.2's sources: the interference case with two and three sources at
# levels 16 to 22.5 dB in steps of 0.5 dB, 1,200 case seeds a level. It takes about 2.5 hours at 14 runs
# at a time, so make signoff leaves it out.
RANGE_RUNS := $(INTERFERENCE_RUNS)/range
RANGE_SEEDS ?= 1200
RANGE_JOBS ?= 14

.PHONY: low-power-interference-range
low-power-interference-range: $(LOW_POWER_SOURCE)/design.json $(LOW_POWER_CELLS)
	rm -rf $(RANGE_RUNS)
	mkdir -p $(RANGE_RUNS)
	@echo "interference-range: building the bench on $(LOW_POWER_SOURCE) into $(RANGE_RUNS)/sim"
	@$(call low_power_build,silkworm_ice_tb,$(RANGE_RUNS)/sim,$(call low_power_rtl,$(LOW_POWER_SOURCE)) \
	  $(LOW_POWER_MODELS) $(LOW_POWER_KIT) $(LOW_POWER_CELLS) $(call low_power_bench,$(LOW_POWER_SOURCE)))
	python3 scripts/interference_range.py --logs $(RANGE_RUNS)/logs --table $(RANGE_RUNS)/table.csv \
	  --runs $(RANGE_SEEDS) --jobs $(RANGE_JOBS) \
	  --command '$(call low_power_run,silkworm_ice_tb,$(RANGE_RUNS)/sim,{args} +period_ns=$(LOW_POWER_PERIOD_NS),{log})'

# Port energies: the despreader's largest sum of each subband against the sums of the residual words it
# writes, in every symbol of the exponent run, on release 4.1 and on a copy whose close total loses bit 2
ENERGY_RUNS := $(LOW_POWER_BUILD)/energy
ENERGY_FILES := tests/energy_monitor.sv tests/energy_bind.sv
ENERGY_BAD := s/^    close_total <= port_total;$$/    close_total <= port_total \& ~56'h4;/
ENERGY_CHECK = grep -q '^BENCH PASS' $(1) && ! grep -q '^BENCH FAIL' $(1) && grep -q '^energy: PASS' $(1) \
  && ! grep -q '^energy: FAIL' $(1)

# Build the bench with the monitor on the sources in $(2) into $(1), and run the exponent test into $(1).log
energy_run = echo "energy: building the bench with the monitor on $(2) into $(1)"; \
  $(call low_power_build,silkworm_ice_tb,$(1),$(call low_power_rtl,$(2)) $(LOW_POWER_MODELS) $(LOW_POWER_KIT) \
    $(LOW_POWER_CELLS) $(call low_power_bench,$(2)) $(ENERGY_FILES)); \
  $(call low_power_run,silkworm_ice_tb,$(1),+test=exponent +period_ns=$(LOW_POWER_PERIOD_NS),$(1).log); \
  grep '^energy: \|^BENCH' $(1).log

.PHONY: low-power-energy low-power-energy-bad
low-power-energy: $(LOW_POWER_SOURCE)/design.json $(LOW_POWER_CELLS)
	mkdir -p $(ENERGY_RUNS)
	@$(call energy_run,$(ENERGY_RUNS)/mended,$(LOW_POWER_SOURCE))
	@$(call ENERGY_CHECK,$(ENERGY_RUNS)/mended.log) || { echo "low-power-energy: FAIL: see $(ENERGY_RUNS)/mended.log"; false; }
	@echo "low-power-energy: PASS"

low-power-energy-bad: $(LOW_POWER_SOURCE)/design.json $(LOW_POWER_CELLS)
	rm -rf $(ENERGY_RUNS)/bad_source
	mkdir -p $(ENERGY_RUNS)
	cp -a $(LOW_POWER_SOURCE) $(ENERGY_RUNS)/bad_source
	sed -e "$(ENERGY_BAD)" $(LOW_POWER_SOURCE)/rtl/ice_despread.sv > $(ENERGY_RUNS)/bad_source/rtl/ice_despread.sv
	test "$$(diff $(LOW_POWER_SOURCE)/rtl/ice_despread.sv $(ENERGY_RUNS)/bad_source/rtl/ice_despread.sv | grep -c '^[<>]')" = 2 \
	  || { echo "low-power-energy-bad: FAIL: the close total was not changed on exactly one line"; false; }
	@$(call energy_run,$(ENERGY_RUNS)/bad,$(ENERGY_RUNS)/bad_source); true
	! ($(call ENERGY_CHECK,$(ENERGY_RUNS)/bad.log))
	grep -q '^energy: FAIL: symbol [0-9]* subband [0-3]: the despreader gives' $(ENERGY_RUNS)/bad.log
	@echo "low-power-energy-bad: the close total without bit 2 failed the monitor, as it must"

# Unit bench of the macro wrappers: each macro clock pin pulses in exactly the cycles with an access
LOW_POWER_UNITS := $(LOW_POWER_BUILD)/units
GATES_RTL = $(addprefix $(LOW_POWER_SOURCE)/rtl/,ice_clock_gate.sv ice_macro_clock_gate.sv)
GATES_WRAPPERS = $(addprefix $(LOW_POWER_SOURCE)/rtl/,ice_res_ram.sv ice_cov_ram.sv)
GATES_SOURCES = $(LOW_POWER_MODELS) $(LOW_POWER_KIT) $(LOW_POWER_CELLS) $(GATES_RTL)
GATES_PINS := u_res.u_macro.clk u_cov.u_macro.rclk u_cov.u_macro.wclk

# Planted faults of the wrappers' copies: every macro gate held open, and every one opened a cycle late
GATES_OPEN := s/\.enable    (\(ce\|rd_en\|wr_en\) || !rst_n)/.enable    (1'b1)/
GATES_LATE_RES := s/^  logic         data_clk;$$/  logic         data_clk;\n  logic         late_ce;\n  always_ff @(posedge clk) late_ce <= ce;/; \
  s/\.enable    (ce || !rst_n)/.enable    (late_ce || !rst_n)/
GATES_LATE_COV := s/^  logic write_clk;$$/  logic write_clk;\n  logic read_late;\n  logic write_late;\n  always_ff @(posedge clk) read_late <= rd_en;\n  always_ff @(posedge clk) write_late <= wr_en;/; \
  s/\.enable    (rd_en || !rst_n)/.enable    (read_late || !rst_n)/; s/\.enable    (wr_en || !rst_n)/.enable    (write_late || !rst_n)/

# Build and run the bench on wrappers: $(call gates_run,name,wrappers)
gates_run = $(call low_power_build,macro_gates_tb,$(LOW_POWER_UNITS)/$(1),$(GATES_SOURCES) $(2) tests/macro_gates_tb.sv); \
  $(call low_power_run,macro_gates_tb,$(LOW_POWER_UNITS)/$(1),+seed=1,$(LOW_POWER_UNITS)/$(1).log); \
  grep '^macro gates: \|^BENCH' $(LOW_POWER_UNITS)/$(1).log

# A faulted copy must give BENCH FAIL with every pin wrong in some cycle: $(call gates_fault,name)
gates_fault = grep -q '^BENCH FAIL' $(LOW_POWER_UNITS)/$(1).log && ! grep -q '^BENCH PASS' $(LOW_POWER_UNITS)/$(1).log \
  && for pin in $(GATES_PINS); do grep -q "^macro gates: $$pin: .*, [1-9][0-9]* wrong cycles" $(LOW_POWER_UNITS)/$(1).log \
    || { echo "$(1): FAIL: $$pin was not caught"; exit 1; }; done

low-power-unit-gates: $(LOW_POWER_SOURCE)/design.json $(LOW_POWER_CELLS)
	mkdir -p $(LOW_POWER_UNITS)
	@echo "unit-gates: the macro wrappers of the revision"
	@$(call gates_run,gates,$(GATES_WRAPPERS))
	@grep -q '^BENCH PASS' $(LOW_POWER_UNITS)/gates.log && ! grep -q '^BENCH FAIL' $(LOW_POWER_UNITS)/gates.log
	@echo "low-power-unit-gates: PASS"

low-power-unit-gates-open: $(LOW_POWER_SOURCE)/design.json $(LOW_POWER_CELLS)
	mkdir -p $(LOW_POWER_UNITS)/open_rtl
	for file in $(GATES_WRAPPERS); do sed -e "$(GATES_OPEN)" $$file > $(LOW_POWER_UNITS)/open_rtl/$$(basename $$file); \
	  ! cmp -s $$file $(LOW_POWER_UNITS)/open_rtl/$$(basename $$file) || { echo "unit-gates-open: FAIL: $$file unchanged"; exit 1; }; done
	@echo "unit-gates: the wrappers with every macro gate held open"
	@$(call gates_run,open,$(addprefix $(LOW_POWER_UNITS)/open_rtl/,ice_res_ram.sv ice_cov_ram.sv)); true
	@$(call gates_fault,open)
	@echo "low-power-unit-gates-open: the gates held open gave BENCH FAIL on every pin, as they must"

low-power-unit-gates-drop: $(LOW_POWER_SOURCE)/design.json $(LOW_POWER_CELLS)
	mkdir -p $(LOW_POWER_UNITS)/late_rtl
	sed -e '$(GATES_LATE_RES)' $(LOW_POWER_SOURCE)/rtl/ice_res_ram.sv > $(LOW_POWER_UNITS)/late_rtl/ice_res_ram.sv
	sed -e '$(GATES_LATE_COV)' $(LOW_POWER_SOURCE)/rtl/ice_cov_ram.sv > $(LOW_POWER_UNITS)/late_rtl/ice_cov_ram.sv
	test $$(grep -c '_late\|late_ce' $(LOW_POWER_UNITS)/late_rtl/ice_res_ram.sv) -ge 3
	test $$(grep -c '_late' $(LOW_POWER_UNITS)/late_rtl/ice_cov_ram.sv) -ge 6
	@echo "unit-gates: the wrappers with every macro gate opened one cycle late"
	@$(call gates_run,late,$(addprefix $(LOW_POWER_UNITS)/late_rtl/,ice_res_ram.sv ice_cov_ram.sv)); true
	@$(call gates_fault,late)
	@echo "low-power-unit-gates-drop: the gates one cycle late gave BENCH FAIL on every pin, as they must"

# Close the register file's write gate in reset, as one of the sign-off run's mutants does. Only wclk
# may then be wrong, and in every cycle of reset.
GATES_RESET := s/\.enable    (wr_en || !rst_n)/.enable    (wr_en)/

low-power-unit-gates-reset: $(LOW_POWER_SOURCE)/design.json $(LOW_POWER_CELLS)
	mkdir -p $(LOW_POWER_UNITS)/reset_rtl
	sed -e '$(GATES_RESET)' $(LOW_POWER_SOURCE)/rtl/ice_cov_ram.sv > $(LOW_POWER_UNITS)/reset_rtl/ice_cov_ram.sv
	test "$$(diff $(LOW_POWER_SOURCE)/rtl/ice_cov_ram.sv $(LOW_POWER_UNITS)/reset_rtl/ice_cov_ram.sv | grep -c '^[<>]')" = 2 \
	  || { echo "unit-gates-reset: FAIL: the write gate's enable was not changed on exactly one line"; exit 1; }
	@echo "unit-gates: the wrappers with the register file's write gate closed in reset"
	@$(call gates_run,reset,$(LOW_POWER_SOURCE)/rtl/ice_res_ram.sv $(LOW_POWER_UNITS)/reset_rtl/ice_cov_ram.sv); true
	@grep -q '^BENCH FAIL' $(LOW_POWER_UNITS)/reset.log && ! grep -q '^BENCH PASS' $(LOW_POWER_UNITS)/reset.log \
	  || { echo "unit-gates-reset: FAIL: the bench passed"; exit 1; }
	@grep -q '^macro gates: u_cov.u_macro.wclk: .*, \([1-9][0-9]*\) of \1 reset cycles wrong$$' $(LOW_POWER_UNITS)/reset.log \
	  || { echo "unit-gates-reset: FAIL: wclk was not wrong in every reset cycle"; exit 1; }
	@for pin in u_res.u_macro.clk u_cov.u_macro.rclk; do \
	  grep -q "^macro gates: $$pin: .*, 0 wrong cycles" $(LOW_POWER_UNITS)/reset.log \
	    || { echo "unit-gates-reset: FAIL: $$pin is wrong too, so the copy changed more than the write gate"; exit 1; }; \
	done
	@echo "low-power-unit-gates-reset: the write gate closed in reset gave BENCH FAIL on wclk in every reset cycle, as it must"
