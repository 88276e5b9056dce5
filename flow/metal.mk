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
