# Release 1.2: clear all counters with one write, as a metal-only ECO on the routed layout of release 1.1

# The sources are a copy of the checkout with both patches applied, 1.1's first
METAL_SOURCE := build/metal/source
METAL_BUILD ?= build/metal
METAL_PATCH := eco/clear_all.patch
METAL_DESIGN := eco/metal_design.json
METAL_NETLIST := $(METAL_BUILD)/synth/silkworm_ice.v
METAL_RTL := $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(METAL_DESIGN))

.PHONY: metal-source metal-synth

metal-source: $(METAL_SOURCE)/design.json
metal-synth: $(METAL_NETLIST)

# Copy the checkout and apply the patches of 1.1 and 1.2 in turn
$(METAL_SOURCE)/design.json: $(call by_content,metal_source,$(ECO_PATCH) $(METAL_PATCH) $(METAL_DESIGN) $(ECO_TRACKED))
	rm -rf $(METAL_SOURCE)
	mkdir -p $(METAL_SOURCE)
	tar -cf - $(ECO_TRACKED) | tar -xf - -C $(METAL_SOURCE)
	patch -p1 -s -d $(METAL_SOURCE) < $(ECO_PATCH)
	patch -p1 -s -d $(METAL_SOURCE) < $(METAL_PATCH)
	python3 -c 'import json, sys; copy = json.load(open(sys.argv[1])); named = json.load(open(sys.argv[2])); \
	  prefix = sys.argv[3] + "/"; wrong = [f for f in named["files"] + named["bench"]["files"] \
	    if not f.startswith(prefix) or f[len(prefix):] not in copy["files"] + copy["bench"]["files"]]; \
	  sys.exit("metal-source: FAIL: %s names files that the copy has not: %s" % (sys.argv[2], wrong) if wrong else 0)' \
	  $@ $(METAL_DESIGN) $(METAL_SOURCE)
	touch $@
	@echo "metal-source: $(METAL_SOURCE) holds release 1.2's sources"

# Synthesize the changed RTL as the flow does; the ECO maps its difference onto spares
$(METAL_NETLIST): $(METAL_SOURCE)/design.json $(call by_content,metal_synth,tools/synth.tcl $(SDC_FILES)) $(LANES_FILE)
	mkdir -p $(@D)
	rm -f $@
	$(SYNTH_RUN) design=$(METAL_DESIGN) out=$(@D) lanes=$(LANES) sdc=$(FLOW_SDC) > $(@D)/synth.log 2>&1 \
	  || (tail -30 $(@D)/synth.log; false)
	cat $(@D)/counts.txt

# The start must be release 1.1's routed database, bit for bit
METAL_RESULTS := $(METAL_BUILD)/results
METAL_START := $(ECO_FINAL)/6_final.odb
METAL_FINAL := $(ORFS_WORK)/results/asap7/silkworm_ice/metal
.PHONY: metal-start metal-start-bad metal-patch metal-final
metal-start: $(METAL_RESULTS)/start.txt
METAL_START_CHECK = mkdir -p $(METAL_RESULTS); cd $(ECO_FINAL) && sha256sum 6_final.odb 6_final.def > $(abspath $(METAL_RESULTS))/start.sha256; \
  cd $(SILKWORM_ROOT); if cmp -s $(METAL_RESULTS)/start.sha256 $(1); then \
    echo "metal-start: the rebuilt database equals release 1.1's" | tee $(2); \
  else echo "metal-start: FAIL: the rebuilt database differs from release 1.1's"; \
    diff $(1) $(METAL_RESULTS)/start.sha256; rm -f $(2); false; fi
$(METAL_RESULTS)/start.txt: $(METAL_START) eco/metal_start.sha256
	@$(call METAL_START_CHECK,eco/metal_start.sha256,$@)

# The comparison must fail on a digest with one digit changed
metal-start-bad: $(METAL_START)
	! ($(call METAL_START_CHECK,tests/cases/metal_start_bad/start.sha256,$(METAL_RESULTS)/start_bad.txt))
	@echo "metal-start-bad: the changed digest failed, as it must"

