# Synthesis, floorplan, placement, clock tree, routing and views

SILKWORM_ROOT := $(CURDIR)
FLOW_BUILD ?= build/flow
LANES ?= 1
DESIGN_SOURCE ?= $(if $(wildcard design.json),design.json,$(FLOW_BUILD)/files.txt)

include tools/tools.mk

# Inputs of each stage
ifeq ($(suffix $(DESIGN_SOURCE)),.json)
RTL_FILES := $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(DESIGN_SOURCE))
else
RTL_FILES := $(shell grep -v '^\#' $(DESIGN_SOURCE) 2>/dev/null)
endif
# A speed grade gives its own constraints, settings and hooks through these variables.
FLOW_SDC ?= constraints/silkworm_ice.layout.sdc
FUNC_SDC ?= constraints/silkworm_ice.func.sdc
COMMON_SDC ?= constraints/silkworm_ice.common.sdc
SDC_FILES ?= $(wildcard constraints/*.sdc)
FLOW_CONFIG ?= flow/config.mk
FLOORPLAN_HOOKS ?=
CLOCK_HOOKS ?=
ROUTE_HOOKS ?=
DETAIL_HOOKS ?=
FINISH_HOOKS ?=
FLOORPLAN_SCRIPTS := flow/config.mk flow/outline.tcl flow/scan_swap.tcl flow/pins.tcl flow/macros.tcl flow/taps.tcl flow/power.tcl
PLACE_SCRIPTS := flow/config.mk flow/scan_stitch.tcl flow/dont_use.tcl
CLOCK_SCRIPTS := flow/clock.mk flow/clock_trunk.tcl flow/post_cts.tcl
ROUTE_SCRIPTS := flow/clock.mk flow/route.mk
DETAIL_SCRIPTS := flow/route.mk tools/route_repair.tcl
FINISH_SCRIPTS := flow/route.mk flow/final_rc.tcl

# Outputs of each stage
SYNTH_DIR := $(FLOW_BUILD)/synth
NETLIST := $(SYNTH_DIR)/silkworm_ice.v
ORFS_WORK := $(abspath $(FLOW_BUILD)/orfs)
RESULTS := $(ORFS_WORK)/results/asap7/silkworm_ice/base
REPORTS := $(FLOW_BUILD)/reports

# The platform's views, for sessions outside the flow
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
FLOW_LEFS := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
  $(foreach flavor,L R SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(flavor)_1x_220121a.lef) \
  $(PLATFORM_DIR)/lef/fakeram_256x128.lef $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef

# The layout flow, one step at a time
FLOW_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4*
# The platform resets DONT_USE_CELLS, so the flops without a scan twin are barred on the command line.
ORFS = $(MAKE) -j1 --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(SILKWORM_ROOT)/$(FLOW_CONFIG) WORK_HOME=$(ORFS_WORK) \
  OPENROAD_EXE=$(PNR_EXE) NUM_CORES=$(TOOL_THREADS) \
  SILKWORM_ROOT=$(SILKWORM_ROOT) SILKWORM_NETLIST=$(abspath $(NETLIST)) \
  DONT_USE_CELLS='$(FLOW_DONT_USE)'
WRITE_DEF = SILKWORM_ODB=$(1).odb SILKWORM_DEF=$(1).def $(PNR_RUN) flow/write_def.tcl > $(1).def.log 2>&1

.PHONY: synth floorplan place cts grt route final views clean flow-clean flow-timing flow-image flow-check flow-check-bad \
  clock-report clock-report-bad

synth: $(NETLIST)
floorplan: $(RESULTS)/2_floorplan.odb
place: $(RESULTS)/3_place.odb $(REPORTS)/timing_place.txt $(REPORTS)/silkworm_ice_placed.png
cts: place $(RESULTS)/4_cts.odb $(REPORTS)/timing_cts_setup.txt $(REPORTS)/timing_cts_hold.txt
grt: cts $(RESULTS)/5_1_grt.odb $(REPORTS)/timing_grt_setup.txt $(REPORTS)/timing_grt_hold.txt
route: grt $(RESULTS)/5_route.odb $(REPORTS)/timing_route_setup.txt $(REPORTS)/timing_route_hold.txt
final: route $(RESULTS)/6_final.odb $(RESULTS)/6_final.gds $(REPORTS)/silkworm_ice_routed.png

# Stamp each stage's source files by content, so that a new checkout of the
# same files redoes nothing: a stamp is rewritten only when its files' hash changes
STAMPS := $(FLOW_BUILD)/stamps
by_content = $(shell mkdir -p $(STAMPS); hash=$$(sha256sum $(2) 2>&1 | sha256sum | cut -d' ' -f1); \
  test "$$(cat $(STAMPS)/$(1) 2>/dev/null)" = "$$hash" || echo $$hash > $(STAMPS)/$(1); echo $(STAMPS)/$(1))

# Note the lane count in a file that changes only with it, so that a new value resynthesizes
LANES_FILE := $(SYNTH_DIR)/lanes.txt
$(shell mkdir -p $(SYNTH_DIR) && test "`cat $(LANES_FILE) 2>/dev/null`" = "$(LANES)" || echo $(LANES) > $(LANES_FILE))

$(NETLIST): $(call by_content,synth,$(RTL_FILES) $(DESIGN_SOURCE) tools/synth.tcl $(SDC_FILES)) $(LANES_FILE)
	mkdir -p $(SYNTH_DIR)
	rm -f $@
	$(SYNTH_RUN) design=$(DESIGN_SOURCE) out=$(SYNTH_DIR) lanes=$(LANES) sdc=$(FLOW_SDC) > $(SYNTH_DIR)/synth.log 2>&1 \
	  || (tail -30 $(SYNTH_DIR)/synth.log; false)
	cat $(SYNTH_DIR)/counts.txt

$(RESULTS)/2_floorplan.odb: $(NETLIST) $(call by_content,floorplan,$(FLOORPLAN_SCRIPTS) $(FLOORPLAN_HOOKS) $(SDC_FILES))
	mkdir -p $(RESULTS)
	rm -f $(RESULTS)/1_* $(RESULTS)/2_* $(RESULTS)/3_*
	cp $(NETLIST) $(RESULTS)/1_2_yosys.v
	cp $(FLOW_SDC) $(RESULTS)/1_2_yosys.sdc
	$(ORFS) do-1_synth do-2_1_floorplan do-2_2_floorplan_macro do-2_3_floorplan_tapcell \
	  do-2_4_floorplan_pdn do-2_floorplan do-2_floorplan.sdc
	$(call WRITE_DEF,$(RESULTS)/2_floorplan)

# The pins are placed with the floorplan, so the flow's own pin step is left out.
# Placement ends with a setup repair, whose database becomes the placed one.
$(RESULTS)/3_place.odb: $(RESULTS)/2_floorplan.odb $(call by_content,place,$(PLACE_SCRIPTS) $(FLOORPLAN_HOOKS))
	rm -f $(RESULTS)/3_*
	$(ORFS) do-3_1_place_gp_skip_io
	cp $(RESULTS)/3_1_place_gp_skip_io.odb $(RESULTS)/3_2_place_iop.odb
	$(ORFS) do-3_3_place_gp do-3_4_place_resized do-3_5_place_dp do-3_place.sdc do-3_6_place_repair_timing
	cp $(RESULTS)/3_6_place_repair_timing.odb $(RESULTS)/3_place.odb
	$(call WRITE_DEF,$(RESULTS)/3_1_place_gp_skip_io)
	$(call WRITE_DEF,$(RESULTS)/3_place)

# Clock tree: a trunk from the southwest corner, trees from its end, then repair at both corners
$(RESULTS)/4_cts.odb: $(RESULTS)/3_place.odb $(call by_content,cts,$(CLOCK_SCRIPTS) $(CLOCK_HOOKS) $(SDC_FILES))
	rm -f $(RESULTS)/4_*
	$(ORFS) do-4_1_cts do-4_cts
	$(call WRITE_DEF,$(RESULTS)/4_cts)

# Global route, with repair on its parasitics
$(RESULTS)/5_1_grt.odb: $(RESULTS)/4_cts.odb $(call by_content,grt,$(ROUTE_SCRIPTS) $(ROUTE_HOOKS))
	rm -f $(RESULTS)/5_*
	$(ORFS) do-5_1_grt
	$(call WRITE_DEF,$(RESULTS)/5_1_grt)

# Detailed route and fill cells
$(RESULTS)/5_route.odb: $(RESULTS)/5_1_grt.odb $(call by_content,route,$(DETAIL_SCRIPTS) $(DETAIL_HOOKS))
	rm -f $(RESULTS)/5_2_* $(RESULTS)/5_3_* $(RESULTS)/5_route.*
	$(ORFS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
	$(call WRITE_DEF,$(RESULTS)/5_2_route)
	$(call WRITE_DEF,$(RESULTS)/5_route)

# Final database, DEF, netlist and the merged GDS
$(RESULTS)/6_final.odb: $(RESULTS)/5_route.odb $(call by_content,final,$(FINISH_SCRIPTS) $(FINISH_HOOKS))
	rm -f $(RESULTS)/6_*
	$(ORFS) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report

$(RESULTS)/6_final.gds: $(RESULTS)/6_final.odb
	$(ORFS) do-gds

# Hand-off views
# The timing models are written from a copy of the functional constraints without set_driving_cell, since the
# model would count the driver into every arc, each corner in a session of its own.
# VIEW_RULES writes the views of the final layout in folder $(2) into folder $(1).
VIEWS := $(FLOW_BUILD)/views
VIEW_TIMING = cd $(1)/sdc && SILKWORM_ODB=$(abspath $(2))/6_final.odb SILKWORM_VIEWS=$(abspath $(1)) FLOW_HOME=$(FLOW_HOME) \
  SILKWORM_VIEW=timing SILKWORM_CORNER=$(3) SILKWORM_SDC=$(FUNC_SDC) \
  $(PNR_RUN) $(SILKWORM_ROOT)/flow/write_views.tcl > ../$(4).log 2>&1 || (tail -20 ../$(4).log; false)
define VIEW_RULES
$(1)/sdc/$(FUNC_SDC): $(call by_content,views,flow/write_views.tcl $(SDC_FILES))
	mkdir -p $$(@D)
	sed '/^set_driving_cell/d' $(COMMON_SDC) > $(1)/sdc/$(COMMON_SDC)
	! grep -q set_driving_cell $(1)/sdc/$(COMMON_SDC)
	! cmp -s $(COMMON_SDC) $(1)/sdc/$(COMMON_SDC)
	cp $(FUNC_SDC) $$@

$(1)/silkworm_ice.gds: $(2)/6_final.gds
	mkdir -p $(1)
	cp $$< $$@
$(1)/silkworm_ice.v: $(2)/6_final.odb
	mkdir -p $(1)
	cp $(2)/6_final.v $$@
$(1)/silkworm_ice.lef $(1)/silkworm_ice.sdc &: $(2)/6_final.odb $(call by_content,views,flow/write_views.tcl $(SDC_FILES))
	mkdir -p $(1)
	SILKWORM_ODB=$(2)/6_final.odb SILKWORM_VIEWS=$(abspath $(1)) FLOW_HOME=$(FLOW_HOME) SILKWORM_VIEW=layout \
	  SILKWORM_CORNER=slow SILKWORM_SDC=$(FUNC_SDC) \
	  $(PNR_RUN) flow/write_views.tcl > $(1)/layout.log 2>&1 || (tail -20 $(1)/layout.log; false)
$(1)/silkworm_ice_ss.lib $(1)/silkworm_ice_ss.spef &: $(2)/6_final.odb $(1)/sdc/$(FUNC_SDC)
	$$(call VIEW_TIMING,$(1),$(2),slow,ss)
$(1)/silkworm_ice_ff.lib $(1)/silkworm_ice_ff.spef &: $(2)/6_final.odb $(1)/sdc/$(FUNC_SDC)
	$$(call VIEW_TIMING,$(1),$(2),fast,ff)
endef
$(eval $(call VIEW_RULES,$(VIEWS),$(RESULTS)))
views: $(addprefix $(VIEWS)/silkworm_ice,.gds .lef .v .sdc _ss.lib _ff.lib _ss.spef _ff.spef)

# Timing of a stage: setup at SS and hold at FF, each in a session of its own
STAGE_TIMING = SILKWORM_ODB=$(1) SILKWORM_SDC=$(FUNC_SDC) SILKWORM_CORNER=$(2) SILKWORM_CHECK=$(3) \
  SILKWORM_PARASITICS=$(4) SILKWORM_CLOCKS=propagated SILKWORM_REPORT=$(5) \
  $(PNR_RUN) flow/stage_timing.tcl > $(5:.txt=.log) 2>&1 || (tail -20 $(5:.txt=.log); false)

$(REPORTS)/timing_cts_setup.txt: $(RESULTS)/4_cts.odb $(call by_content,timing,flow/stage_timing.tcl $(SDC_FILES))
	$(call STAGE_TIMING,$<,slow,setup,placement,$@)
$(REPORTS)/timing_cts_hold.txt: $(RESULTS)/4_cts.odb $(call by_content,timing,flow/stage_timing.tcl $(SDC_FILES))
	$(call STAGE_TIMING,$<,fast,hold,placement,$@)
$(REPORTS)/timing_grt_setup.txt: $(RESULTS)/5_1_grt.odb $(call by_content,timing,flow/stage_timing.tcl $(SDC_FILES))
	$(call STAGE_TIMING,$<,slow,setup,global_routing,$@)
$(REPORTS)/timing_grt_hold.txt: $(RESULTS)/5_1_grt.odb $(call by_content,timing,flow/stage_timing.tcl $(SDC_FILES))
	$(call STAGE_TIMING,$<,fast,hold,global_routing,$@)
$(REPORTS)/timing_route_setup.txt: $(RESULTS)/5_route.odb $(call by_content,timing,flow/stage_timing.tcl $(SDC_FILES))
	$(call STAGE_TIMING,$<,slow,setup,extraction,$@)
$(REPORTS)/timing_route_hold.txt: $(RESULTS)/5_route.odb $(call by_content,timing,flow/stage_timing.tcl $(SDC_FILES))
	$(call STAGE_TIMING,$<,fast,hold,extraction,$@)

$(REPORTS)/timing_place.txt: $(RESULTS)/3_place.odb $(call by_content,place_timing,$(FUNC_SDC) flow/report_timing.tcl)
	mkdir -p $(REPORTS)
	SILKWORM_ODB=$(RESULTS)/3_place.odb SILKWORM_SDC=$(FUNC_SDC) SILKWORM_MODE=func \
	  SILKWORM_REPORT=$@ $(PNR_RUN) flow/report_timing.tcl > $(REPORTS)/timing_place.log 2>&1 || (tail -20 $(REPORTS)/timing_place.log; false)

$(REPORTS)/silkworm_ice_placed.png: $(RESULTS)/3_place.odb $(call by_content,image,flow/image.tcl)
	mkdir -p $(REPORTS)
	SILKWORM_LEFS="$(FLOW_LEFS)" SILKWORM_DEF=$(RESULTS)/3_place.def SILKWORM_IMAGE=$(abspath $@) \
	  $(VIEW_RUN) flow/image.tcl > $(REPORTS)/image.log 2>&1 || (tail -20 $(REPORTS)/image.log; false)

$(REPORTS)/silkworm_ice_routed.png: $(RESULTS)/6_final.odb $(call by_content,image,flow/image.tcl)
	mkdir -p $(REPORTS)
	SILKWORM_LEFS="$(FLOW_LEFS)" SILKWORM_DEF=$(RESULTS)/6_final.def SILKWORM_IMAGE=$(abspath $@) \
	  $(VIEW_RUN) flow/image.tcl > $(REPORTS)/image_routed.log 2>&1 || (tail -20 $(REPORTS)/image_routed.log; false)

# Floorplan and scan check, at the floorplan and after placement
# A level with settings of its own gives them after 1.x's, and its power grid script.
CHECK_CONFIGS ?= flow/config.mk
CHECK_POWER ?= flow/power.tcl
CHECK_RUN = CHECK_LEFS="$(FLOW_LEFS)" CHECK_CONFIG="$(CHECK_CONFIGS)" CHECK_POWER=$(CHECK_POWER) \
  $(VIEW_RUN) scripts/check_floorplan.tcl
flow-check: $(RESULTS)/2_floorplan.odb $(RESULTS)/3_place.odb
	CHECK_STAGE=floorplan CHECK_DEF=$(RESULTS)/2_floorplan.def CHECK_COUNTS=$(SYNTH_DIR)/counts.txt $(CHECK_RUN)
	CHECK_STAGE=placed CHECK_DEF=$(RESULTS)/3_place.def $(CHECK_RUN)

# The check must fail on a floorplan with misplaced pins and a macro turned the wrong way
flow-check-bad:
	! CHECK_STAGE=floorplan CHECK_DEF=tests/cases/floorplan_bad/floorplan.def \
	  CHECK_COUNTS=tests/cases/floorplan_bad/counts.txt $(CHECK_RUN)
	@echo "flow-check-bad: the check failed on the bad floorplan, as it must"

flow-timing: $(REPORTS)/timing_place.txt
flow-image: $(REPORTS)/silkworm_ice_placed.png

clean: flow-clean
flow-clean:
	rm -rf $(FLOW_BUILD)/synth $(FLOW_BUILD)/orfs $(REPORTS) $(VIEWS)
