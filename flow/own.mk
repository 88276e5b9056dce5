# Own checks on the final layout and the RTL

include tools/own.mk

OWN_BUILD ?= build/own
FLOW_LOGS := $(ORFS_WORK)/logs/asap7/silkworm_ice/base
CELL_MODELS := $(addprefix $(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_, \
  AO_RVT_TT_201020.v INVBUF_RVT_TT_201020.v OA_RVT_TT_201020.v SIMPLE_RVT_TT_201020.v SEQ_RVT_TT_220101.v)

.PHONY: own-checks scan-sim scan-sim-bad xcheck xcheck-bad cell-shares cell-shares-bad

# These read the layout as it stands and never rebuild it.
own-checks: scan-sim xcheck cell-shares stage-slack latency-sim

# Scan shift through every chain of the final netlist
SCAN_BUILD := $(OWN_BUILD)/scan
SCAN_TRACE = python3 scripts/scan_chains.py $(1) --report $(FLOW_LOGS)/3_1_place_gp_skip_io.log \
  --models $(CELL_MODELS) --flavours $(SCAN_BUILD)/flavours.v --plusargs $(2) --list $(SCAN_BUILD)/chains.txt
SCAN_SHIFT = $(OWN_SIM) $(CELL_MODELS) $(SCAN_BUILD)/flavours.v $(MACRO_MODELS) $(1) tests/scan_shift_tb.sv \
  $(OWN_SIM_TOP) scan_shift_tb $$(cat $(2)) > $(3) 2>&1; status=$$?; grep '^scan shift: chain .*wrong\|FAIL\|PASS' $(3); \
  test $$status -eq 0 && grep -q '^scan shift: PASS' $(3)

scan-sim:
	mkdir -p $(SCAN_BUILD)
	$(call SCAN_TRACE,$(FINAL)/6_final.v,$(SCAN_BUILD)/chains.args)
	@echo "scan-sim: shifting every chain, log in $(SCAN_BUILD)/shift.log"
	@$(call SCAN_SHIFT,$(FINAL)/6_final.v,$(SCAN_BUILD)/chains.args,$(SCAN_BUILD)/shift.log)
	@echo "scan-sim: PASS"

# Break chain 3 at its input, then expect the trace and the shift to fail
# The shift is also run on the good netlist with chain 2's inversion and chain 5's length given wrong.
scan-sim-bad:
	mkdir -p $(SCAN_BUILD)/bad
	$(call SCAN_TRACE,$(FINAL)/6_final.v,$(SCAN_BUILD)/bad/good.args)
	sed "s/(scan_in\[3\])/(1'b0)/" $(FINAL)/6_final.v > $(SCAN_BUILD)/bad/broken.v
	! $(call SCAN_TRACE,$(SCAN_BUILD)/bad/broken.v,$(SCAN_BUILD)/bad/broken.args) > $(SCAN_BUILD)/bad/trace.log
	grep 'chain 3 is broken' $(SCAN_BUILD)/bad/trace.log
	! ($(call SCAN_SHIFT,$(SCAN_BUILD)/bad/broken.v,$(SCAN_BUILD)/bad/good.args,$(SCAN_BUILD)/bad/broken.log))
	grep -q '^scan shift: chain 3: [1-9]' $(SCAN_BUILD)/bad/broken.log
	awk '{ for (i = 1; i <= NF; i++) { split($$i, pair, "="); \
	  if (pair[1] == "+invert2") $$i = "+invert2=" (1 - pair[2]); if (pair[1] == "+delay5") $$i = "+delay5=" (pair[2] + 1) } print }' \
	  $(SCAN_BUILD)/bad/good.args > $(SCAN_BUILD)/bad/wrong.args
	! ($(call SCAN_SHIFT,$(FINAL)/6_final.v,$(SCAN_BUILD)/bad/wrong.args,$(SCAN_BUILD)/bad/wrong.log))
	grep -q '^scan shift: chain 2: [1-9]' $(SCAN_BUILD)/bad/wrong.log
	grep -q '^scan shift: chain 5: [1-9]' $(SCAN_BUILD)/bad/wrong.log
	@echo "scan-sim-bad: the broken chain and the wrong lengths and inversion failed, as they must"

# Unknown control outputs after reset, on the RTL
XCHECK_BUILD := $(OWN_BUILD)/xcheck
XCHECK_SIM = $(OWN_SIM) $(1) $(MACRO_MODELS) $(CELL_MODELS) $(FINAL_TESTS)/xcheck_tb.sv $(OWN_SIM_TOP) xcheck_tb > $(2) 2>&1; \
  status=$$?; grep '^xcheck' $(2); test $$status -eq 0 && grep -q '^xcheck: PASS' $(2)

xcheck: $(FINAL_SOURCE)
	mkdir -p $(XCHECK_BUILD)
	@echo "xcheck: $(words $(FINAL_RTL)) RTL files from X, log in $(XCHECK_BUILD)/xcheck.log"
	@$(call XCHECK_SIM,$(FINAL_RTL),$(XCHECK_BUILD)/xcheck.log)
	@echo "xcheck: PASS"

# Leave reg_ack out of the config reset, then expect it to be reported unknown
XCHECK_BAD_BRIDGE := $(XCHECK_BUILD)/bad/ice_reg_bridge.sv
xcheck-bad: $(FINAL_SOURCE)
	mkdir -p $(XCHECK_BUILD)/bad
	sed '0,/reg_ack <= 1.b0;/s//reg_ack <= reg_ack;/' $(FINAL_RTL_DIR)/ice_reg_bridge.sv > $(XCHECK_BAD_BRIDGE)
	! cmp -s $(FINAL_RTL_DIR)/ice_reg_bridge.sv $(XCHECK_BAD_BRIDGE)
	! ($(call XCHECK_SIM,$(patsubst $(FINAL_RTL_DIR)/ice_reg_bridge.sv,$(XCHECK_BAD_BRIDGE),$(FINAL_RTL)),$(XCHECK_BUILD)/bad/xcheck.log))
	grep 'reg_ack was unknown' $(XCHECK_BUILD)/bad/xcheck.log
	@echo "xcheck-bad: the unreset reg_ack was reported unknown, as it must"

# Threshold-voltage shares and utilization
# The outline target is the specification's 54%, or a derivative's own.
CELL_SHARES_UTILIZATION ?= 54
CELL_SHARES = python3 scripts/cell_shares.py $(1) --lef $(FLOW_LEFS) --outline-log $(2) --utilization $(CELL_SHARES_UTILIZATION)

cell-shares:
	$(call CELL_SHARES,$(FINAL)/6_final.def,$(FLOW_LOGS)/2_1_floorplan.log)

# A small layout with half its cells SLVT, and an outline at 55.2%
cell-shares-bad:
	mkdir -p $(OWN_BUILD)
	! $(call CELL_SHARES,tests/cases/cell_shares_bad/final.def,tests/cases/cell_shares_bad/outline.log) \
	  > $(OWN_BUILD)/cell_shares_bad.log
	cat $(OWN_BUILD)/cell_shares_bad.log
	grep -q 'SLVT is 50.00% of cells' $(OWN_BUILD)/cell_shares_bad.log
	grep -q 'floorplan utilization 55.20% is not within' $(OWN_BUILD)/cell_shares_bad.log
	@echo "cell-shares-bad: both misses were found, as they must"

# Clock insertion delay, skew and port registers at SS, on the tree's estimate and on the routed SPEF
CLOCK_REPORT = CLOCK_SDC=$(FUNC_SDC) FLOW_HOME=$(FLOW_HOME) $(PNR_RUN) scripts/clock_report.tcl
clock-report: $(RESULTS)/4_cts.odb $(FINAL)/6_final.odb $(FINAL_VIEWS)/silkworm_ice_ss.spef
	mkdir -p $(REPORTS)
	CLOCK_ODB=$(RESULTS)/4_cts.odb $(CLOCK_REPORT) > $(REPORTS)/clock_cts.txt 2>&1; status=$$?; grep '^clock report' $(REPORTS)/clock_cts.txt; exit $$status
	CLOCK_ODB=$(FINAL)/6_final.odb CLOCK_SPEF=$(FINAL_VIEWS)/silkworm_ice_ss.spef $(CLOCK_REPORT) > $(REPORTS)/clock_final.txt 2>&1; \
	  status=$$?; grep '^clock report' $(REPORTS)/clock_final.txt; exit $$status

# The report must fail on a missing database and on a skew bound tightened to 5 ps
clock-report-bad: | $(RESULTS)/4_cts.odb
	! CLOCK_ODB=$(RESULTS)/missing.odb $(CLOCK_REPORT)
	! CLOCK_ODB=$(RESULTS)/4_cts.odb CLOCK_MAX_SKEW=5 $(CLOCK_REPORT) > $(REPORTS)/clock_bad.txt 2>&1
	grep '^clock report' $(REPORTS)/clock_bad.txt
	@echo "clock-report-bad: the report failed on both bad inputs, as it must"

# Barred cells in the final netlist, beside those that a script places on purpose (specification, Cells by repair step)
# A level whose RTL instantiates other clock gates names them in BARRED_GATES.
BARRED_GATES ?= ICGx1_*
BARRED_CELLS = python3 scripts/barred_cells.py $(1) --barred $(foreach pattern,$(FLOW_DONT_USE) DHL* DLL*,'$(pattern)') \
  --placed 'SDFHx[123]_*=scan flops of the scan swap and spare flops' $(foreach gate,$(BARRED_GATES),'$(gate)=clock gates of the RTL')
.PHONY: barred-cells barred-cells-bad
barred-cells:
	@$(call BARRED_CELLS,$(FINAL)/6_final.v)

# Release 1.2's netlist must fail, since it keeps the xp cells of 1.0's routed repair
barred-cells-bad:
	mkdir -p $(OWN_BUILD)
	! $(call BARRED_CELLS,$(ORFS_WORK)/results/asap7/silkworm_ice/metal/6_final.v) > $(OWN_BUILD)/barred_cells_bad.log
	grep 'HB1xp67\|FAIL' $(OWN_BUILD)/barred_cells_bad.log
	@echo "barred-cells-bad: release 1.2's xp cells were found, as they must"

# Power on the workload by unit and kind, from a sign-off run's per-instance power
POWER_UNITS_RUN ?= $(SIGNOFF_BUILD)/$(SIGNOFF_NAME)
POWER_UNITS_BUILD = $(OWN_BUILD)/power_units
POWER_UNITS = $(PYTHON_EXE) scripts/power_units.py --def $(FINAL)/6_final.def --lef $(FLOW_LEFS) --signoff $(1) \
  --title 'power by unit of $(SIGNOFF_NAME), run $(PICTURE_RUN)' --output $(2) > $(2:.txt=.log) 2>&1; \
  status=$$?; cat $(2:.txt=.log); exit $$status
.PHONY: power-units power-units-bad
power-units:
	mkdir -p $(POWER_UNITS_BUILD)
	@$(call POWER_UNITS,$(POWER_UNITS_RUN),$(POWER_UNITS_BUILD)/power_units.txt)

# A run whose instance list lost its last thousand rows must fail the sums
power-units-bad:
	mkdir -p $(POWER_UNITS_BUILD)/short/power
	cp $(POWER_UNITS_RUN)/report.json $(POWER_UNITS_BUILD)/short/
	head -n -1000 $(POWER_UNITS_RUN)/power/instances.tsv > $(POWER_UNITS_BUILD)/short/power/instances.tsv
	! ($(call POWER_UNITS,$(POWER_UNITS_BUILD)/short,$(POWER_UNITS_BUILD)/short.txt))
	grep -q 'FAIL: .* sums to' $(POWER_UNITS_BUILD)/short.log
	@echo "power-units-bad: the shortened instance list failed, as it must"
