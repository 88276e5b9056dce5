# Fast-corner XOR2 and XNOR2 arcs

include tools/xor_arcs.mk

FLOW_HOME ?= /opt/orfs/flow
FLOW_BUILD ?= build/flow
XOR_BUILD ?= build/xor_arcs
XOR_RESULTS ?= $(FLOW_BUILD)/orfs/results/asap7/silkworm_ice/base
XOR_VIEWS ?= $(FLOW_BUILD)/views

XOR_LIBS := $(FLOW_HOME)/platforms/asap7/lib/NLDM
XOR_KIT_FAST := $(XOR_LIBS)/asap7sc7p5t_SIMPLE_RVT_FF_nldm_211120.lib.gz
XOR_KIT_SLOW := $(XOR_LIBS)/asap7sc7p5t_SIMPLE_RVT_SS_nldm_211120.lib.gz
XOR_FOLDED := $(XOR_BUILD)/asap7sc7p5t_SIMPLE_RVT_FF_folded.lib
XOR_SWAP := TIMING_SWAPS="$(XOR_KIT_FAST) $(abspath $(XOR_FOLDED))"

# The repair aims between the two readings of the case's capture flop: 34.5 ps with the kit
# library linked behind the slow one, 33.0 ps as sign-off reads it.
XOR_HOLD_MARGIN := 33.5
XOR_HOLD_CASE := tests/cases/xor_hold

.PHONY: xor-fold xor-fold-bad xor-hold-trial xor-hold-trial-bad xor-timing

# Run-time copy of the fast RVT library whose arcs all have a twin in the slow one
$(XOR_FOLDED): scripts/fold_default_arcs.py
	@mkdir -p $(XOR_BUILD)
	python3 scripts/fold_default_arcs.py $(XOR_KIT_FAST) $(XOR_KIT_SLOW) $@

xor-fold: $(XOR_FOLDED)

# The fold must refuse a conditional arc that the linked cell lacks
xor-fold-bad:
	@mkdir -p $(XOR_BUILD)
	@echo "xor-fold-bad: folding a corner whose XOR2 has an extra conditional arc"
	! python3 scripts/fold_default_arcs.py $(addprefix tests/cases/liberty_fold_bad/,corner.lib linked.lib) \
	  $(XOR_BUILD)/fold_bad.lib > $(XOR_BUILD)/fold_bad.log
	grep -q '^fold-arcs: FAIL: XOR2_CASE A to Y: the conditional arc when B' $(XOR_BUILD)/fold_bad.log
	@echo "xor-fold-bad: PASS: the fold was refused"

# Repair the case's hold in the router, then read it as sign-off does: $(1) fast RVT library, $(2) name
XOR_HOLD_TRIAL = echo "xor-hold-trial: repair with $(1)"; \
  FLOW_HOME=$(FLOW_HOME) XOR_HOLD_CASE=$(XOR_HOLD_CASE) XOR_HOLD_MARGIN=$(XOR_HOLD_MARGIN) XOR_HOLD_FAST_SIMPLE=$(1) \
    XOR_HOLD_OUT=$(XOR_BUILD)/$(2).v $(XOR_PNR_RUN) scripts/xor_hold_repair.tcl > $(XOR_BUILD)/$(2)_repair.log 2>&1 \
    || { echo "xor-hold-trial: FAIL: the repair session failed, log in $(XOR_BUILD)/$(2)_repair.log"; exit 1; }; \
  grep '^xor-hold-repair: \(before\|after\)' $(XOR_BUILD)/$(2)_repair.log; \
  FLOW_HOME=$(FLOW_HOME) XOR_HOLD_CASE=$(XOR_HOLD_CASE) XOR_HOLD_MARGIN=$(XOR_HOLD_MARGIN) \
    XOR_HOLD_NETLIST=$(XOR_BUILD)/$(2).v $(XOR_STA_RUN) scripts/xor_hold_check.tcl > $(XOR_BUILD)/$(2)_check.log 2>&1; \
  status=$$?; grep '^xor-hold-check' $(XOR_BUILD)/$(2)_check.log; exit $$status

xor-hold-trial: $(XOR_FOLDED)
	@$(call XOR_HOLD_TRIAL,$(abspath $(XOR_FOLDED)),hold_folded)

# With the kit library the repair reads the path 1.5 ps better than sign-off, leaves it, and the check fails
xor-hold-trial-bad:
	@mkdir -p $(XOR_BUILD)
	@! ($(call XOR_HOLD_TRIAL,$(XOR_KIT_FAST),hold_kit))
	grep -q '^xor-hold-check: FAIL: hold at ry/D' $(XOR_BUILD)/hold_kit_check.log
	grep -q '$(XOR_PASSED_BY)' $(XOR_BUILD)/hold_kit_repair.log
	@echo "xor-hold-trial-bad: PASS: the repair with the kit library left the path under the margin"

# Time one view of the routed design: $(1) name, $(2) timer and design, $(3) corners, $(4) more settings
XOR_VIEW = echo "xor-timing: view $(1)"; \
  FLOW_HOME=$(FLOW_HOME) TIMING_CORNERS="$(3)" TIMING_TIMED=FF TIMING_SDC=constraints/silkworm_ice.func.sdc \
    TIMING_SPEF=$(XOR_VIEWS)/silkworm_ice_ff.spef XOR_OUT=$(XOR_BUILD)/$(1) $(4) $(2) scripts/xor_timing.tcl \
    > $(XOR_BUILD)/$(1).log 2>&1 || { echo "xor-timing: FAIL: view $(1), log in $(XOR_BUILD)/$(1).log"; exit 1; }; \
  grep '^xor-timing: worst' $(XOR_BUILD)/$(1).log; \
  echo "xor-timing:   $$(grep -c '$(XOR_PASSED_BY)' $(XOR_BUILD)/$(1).log) warnings of arcs passed by"

XOR_ROUTER = TIMING_DB=$(XOR_RESULTS)/6_final.odb $(XOR_PNR_RUN)
XOR_SIGNOFF = TIMING_NETLIST=$(XOR_VIEWS)/silkworm_ice.v $(XOR_STA_RUN)
XOR_COMPARE = python3 scripts/xor_compare.py $(XOR_BUILD)/signoff $(XOR_BUILD)/$(1) --names sign-off $(1) --tolerance 0.5

# Hold at FF through every RVT XOR2 and XNOR2 input of the routed design, in the router and as sign-off reads it.
# The timer of sign-off linked behind SS, as the layout flow links, shows that it drops the same arcs.
xor-timing: $(XOR_FOLDED)
	@$(call XOR_VIEW,signoff,$(XOR_SIGNOFF),FF,)
	@$(call XOR_VIEW,signoff_linked,$(XOR_SIGNOFF),SS FF,)
	@$(call XOR_VIEW,router,$(XOR_ROUTER),SS FF,)
	@$(call XOR_VIEW,router_separate,$(XOR_ROUTER),SS FF,TIMING_SETTINGS=$(XOR_SEPARATE))
	@$(call XOR_VIEW,router_folded,$(XOR_ROUTER),SS FF,$(XOR_SWAP))
	@$(call XOR_VIEW,router_folded_separate,$(XOR_ROUTER),SS FF,$(XOR_SWAP) TIMING_SETTINGS=$(XOR_SEPARATE))
	@for view in signoff_linked router router_separate router_folded router_folded_separate; do \
	  $(call XOR_COMPARE,$$view) > $(XOR_BUILD)/$$view.compare.txt || exit 1; \
	  grep -v '^xor-compare:     ' $(XOR_BUILD)/$$view.compare.txt; \
	done
