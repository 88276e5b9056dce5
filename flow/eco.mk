# Release 1.1: the counter clear as an ECO on the routed layout of release 1.0

# The changed sources are a copy of the checkout with the patch applied. Their
# design file names them from the checkout's root, so the folder is fixed.
ECO_SOURCE := build/eco/source
ECO_BUILD ?= build/eco
ECO_PATCH := eco/counter_clear.patch
ECO_DESIGN := eco/design.json
ECO_NETLIST := $(ECO_BUILD)/synth/silkworm_ice.v
ECO_RESULTS := $(ECO_BUILD)/results
ECO_FINAL := $(ORFS_WORK)/results/asap7/silkworm_ice/eco
ECO_VIEWS := $(ECO_BUILD)/views
ECO_RTL := $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(ECO_DESIGN))

# The own checks read the layout, views and RTL of release 1.1
FINAL := $(ECO_FINAL)
FINAL_VIEWS := $(ECO_VIEWS)
FINAL_RTL := $(ECO_RTL)
FINAL_SOURCE := $(ECO_SOURCE)/design.json
FINAL_TESTS := $(ECO_SOURCE)/tests
FINAL_RTL_DIR := $(ECO_SOURCE)/rtl

# Settings of the ECO's sessions, as the flow has them
ECO_FILL_CELLS := $(foreach flavor,L R SL,$(addsuffix $(flavor),FILLERxp5_ASAP7_75t_ FILLER_ASAP7_75t_ \
  DECAPx1_ASAP7_75t_ DECAPx2_ASAP7_75t_ DECAPx4_ASAP7_75t_ DECAPx6_ASAP7_75t_ DECAPx10_ASAP7_75t_))
ECO_RUN = FLOW_HOME=$(FLOW_HOME) SILKWORM_ROOT=$(SILKWORM_ROOT) ECO_RESULTS=$(ECO_RESULTS) ECO_NETLIST_HOOK=tools/eco_netlist.tcl \
  ECO_DONT_USE='$(FLOW_DONT_USE)' ECO_FILL_CELLS='$(ECO_FILL_CELLS)' $(PNR_RUN)
ECO_STEP = $(ECO_RUN) $(1) > $(ECO_RESULTS)/$(2).log 2>&1 || (tail -30 $(ECO_RESULTS)/$(2).log; false); \
  grep '^eco' $(ECO_RESULTS)/$(2).log
ECO_LEFS := $(foreach flavor,L R SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(flavor)_1x_220121a.lef) \
  $(PLATFORM_DIR)/lef/fakeram_256x128.lef $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef

.PHONY: eco-source eco-synth eco-start eco-final eco-views

eco-source: $(ECO_SOURCE)/design.json
eco-synth: $(ECO_NETLIST)
eco-start: $(ECO_RESULTS)/start.txt
eco-final: $(ECO_FINAL)/6_final.odb $(ECO_FINAL)/6_final.gds
$(eval $(call VIEW_RULES,$(ECO_VIEWS),$(ECO_FINAL)))
eco-views: $(addprefix $(ECO_VIEWS)/silkworm_ice,.gds .lef .v .sdc _ss.lib _ff.lib _ss.spef _ff.spef)