# Check the edits by simulation against the changed RTL, and write them for the layout session
METAL_EDITS := $(METAL_RESULTS)/metal_edits.tcl
metal-patch: $(METAL_EDITS)
$(METAL_EDITS): $(METAL_RESULTS)/start.txt $(METAL_NETLIST) eco/metal_patch.txt scripts/metal_patch.py scripts/eco_cones.py
	python3 scripts/metal_patch.py --base $(ECO_FINAL)/6_final.v --new $(METAL_NETLIST) --lef $(ECO_LEFS) \
	  --liberty $(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_*_*VT_SS_nldm_*.lib*) \
	  --patch eco/metal_patch.txt --expect 'u_regs.counter_q[*]' 'u_reg_bridge.hold_rdata_q[*]' \
	  --tcl $@ --report $(METAL_RESULTS)/metal_patch.txt

# The check must fail on the edits without the move that keeps OCC_ABORT's bit 0 right
.PHONY: metal-patch-bad
metal-patch-bad: $(METAL_RESULTS)/start.txt $(METAL_NETLIST)
	sed -f tests/cases/metal_patch_bad/drop.sed eco/metal_patch.txt > $(METAL_RESULTS)/metal_patch_bad.txt
	! cmp -s eco/metal_patch.txt $(METAL_RESULTS)/metal_patch_bad.txt
	! python3 scripts/metal_patch.py --base $(ECO_FINAL)/6_final.v --new $(METAL_NETLIST) --lef $(ECO_LEFS) \
	  --liberty $(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_*_*VT_SS_nldm_*.lib*) \
	  --patch $(METAL_RESULTS)/metal_patch_bad.txt --expect 'u_regs.counter_q[*]' 'u_reg_bridge.hold_rdata_q[*]' \
	  --tcl $(METAL_RESULTS)/metal_edits_bad.tcl --report $(METAL_RESULTS)/metal_patch_bad_report.txt
	grep -q "differs after: u_regs.counter_q\[32\]/D" $(METAL_RESULTS)/metal_patch_bad_report.txt
	@echo "metal-patch-bad: the edits without that move failed on OCC_ABORT's bit 0, as they must"

METAL_TOP_LAYER := M6
METAL_RUN = FLOW_HOME=$(FLOW_HOME) SILKWORM_ROOT=$(SILKWORM_ROOT) METAL_RESULTS=$(METAL_RESULTS) \
  METAL_LAYERS_HOOK=$(METAL_LAYERS_HOOK) METAL_TOP_LAYER=$(METAL_TOP_LAYER) \
  ECO_DONT_USE='$(FLOW_DONT_USE)' $(PNR_RUN)
METAL_STEP = $(METAL_RUN) $(1) > $(METAL_RESULTS)/$(2).log 2>&1 || (tail -30 $(METAL_RESULTS)/$(2).log; false); \
  grep '^metal' $(METAL_RESULTS)/$(2).log

# Wire the spares and route the edited nets globally, then in detail
$(METAL_RESULTS)/metal_1_grt.odb: $(METAL_EDITS) $(call by_content,metal_edit,flow/eco_common.tcl flow/metal_eco.tcl $(METAL_LAYERS_HOOK) flow/metal.mk $(SDC_FILES))
	METAL_START=$(METAL_START) METAL_EDITS=$(METAL_EDITS) $(call METAL_STEP,flow/metal_eco.tcl,metal_1_grt)

$(METAL_RESULTS)/metal_2_route.odb: $(METAL_RESULTS)/metal_1_grt.odb $(call by_content,metal_route,flow/metal_route.tcl $(METAL_LAYERS_HOOK))
	$(call METAL_STEP,flow/metal_route.tcl,metal_2_route)

# The flow's last stages give the final database, netlist, DEF, SPEF and GDS
metal-final: $(METAL_FINAL)/6_final.odb $(METAL_FINAL)/6_final.gds
$(METAL_FINAL)/6_final.odb: $(METAL_RESULTS)/metal_2_route.odb
	rm -rf $(METAL_FINAL)
	mkdir -p $(METAL_FINAL)
	cp $< $(METAL_FINAL)/6_1_fill.odb
	cp $(RESULTS)/5_route.sdc $(RESULTS)/6_1_fill.sdc $(METAL_FINAL)/
	$(ORFS) FLOW_VARIANT=metal do-6_final.sdc do-6_report > $(METAL_RESULTS)/final.log 2>&1 \
	  || (tail -30 $(METAL_RESULTS)/final.log; false)

