# Placement and clock-tree pictures of the final layout

PYTHON_EXE ?= python3
IMAGE_CONVERT ?= convert

# Name the run whose layout is drawn, for the titles
PICTURE_RUN ?= 005
PICTURE_DEF ?= $(FINAL)/6_final.def
PICTURE_DIR ?= $(REPORTS)
PICTURE_WIDTH ?= 1000
PICTURES := $(PICTURE_DIR)/silkworm_ice_floorplan.png $(PICTURE_DIR)/silkworm_ice_clock.png

# Draw one picture, keep its log and show its figures
PICTURE = $(PYTHON_EXE) scripts/layout_pictures.py $(1) --def $(2) --lef $(FLOW_LEFS) --width $(PICTURE_WIDTH) \
  --convert $(IMAGE_CONVERT) --output $(3) --title "silkworm_ice $(4), layout of run $(PICTURE_RUN)" $(5) \
  > $(3:.png=.log) 2>&1; status=$$?; cat $(3:.png=.log); exit $$status

.PHONY: pictures pictures-bad pictures-eco pictures-eco-bad

# These read the layout as it stands and never rebuild it.
pictures: $(PICTURES)

$(PICTURE_DEF):
	@echo "pictures: FAIL: no layout at $@"
	@false

$(PICTURE_DIR)/silkworm_ice_floorplan.png: scripts/layout_pictures.py $(PICTURE_DEF)
	mkdir -p $(PICTURE_DIR)
	@$(call PICTURE,floorplan,$(PICTURE_DEF),$@,placement by unit)

$(PICTURE_DIR)/silkworm_ice_clock.png: scripts/layout_pictures.py $(PICTURE_DEF)
	mkdir -p $(PICTURE_DIR)
	@$(call PICTURE,clock,$(PICTURE_DEF),$@,clock tree)

# Mark the ECO cells and the spares by name, each as pattern, colour and legend label
PICTURE_MARKS ?= --mark 'eco*=\#e0009a=ECO cells' --mark 'spare_*=\#ffd400=spare cells'
pictures-eco: $(PICTURE_DIR)/silkworm_ice_eco.png

$(PICTURE_DIR)/silkworm_ice_eco.png: scripts/layout_pictures.py $(PICTURE_DEF)
	mkdir -p $(PICTURE_DIR)
	@$(call PICTURE,floorplan,$(PICTURE_DEF),$@,placement by unit with ECO and spare cells,$(PICTURE_MARKS))

# A missing layout, a unit whose cells were renamed, and a clock port that isn't there must all fail
PICTURE_BAD := $(PICTURE_DIR)/pictures_bad
pictures-bad: $(PICTURE_DEF)
	mkdir -p $(PICTURE_BAD)
	! ($(call PICTURE,floorplan,$(PICTURE_BAD)/missing.def,$(PICTURE_BAD)/missing.png,placement by unit))
	grep -q "FAIL: can't read" $(PICTURE_BAD)/missing.log
	sed 's/u_cov_store\./u_renamed./g' $(PICTURE_DEF) > $(PICTURE_BAD)/renamed.def
	! ($(call PICTURE,floorplan,$(PICTURE_BAD)/renamed.def,$(PICTURE_BAD)/renamed.png,placement by unit))
	grep -q "FAIL: no cell has a prefix of the unit 'covariance store path'" $(PICTURE_BAD)/renamed.log
	rm -f $(PICTURE_BAD)/renamed.def
	! ($(call PICTURE,clock,$(PICTURE_DEF),$(PICTURE_BAD)/port.png,clock tree,--clock-ports core_clock))
	grep -q "FAIL: no net at the clock port core_clock" $(PICTURE_BAD)/port.log
	@echo "pictures-bad: the missing layout, the renamed unit and the missing clock port failed, as they must"

# A mark whose pattern matches no instance must fail the picture
PICTURE_UNMATCHED := --mark 'eco_unplaced_*=\#000000=unplaced ECO cells'
pictures-eco-bad: $(PICTURE_DEF)
	mkdir -p $(PICTURE_BAD)
	! ($(call PICTURE,floorplan,$(PICTURE_DEF),$(PICTURE_BAD)/unmatched.png,placement by unit,$(PICTURE_MARKS) $(PICTURE_UNMATCHED)))
	grep -q "FAIL: no instance matches .*eco_unplaced_\*" $(PICTURE_BAD)/unmatched.log
	test ! -e $(PICTURE_BAD)/unmatched.png
	@echo "pictures-eco-bad: the pattern that matches nothing failed, as it must"

# Mark the spares that release 1.2 wires, the nets that they drive and the released nets routed again
METAL_SPARES_USED = $(shell awk '{ printf "%s%s", (NR > 1 ? "|" : ""), $$3 }' $(METAL_RESULTS)/metal_spares.txt 2>/dev/null)
METAL_NETS_NEW = $(shell awk '{ printf "%s%s", (NR > 1 ? "|" : ""), $$4 }' $(METAL_RESULTS)/metal_spares.txt 2>/dev/null)
METAL_MARKS = --mark 'spare_*=\#ffd400=spare cells' --mark '$(METAL_SPARES_USED)=\#e0009a=spares used by release 1.2' \
  --mark-net '$(METAL_NETS_NEW)=\#e0009a=nets of the used spares'
.PHONY: pictures-metal
pictures-metal: $(PICTURE_DIR)/silkworm_ice_metal.png
$(PICTURE_DIR)/silkworm_ice_metal.png: scripts/layout_pictures.py $(PICTURE_DEF) $(METAL_RESULTS)/metal_spares.txt
	mkdir -p $(PICTURE_DIR)
	@$(call PICTURE,floorplan,$(PICTURE_DEF),$@,placement by unit with the spares and nets of release 1.2,$(METAL_MARKS))

# Draw the global router's overflow gcells over the placement
CONGESTION_DEF ?= $(RESULTS)/5_1_grt.def
CONGESTION_REPORT ?= $(ORFS_WORK)/reports/asap7/silkworm_ice/base/congestion.rpt
.PHONY: congestion-map congestion-map-bad
congestion-map: $(PICTURE_DIR)/silkworm_ice_congestion.png

# A missing layout or report is left to the script, which fails on a file that it can't read.
$(PICTURE_DIR)/silkworm_ice_congestion.png: scripts/layout_pictures.py $(wildcard $(CONGESTION_DEF) $(CONGESTION_REPORT))
	mkdir -p $(PICTURE_DIR)
	@$(call PICTURE,floorplan,$(CONGESTION_DEF),$@,global-route overflow,--congestion $(CONGESTION_REPORT))

# A congestion report with a broken bbox line must fail
congestion-map-bad:
	mkdir -p $(PICTURE_BAD)
	! ($(call PICTURE,floorplan,$(CONGESTION_DEF),$(PICTURE_BAD)/congestion.png,global-route overflow,--congestion tests/cases/congestion_bad/congestion.rpt))
	grep -q "FAIL: can't read the bbox at tests/cases/congestion_bad/congestion.rpt line 8" $(PICTURE_BAD)/congestion.log
	test ! -e $(PICTURE_BAD)/congestion.png
	@echo "congestion-map-bad: the report with a broken bbox line failed, as it must"