# Copy the checkout and apply the patch; the design file must name the copy's sources
ECO_TRACKED := Makefile design.json $(wildcard flow/*.mk) $(shell find rtl tb tests model models tools constraints eco -type f 2>/dev/null)
$(ECO_SOURCE)/design.json: $(call by_content,eco_source,$(ECO_PATCH) $(ECO_DESIGN) $(ECO_TRACKED))
	rm -rf $(ECO_SOURCE)
	mkdir -p $(ECO_SOURCE)
	tar -cf - $(ECO_TRACKED) | tar -xf - -C $(ECO_SOURCE)
	patch -p1 -s -d $(ECO_SOURCE) < $(ECO_PATCH)
	python3 -c 'import json, sys; copy = json.load(open(sys.argv[1])); named = json.load(open(sys.argv[2])); \
	  prefix = sys.argv[3] + "/"; wrong = [f for f in named["files"] + named["bench"]["files"] \
	    if not f.startswith(prefix) or f[len(prefix):] not in copy["files"] + copy["bench"]["files"]]; \
	  sys.exit("eco-source: FAIL: %s names files that the copy has not: %s" % (sys.argv[2], wrong) if wrong else 0)' \
	  $@ $(ECO_DESIGN) $(ECO_SOURCE)
	touch $@
	@echo "eco-source: $(ECO_SOURCE) holds release 1.1's sources"

# Synthesize the changed RTL as the flow does
$(ECO_NETLIST): $(ECO_SOURCE)/design.json $(call by_content,eco_synth,tools/synth.tcl $(SDC_FILES)) $(LANES_FILE)
	mkdir -p $(@D)
	rm -f $@
	$(SYNTH_RUN) design=$(ECO_DESIGN) out=$(@D) lanes=$(LANES) sdc=$(FLOW_SDC) > $(@D)/synth.log 2>&1 \
	  || (tail -30 $(@D)/synth.log; false)
	cat $(@D)/counts.txt

# The start must be release 1.0's routed database, bit for bit: $(1) the released digests, $(2) the note
ECO_START_CHECK = mkdir -p $(ECO_RESULTS); cd $(RESULTS) && sha256sum 6_final.odb 6_final.def > $(abspath $(ECO_RESULTS))/start.sha256; \
  cd $(SILKWORM_ROOT); if cmp -s $(ECO_RESULTS)/start.sha256 $(1); then \
    echo "eco-start: the rebuilt database equals release 1.0's" | tee $(2); \
  else echo "eco-start: FAIL: the rebuilt database differs from release 1.0's"; \
    diff $(1) $(ECO_RESULTS)/start.sha256; rm -f $(2); false; fi
$(ECO_RESULTS)/start.txt: $(RESULTS)/6_final.odb eco/start.sha256
	@$(call ECO_START_CHECK,eco/start.sha256,$@)

# The comparison must fail on a digest with one digit changed
.PHONY: eco-start-bad
eco-start-bad: $(RESULTS)/6_final.odb
	! ($(call ECO_START_CHECK,tests/cases/eco_start_bad/start.sha256,$(ECO_RESULTS)/start_bad.txt))
	@echo "eco-start-bad: the changed digest failed, as it must"

# The database's netlist with the changed registers' new cones
$(ECO_RESULTS)/eco_patched.v: $(ECO_RESULTS)/start.txt $(ECO_NETLIST) scripts/eco_cones.py eco/endpoints.txt
	python3 scripts/eco_cones.py --base $(RESULTS)/6_final.v --new $(ECO_NETLIST) --lef $(ECO_LEFS) \
	  --inserted-port 'scan_out\[\d+\]' --endpoints eco/endpoints.txt --verilog $@ --report $(ECO_RESULTS)/eco_cones.txt

# Take on the netlist, place the new cells and the spares, and route them globally
$(ECO_RESULTS)/eco_3_grt.odb: $(ECO_RESULTS)/eco_patched.v \
  $(call by_content,eco_place,flow/eco_common.tcl flow/eco_place.tcl tools/eco_netlist.tcl flow/eco_spares.tcl $(SDC_FILES))
	ECO_START=$(RESULTS)/6_final.odb ECO_NETLIST=$< $(call ECO_STEP,flow/eco_place.tcl,eco_3_grt)

$(ECO_RESULTS)/eco_4_route.odb: $(ECO_RESULTS)/eco_3_grt.odb $(call by_content,eco_route,flow/eco_route.tcl)
	$(call ECO_STEP,flow/eco_route.tcl,eco_4_route)

# With a positive hold margin the repair also pads narrow hold paths of the released logic, which the
# change does not touch (144 buffers in a trial), so it only mends hold that misses.
ECO_SETUP_MARGIN := 20
ECO_HOLD_MARGIN := -0.001
$(ECO_RESULTS)/eco_5_repair.odb: $(ECO_RESULTS)/eco_4_route.odb $(call by_content,eco_repair,tools/eco_repair.tcl flow/eco.mk)
	SILKWORM_ROUTED_SETUP_MARGIN=$(ECO_SETUP_MARGIN) SILKWORM_ROUTED_HOLD_MARGIN=$(ECO_HOLD_MARGIN) \
	  $(call ECO_STEP,tools/eco_repair.tcl,eco_5_repair)

$(ECO_RESULTS)/eco_6_fill.odb: $(ECO_RESULTS)/eco_5_repair.odb $(call by_content,eco_fill,flow/eco_fill.tcl)
	$(call ECO_STEP,flow/eco_fill.tcl,eco_6_fill)

# The flow's last stages on the filled database give the final database, netlist, DEF, SPEF and GDS
$(ECO_FINAL)/6_final.odb: $(ECO_RESULTS)/eco_6_fill.odb $(RESULTS)/6_final.odb
	rm -rf $(ECO_FINAL)
	mkdir -p $(ECO_FINAL)
	cp $< $(ECO_FINAL)/6_1_fill.odb
	cp $(RESULTS)/5_route.sdc $(RESULTS)/6_1_fill.sdc $(ECO_FINAL)/
	$(ORFS) FLOW_VARIANT=eco do-6_final.sdc do-6_report > $(ECO_RESULTS)/final.log 2>&1 \
	  || (tail -30 $(ECO_RESULTS)/final.log; false)

$(ECO_FINAL)/6_final.gds: $(ECO_FINAL)/6_final.odb
	$(ORFS) FLOW_VARIANT=eco do-gds > $(ECO_RESULTS)/gds.log 2>&1 || (tail -30 $(ECO_RESULTS)/gds.log; false)

# The frozen table of the ECO's sign-off: the released layout as the start, and the cells that the change removed
ECO_FROZEN := signoff/silkworm_ice_eco.frozen.toml
ECO_FROZEN_BUILT := $(ECO_RESULTS)/frozen.toml
.PHONY: eco-frozen eco-frozen-check
$(ECO_FROZEN_BUILT): $(ECO_RESULTS)/eco_3_grt.odb
	{ echo "# Generated by make eco-frozen from the cells that the ECO of release 1.1 removed; do not edit"; \
	  echo "[frozen]"; \
	  echo 'start = "build/flow/orfs/results/asap7/silkworm_ice/base/6_final.def"'; \
	  echo 'keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]'; \
	  echo 'reason = "release 1.1 is an ECO on the routed layout of release 1.0"'; \
	  echo "except = ["; \
	  echo "  # Spare flops, whose clocks hang on leaves of the released tree"; \
	  echo '  "spare_*",'; \
	  echo "  # Gates of the counters' and the read data's old logic, left without loads by the change and removed"; \
	  awk '{ printf "  \"%s\",\n", $$1 }' $(ECO_RESULTS)/eco_removed.txt; \
	  echo "]"; } > $@
	@echo "eco-frozen: $$(wc -l < $(ECO_RESULTS)/eco_removed.txt) removed cells listed in $@"
eco-frozen: $(ECO_FROZEN_BUILT)
	cp $< $(ECO_FROZEN)
eco-frozen-check: $(ECO_FROZEN_BUILT)
	@cmp $< $(ECO_FROZEN) && echo "eco-frozen-check: $(ECO_FROZEN) lists the cells that this ECO removes" \
	  || (echo "eco-frozen-check: FAIL: $(ECO_FROZEN) differs from $<; run make eco-frozen"; false)

# The comparison must fail on a table that lacks one removed cell
.PHONY: eco-frozen-check-bad
eco-frozen-check-bad: $(ECO_FROZEN_BUILT)
	sed '$$d' $(ECO_FROZEN) | sed '$$d' > $(ECO_RESULTS)/frozen_bad.toml
	echo "]" >> $(ECO_RESULTS)/frozen_bad.toml
	! $(MAKE) --no-print-directory eco-frozen-check ECO_FROZEN=$(ECO_RESULTS)/frozen_bad.toml
	@echo "eco-frozen-check-bad: the table without one removed cell failed, as it must"

# The unit benches of release 1.1, in the copy of its sources
.PHONY: eco-unit-benches eco-check
eco-unit-benches: $(ECO_SOURCE)/design.json
	$(MAKE) -C $(ECO_SOURCE) --no-print-directory unit-benches

# The ECO's layout against its start, and its netlist against the changed synthesis
eco-check: eco-final
	@echo "eco-check: the frozen and equivalence checks of sign-off, into $(SIGNOFF_BUILD)/eco"
	$(SIGNOFF_ECO)