$(METAL_FINAL)/6_final.gds: $(METAL_FINAL)/6_final.odb
	$(ORFS) FLOW_VARIANT=metal do-gds > $(METAL_RESULTS)/gds.log 2>&1 || (tail -30 $(METAL_RESULTS)/gds.log; false)

# Slack of the paths through the used spares, from extracted wires
.PHONY: metal-timing
metal-timing: $(METAL_RESULTS)/metal_timing.txt
$(METAL_RESULTS)/metal_timing.txt: $(METAL_RESULTS)/metal_2_route.odb flow/metal_timing.tcl
	$(call METAL_STEP,flow/metal_timing.tcl,metal_timing)
	cat $@

# Views of the final layout, and the own checks pointed at release 1.2
METAL_VIEWS := $(METAL_BUILD)/views
$(eval $(call VIEW_RULES,$(METAL_VIEWS),$(METAL_FINAL)))
.PHONY: metal-views
metal-views: $(addprefix $(METAL_VIEWS)/silkworm_ice,.gds .lef .v .sdc _ss.lib _ff.lib _ss.spef _ff.spef)

FINAL := $(METAL_FINAL)
FINAL_VIEWS := $(METAL_VIEWS)
FINAL_RTL := $(METAL_RTL)
FINAL_SOURCE := $(METAL_SOURCE)/design.json
FINAL_TESTS := $(METAL_SOURCE)/tests
FINAL_RTL_DIR := $(METAL_SOURCE)/rtl
HANDOFF_SOURCE := $(METAL_VIEWS)
HANDOFF_BUILD := $(METAL_BUILD)/handoff
HANDOFF_RELEASE := 1.2

# Checks of every landing on release 1.2's RTL
METAL_CONFIG := signoff/silkworm_ice_metal.toml
METAL_SIGNOFF := $(METAL_BUILD)/signoff

.PHONY: metal-function metal-unit-benches metal-xcheck metal-place metal-flow-check metal-early metal-equivalence

metal-function: SIGNOFF_CONFIG = $(METAL_CONFIG)
metal-function: SIGNOFF_BUILD = $(METAL_SIGNOFF)
metal-function: metal-source
	@echo "metal-function: the testbench, coverage and mutants of release 1.2 under sign-off, into $(METAL_SIGNOFF)/function"
	$(SIGNOFF_FUNCTION)

metal-unit-benches: metal-source
	$(MAKE) -C $(METAL_SOURCE) --no-print-directory unit-benches

metal-xcheck: metal-source
	@$(MAKE) --no-print-directory xcheck OWN_BUILD=$(METAL_BUILD)/own FINAL_SOURCE=$(METAL_SOURCE)/design.json \
	  FINAL_RTL='$(METAL_RTL)' FINAL_TESTS=$(METAL_SOURCE)/tests FINAL_RTL_DIR=$(METAL_SOURCE)/rtl

# The flow from synthesis of the 1.2 sources, in a folder of its own so that nothing of 1.0's
# build is placed or proved by mistake. The copy is made first, because the flow hashes its
# sources as it reads its rules.
METAL_FLOW := DESIGN_SOURCE=$(METAL_DESIGN) FLOW_BUILD=$(METAL_BUILD)/flow EQUIV_BUILD=$(METAL_BUILD)/equiv \
  EARLY_CONFIG=$(METAL_CONFIG) SIGNOFF_BUILD=$(METAL_SIGNOFF)
metal-place metal-flow-check metal-early metal-equivalence: metal-source
	@echo "$@: make $(@:metal-%=%) on release 1.2's sources, FLOW_BUILD=$(METAL_BUILD)/flow"
	@$(MAKE) --no-print-directory $(@:metal-%=%) $(METAL_FLOW)
